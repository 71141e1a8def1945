#include <algorithm>
#include <cmath>
#include <set>

#include "planner.h"

namespace doily {

ReplayResult replay_edits(const Export& data, const ChangeList& list, const std::map<std::string, SolvedNet>& start,
                          const PlanOptions& options) {
    if (list.block != data.grid.block)
        throw InputError("change list is for block " + list.block + ", the export is block " + data.grid.block);
    if (list.tech_digest != data.tech_digest)
        throw InputError("change list technology digest " + list.tech_digest + " differs from the export's " +
                         data.tech_digest);

    DeckRules deck = plan_deck_rules(data, options);
    LayoutRules rules(data, deck, critical_nets(data, options), options.critical, options.reach);

    // every group goes through the full edit check against this export, in the list's order
    ReplayResult result;
    std::map<std::string, std::vector<Edit>> kept_by_net;
    for (const auto& [group, rows] : groups_of(list)) {
        std::string reason;
        if (!start.count(rows.front().net))
            reason = "not a supply net of the export: " + rows.front().net;
        else if (Violation violation = rules.check_group(rows))
            reason = violation.text();
        if (!reason.empty()) {
            for (const Edit& row : rows)
                result.dropped.push_back({row.id, "group " + std::to_string(group) + ": " + reason});
            continue;
        }
        rules.commit(rows);
        for (const Edit& row : rows)
            kept_by_net[row.net].push_back(row);
    }

    // kept rows through a converged solve; each group's gain is its share of the cut at its hot spot
    std::map<std::string, int> instance_index;
    for (std::size_t i = 0; i < data.loads.instances.size(); ++i)
        instance_index[data.loads.instances[i].name] = static_cast<int>(i);
    ChangeList& kept = result.kept;
    for (const auto& [name, solved] : start) {
        kept.target_mv[name] = target_level(name, solved, options);
        auto found = kept_by_net.find(name);
        if (found == kept_by_net.end())
            continue;
        std::vector<const Edit*> rows;
        for (const Edit& row : found->second)
            rows.push_back(&row);
        SolvedNet after = solve_with_rows(data, solved, rows);

        std::map<std::string, double> claimed;
        std::set<int> counted;
        for (const Edit& row : found->second)
            if (counted.insert(row.group).second)
                claimed[row.hot_spot] += std::max(row.gain_mv, 0.0);
        for (Edit row : found->second) {
            auto spot = instance_index.find(row.hot_spot);
            int instance = spot != instance_index.end() ? spot->second : solved.worst_instance;
            double confirmed = 0.0;
            if (instance >= 0 && !std::isnan(solved.instance_mv[instance]))
                confirmed = solved.instance_mv[instance] - after.instance_mv[instance];
            double share = claimed[row.hot_spot] > 0.0 ? std::max(row.gain_mv, 0.0) / claimed[row.hot_spot] : 0.0;
            row.gain_mv = confirmed * share;
            kept.edits.push_back(row);
        }
        result.after.emplace(name, std::move(after));
    }
    std::sort(kept.edits.begin(), kept.edits.end(), [](const Edit& a, const Edit& b) { return a.id < b.id; });
    kept.dbu = data.dbu;
    kept.version = options.version;
    kept.block = data.grid.block;
    kept.tech_digest = data.tech_digest;
    kept.start_digest = data.start_digest;
    return result;
}

}  // namespace doily
