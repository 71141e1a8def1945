#include <algorithm>
#include <cmath>
#include <limits>
#include <map>
#include <set>

#include "planner.h"
#include "tracks.h"

namespace doily {

namespace {

// routing layers above the rails that carry the stock grid's stripes, lowest first
std::vector<int> stripe_layers(const Export& data, const LayoutRules& rules) {
    std::set<std::pair<int, int>> found;
    for (const SupplyWire& wire : data.grid.wires) {
        if (wire.kind != "STRIPE")
            continue;
        int layer = rules.layer_id(wire.layer);
        if (layer < 0 || !rules.layer(layer).metal || rules.layer(layer).level < 3)
            continue;
        found.insert({rules.layer(layer).level, layer});
    }
    std::vector<int> layers;
    for (const auto& [level, layer] : found)
        layers.push_back(layer);
    return layers;
}

// straps of the groups that a repair took out: the script lays no strap of any width over them again
std::vector<std::pair<std::string, Box>> removed_straps(const PlanOptions& options) {
    std::vector<std::pair<std::string, Box>> straps;
    if (options.banned_groups.empty())
        return straps;
    if (!options.previous)
        throw InputError("a banned list names groups of a change list, and none was given with it");
    std::map<int, std::vector<Edit>> groups = groups_of(*options.previous);
    for (int group : options.banned_groups) {
        auto found = groups.find(group);
        if (found == groups.end())
            throw InputError("banned group " + std::to_string(group) + " is not in the list it names");
        for (const Edit& row : found->second)
            if (row.strap)
                straps.emplace_back(row.layer, row.box);
    }
    return straps;
}

}  // namespace

std::vector<LayoutLine> layout_lines(const Export& data, const LayoutRules& rules, const TrackFinder& finder, int layer,
                                     const std::vector<std::string>& nets, std::int64_t pitch, int levels) {
    std::vector<LayoutLine> result;
    const RoutingLayer* metal = rules.layer(layer).metal;
    std::vector<std::int64_t> tracks = finder.positions(layer);
    if (!metal || tracks.empty() || nets.empty() || pitch <= 0)
        return result;
    bool horizontal = metal->horizontal;
    std::int64_t count = static_cast<std::int64_t>(nets.size());

    // a pitch below one track for each net fills every track; neighbouring lines belong to different nets
    std::int64_t step = std::max(pitch, count * std::max<std::int64_t>(metal->pitch, 1)) / count;

    // the first net's lowest stock stripe anchors the lines
    std::int64_t reference = std::numeric_limits<std::int64_t>::max();
    std::size_t anchor = nets.size();
    for (std::size_t n = 0; n < nets.size() && anchor == nets.size(); ++n)
        for (const SupplyWire& wire : data.grid.wires)
            if (wire.net == nets[n] && wire.layer == metal->name && wire.kind == "STRIPE") {
                Span span = across(wire.box, horizontal);
                reference = std::min(reference, (span.low + span.high) / 2);
                anchor = n;
            }
    if (anchor == nets.size()) {
        reference = tracks.front();
        anchor = 0;
    }

    Span die_across = across(data.grid.die, horizontal);
    std::set<std::int64_t> taken;
    for (int level = 0; level < levels; ++level) {
        std::int64_t split = std::int64_t{1} << level;
        std::int64_t fine = step / split;
        if (fine <= 0)
            break;
        std::int64_t below = (reference - die_across.low) / fine;
        for (std::int64_t m = -below; reference + m * fine < die_across.high; ++m) {
            if (level > 0 && m % 2 == 0)
                continue;
            std::int64_t cell = m >= 0 ? m / split : -((-m + split - 1) / split);
            std::size_t net = static_cast<std::size_t>((static_cast<std::int64_t>(anchor) + (cell % count + count) % count) % count);
            std::int64_t target = reference + m * fine;
            auto nearest = std::lower_bound(tracks.begin(), tracks.end(), target);
            std::int64_t track;
            if (nearest == tracks.end())
                track = tracks.back();
            else if (nearest == tracks.begin() || *nearest - target <= target - *(nearest - 1))
                track = *nearest;
            else
                track = *(nearest - 1);
            if (2 * std::abs(track - target) > fine || !taken.insert(track).second)
                continue;
            result.push_back({track, net, level, fine});
        }
    }
    std::stable_sort(result.begin(), result.end(), [](const LayoutLine& a, const LayoutLine& b) {
        return a.level != b.level ? a.level < b.level : a.track < b.track;
    });
    return result;
}

std::int64_t stripe_pitch(const Export& data, const std::string& layer) {
    std::map<std::int64_t, int> counts;
    for (const SupplyNet& supply : data.grid.supplies) {
        std::vector<std::int64_t> centres;
        for (const SupplyWire& wire : data.grid.wires) {
            if (wire.net != supply.name || wire.layer != layer || wire.kind != "STRIPE")
                continue;
            bool horizontal = wire.box.width() >= wire.box.height();
            Span span = across(wire.box, horizontal);
            centres.push_back((span.low + span.high) / 2);
        }
        std::sort(centres.begin(), centres.end());
        centres.erase(std::unique(centres.begin(), centres.end()), centres.end());
        for (std::size_t i = 1; i < centres.size(); ++i)
            ++counts[centres[i] - centres[i - 1]];
    }
    std::int64_t best = 0;
    int seen = 0;
    for (const auto& [distance, times] : counts)
        if (times > seen) {
            best = distance;
            seen = times;
        }
    return best;
}

std::vector<std::int64_t> layout_widths(const LayoutRules& rules, int layer, std::int64_t step) {
    constexpr std::int64_t long_run = std::numeric_limits<std::int64_t>::max() / 4;
    std::vector<std::int64_t> widths;
    for (std::int64_t candidate : rules.strap_widths(layer))
        if (candidate + rules.spacing(layer, candidate, candidate, long_run) <= step)
            widths.insert(widths.begin(), candidate);
    return widths;
}

PlanResult plan_baseline(const Export& data, const std::map<std::string, SolvedNet>& start, const PlanOptions& options) {
    if (options.pitch_um <= 0.0)
        throw InputError("the baseline needs a strap pitch");
    DeckRules deck = plan_deck_rules(data, options);
    LayoutRules rules(data, deck, {});
    TrackFinder finder(data, rules);
    std::vector<std::pair<std::string, Box>> removed = removed_straps(options);
    std::int64_t pitch = std::llround(options.pitch_um * data.dbu);

    PlanResult result;
    ChangeList& changes = result.changes;
    std::map<std::string, std::vector<Edit>> rows_by_net;
    std::map<int, std::int64_t> length_by_group;
    ReasonMap reasons;
    int next_id = 1, next_group = 1;

    // supply nets in name order; their lines take turns across the layer
    std::vector<std::string> names;
    std::vector<int> ids;
    for (const auto& [name, solved] : start)
        if (rules.net_id(name) >= 0) {
            names.push_back(name);
            ids.push_back(rules.net_id(name));
        }
    if (names.empty())
        throw InputError("the baseline has no supply net of the export to place");

    for (int layer : stripe_layers(data, rules)) {
        const RoutingLayer* metal = rules.layer(layer).metal;
        bool horizontal = metal->horizontal;
        bool anchored = false;
        for (const SupplyWire& wire : data.grid.wires)
            anchored = anchored || (wire.layer == metal->name && wire.kind == "STRIPE" &&
                                    std::find(names.begin(), names.end(), wire.net) != names.end());
        if (!anchored)
            continue;
        for (const LayoutLine& line : layout_lines(data, rules, finder, layer, names, pitch, 1)) {
            const std::string& name = names[line.net];
            int net = ids[line.net];

            // a narrower width fills where the widest has no room
            std::vector<std::int64_t> widths = layout_widths(rules, layer, line.step);
            for (std::size_t w = 0; w < widths.size(); ++w) {
                std::int64_t width = widths[w];
                std::vector<BlockedSpan> blocked;
                FreeTrack track = finder.free_track(layer, line.track, width, w + 1 == widths.size() ? &blocked : nullptr);
                if (w + 1 == widths.size())
                    reasons.add(horizontal, line.track, std::move(blocked));
                for (const Span& span : track.free) {
                    std::vector<Connection> joins = finder.connections(layer, line.track, width, span, net);
                    if (joins.size() < 2)
                        continue;
                    Span reach = joins.front().reach;
                    for (const Connection& join : joins) {
                        reach.low = std::min(reach.low, join.reach.low);
                        reach.high = std::max(reach.high, join.reach.high);
                    }
                    if (reach.low < span.low || reach.high > span.high)
                        continue;
                    Candidate candidate;
                    candidate.net = net;
                    candidate.layer = layer;
                    candidate.position = line.track;
                    candidate.width = width;
                    candidate.strap = make_box(horizontal, reach, {line.track - width / 2, line.track - width / 2 + width});
                    candidate.connections = std::move(joins);
                    bool over_removed = false;
                    for (const auto& [removed_layer, removed_box] : removed)
                        over_removed = over_removed || (removed_layer == metal->name && touches(removed_box, candidate.strap));
                    if (over_removed)
                        continue;
                    std::vector<Edit> rows = candidate_rows(candidate, rules);
                    if (rules.check_group(rows))
                        continue;
                    rules.commit(rows);
                    int group = next_group++;
                    length_by_group[group] = reach.length();
                    for (Edit& row : rows) {
                        row.id = next_id++;
                        row.group = group;
                        rows_by_net[name].push_back(row);
                    }
                }
            }
        }
    }
    reasons.seal();

    for (const auto& [name, solved] : start) {
        double target = target_level(name, solved, options);
        changes.target_mv[name] = target;
        SolvedNet after = solved;
        auto found = rows_by_net.find(name);
        if (found != rows_by_net.end()) {
            std::vector<const Edit*> rows;
            for (const Edit& row : found->second)
                rows.push_back(&row);
            after = solve_with_rows(data, solved, rows);

            // the confirmed cut at the start's worst instance, shared by strap length
            int worst = solved.worst_instance;
            double confirmed = worst >= 0 ? solved.instance_mv[worst] - after.instance_mv[worst] : 0.0;
            std::int64_t total = 0;
            for (const Edit& row : found->second)
                if (row.strap)
                    total += length_by_group[row.group];
            std::map<int, std::vector<Edit>> groups;
            for (Edit row : found->second) {
                row.hot_spot = worst >= 0 ? data.loads.instances[worst].name : std::string();
                row.gain_mv = total > 0 ? confirmed * static_cast<double>(length_by_group[row.group]) / total : 0.0;
                groups[row.group].push_back(row);
                changes.edits.push_back(row);
            }
            for (const auto& [group, rows_of_group] : groups)
                result.edit_log.push_back(edit_log_line(data, rows_of_group, rows_of_group.front().gain_mv, worst));
        }
        auto reason = [&](int instance) {
            const Box& box = data.loads.instances[instance].box;
            return reasons.reason(center_x(box), center_y(box), static_cast<std::int64_t>(2.7 * data.dbu));
        };
        std::vector<UnfixedHotSpot> left = unfixed_hot_spots(data, name, solved, after, target, reason);
        result.unfixed.insert(result.unfixed.end(), left.begin(), left.end());
        result.after.emplace(name, std::move(after));
    }
    std::sort(changes.edits.begin(), changes.edits.end(), [](const Edit& a, const Edit& b) { return a.id < b.id; });
    changes.dbu = data.dbu;
    changes.version = options.version;
    changes.block = data.grid.block;
    changes.tech_digest = data.tech_digest;
    changes.start_digest = data.start_digest;
    return result;
}

}  // namespace doily
