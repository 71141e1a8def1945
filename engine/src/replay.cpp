#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>
#include <numeric>

#include "geometry.h"
#include "planner.h"

namespace doily {

namespace {

constexpr double tolerance_mv = 1e-6;

std::string reason_of(const Violation& violation) {
    if (violation.rule == "dangling pad" || violation.rule == "not joined")
        return "not_joined";
    if (violation.cause == Cause::blockage)
        return violation.own_metal ? "under_blockage" : "blockage";
    if (violation.cause == Cause::critical)
        return "critical_net";
    return "layout_rule";
}

std::string box_text(const Box& box) {
    return std::to_string(box.x1) + " " + std::to_string(box.y1) + " " + std::to_string(box.x2) + " " +
           std::to_string(box.y2);
}

std::string millivolts(double value) {
    char text[32];
    std::snprintf(text, sizeof text, "%.6f", value);
    return text;
}

struct Landing {
    int layer = -1;
    Box box;
    bool on_strap = false;
};

// vias of a group that meet on a pad between them, a crossing via alone or a stack
struct Join {
    std::vector<std::size_t> vias;  // into the group's via rows
    bool on_strap = false;
    Span along{std::numeric_limits<std::int64_t>::max(), std::numeric_limits<std::int64_t>::min()};
    std::string reason, text;  // empty while the join stands
};

// where a strap meets its grid along its length: a join of its own, or metal of its net that it overlaps
struct Reach {
    Span along;
    bool standing = true;
};

// a strap of a group already laid out, for the vias of later groups that land on it
struct JudgedStrap {
    int group = 0;
    std::string net;
    int layer = -1;
    Box listed;
    bool kept = false;
    Box box;
};

// one group laid out against the layout as it stands
struct Layout {
    bool placed = false;
    std::string reason, text;  // of a group that was not placed
    std::map<std::size_t, std::pair<std::string, std::string>> removed;  // row, reason and text
    std::vector<Edit> rows;
    std::size_t strap_member = 0;
    Box box;
    bool cut = false;
};

class Replayer {
public:
    Replayer(const Export& data, const ChangeList& list, const std::map<std::string, SolvedNet>& start,
             const PlanOptions& options)
        : data_(data), list_(list), start_(start), options_(options), deck_(plan_deck_rules(data, options)),
          rules_(data, deck_, critical_nets(data, options), options.critical, options.reach), current_(start) {
        rules_.set_blockages_over_own_metal(true);
    }

    ReplayResult run();

private:
    const Export& data_;
    const ChangeList& list_;
    const std::map<std::string, SolvedNet>& start_;
    const PlanOptions& options_;
    DeckRules deck_;
    LayoutRules rules_;
    std::map<std::string, SolvedNet> current_;
    std::vector<JudgedStrap> judged_;
    std::map<int, std::vector<std::size_t>> members_;
    std::map<int, std::size_t> group_index_;
    std::map<int, std::vector<Edit>> kept_rows_;
    std::map<int, int> hot_spots_;
    ReplayResult result_;

    void judge(const std::vector<int>& batch);
    Layout lay(int group);
    std::vector<Join> joins(const Edit& strap, int strap_layer, const std::vector<const Edit*>& vias) const;
    std::string landed_strap(const Join& join, const std::vector<const Edit*>& vias, int net) const;
    std::vector<Reach> shared_metal(const Edit& strap, int layer, int net) const;
    bool cut_back(const Edit& strap, int layer, const std::vector<Reach>& reaches, Box& box, Violation& failure) const;
    bool keep_rule(const SolvedNet& before, const SolvedNet& after, std::string& reason, std::string& text,
                   int& hot_spot, double& gain_mv) const;
    void settle(int group, const Layout& layout, const std::string& reason, const std::string& text, int hot_spot,
                double gain_mv);
};

std::vector<Join> Replayer::joins(const Edit& strap, int strap_layer, const std::vector<const Edit*>& vias) const {
    const RoutingLayer* metal = rules_.layer(strap_layer).metal;
    std::vector<std::vector<Landing>> landings(vias.size());
    for (std::size_t v = 0; v < vias.size(); ++v) {
        const CutLayer* cut = data_.tech.cut_layer(vias[v]->layer);
        for (const auto& [name, box] : {std::make_pair(cut->below, vias[v]->via.below),
                                         std::make_pair(cut->above, vias[v]->via.above)}) {
            Landing landing;
            landing.layer = rules_.layer_id(name);
            landing.box = box;
            landing.on_strap = landing.layer == strap_layer && contains(strap.box, box);
            landings[v].push_back(landing);
        }
    }

    // vias meet where their landings off the strap overlap on one layer
    std::vector<std::size_t> parent(vias.size());
    std::iota(parent.begin(), parent.end(), 0);
    auto root = [&](std::size_t node) {
        while (parent[node] != node)
            node = parent[node] = parent[parent[node]];
        return node;
    };
    for (std::size_t a = 0; a < vias.size(); ++a)
        for (std::size_t b = a + 1; b < vias.size(); ++b)
            for (const Landing& first : landings[a])
                for (const Landing& second : landings[b])
                    if (!first.on_strap && !second.on_strap && first.layer == second.layer &&
                        overlaps(first.box, second.box))
                        parent[root(a)] = root(b);

    std::map<std::size_t, Join> by_root;
    std::vector<std::size_t> order;
    for (std::size_t v = 0; v < vias.size(); ++v) {
        std::size_t top = root(v);
        if (!by_root.count(top))
            order.push_back(top);
        Join& join = by_root[top];
        join.vias.push_back(v);
        for (const Landing& landing : landings[v])
            if (landing.on_strap) {
                Span span = along(landing.box, metal->horizontal);
                join.on_strap = true;
                join.along.low = std::min(join.along.low, span.low);
                join.along.high = std::max(join.along.high, span.high);
            }
    }
    std::vector<Join> result;
    for (std::size_t top : order)
        result.push_back(by_root[top]);
    return result;
}

// the group whose listed strap held a landing of the join that nothing of the net covers now
std::string Replayer::landed_strap(const Join& join, const std::vector<const Edit*>& vias, int net) const {
    for (std::size_t v : join.vias) {
        const CutLayer* cut = data_.tech.cut_layer(vias[v]->layer);
        for (const auto& [name, box] : {std::make_pair(cut->below, vias[v]->via.below),
                                         std::make_pair(cut->above, vias[v]->via.above)}) {
            int layer = rules_.layer_id(name);
            if (layer < 0 || rules_.own_metal_containing(layer, box, net) >= 0)
                continue;
            for (const JudgedStrap& strap : judged_) {
                if (strap.layer != layer || strap.net != vias[v]->net || !overlaps(strap.listed, box))
                    continue;
                if (!strap.kept)
                    return "lands on the strap of group " + std::to_string(strap.group) + ", which was dropped";
                if (!contains(strap.box, box))
                    return "lands on the strap of group " + std::to_string(strap.group) +
                           ", which was cut back clear of it";
            }
        }
    }
    return {};
}

// Metal of the net that the strap overlaps on its own layer joins it to the grid there, as the straps of two
// groups share a crossing via where they meet. An earlier strap of the list that overlapped it and is gone now
// is given as a reach that no longer stands.
std::vector<Reach> Replayer::shared_metal(const Edit& strap, int layer, int net) const {
    bool horizontal = rules_.layer(layer).metal->horizontal;
    std::vector<Span> standing;
    std::vector<int> found;
    rules_.index(layer).query(strap.box, found);
    for (int item : found) {
        const StoredShape& shape = rules_.shape(rules_.index(layer).payload(item));
        const Box& other = rules_.index(layer).box(item);
        bool own = shape.role == Role::supply || shape.role == Role::supply_via || shape.role == Role::macro_pin ||
                   shape.role == Role::edit || shape.role == Role::edit_via;
        if (own && shape.net == net && overlaps(strap.box, other))
            standing.push_back(along(intersection(strap.box, other), horizontal));
    }
    std::sort(standing.begin(), standing.end(), [](const Span& a, const Span& b) { return a.low < b.low; });

    std::vector<Reach> result;
    for (const Span& span : standing) {
        if (!result.empty() && span.low <= result.back().along.high)
            result.back().along.high = std::max(result.back().along.high, span.high);
        else
            result.push_back({span, true});
    }
    std::size_t merged = result.size();
    for (const JudgedStrap& other : judged_) {
        if (other.layer != layer || other.net != strap.net || !overlaps(strap.box, other.listed))
            continue;
        Span span = along(intersection(strap.box, other.listed), horizontal);
        bool met = false;
        for (std::size_t i = 0; i < merged; ++i)
            met = met || (span.low < result[i].along.high && result[i].along.low < span.high);
        if (!met)
            result.push_back({span, false});
    }
    return result;
}

// the strap cut back to the outermost reaches left, with its ends stepped out as the planner places them
bool Replayer::cut_back(const Edit& strap, int layer, const std::vector<Reach>& reaches, Box& box,
                        Violation& failure) const {
    const RoutingLayer* metal = rules_.layer(layer).metal;
    bool horizontal = metal->horizontal;
    Span listed = along(strap.box, horizontal);
    Span width = across(strap.box, horizontal);
    int net = rules_.net_id(strap.net);

    const Reach* lowest = nullptr;
    const Reach* highest = nullptr;
    Span reach{std::numeric_limits<std::int64_t>::max(), std::numeric_limits<std::int64_t>::min()};
    for (const Reach& item : reaches) {
        if (!lowest || item.along.low < lowest->along.low)
            lowest = &item;
        if (!highest || item.along.high > highest->along.high)
            highest = &item;
        if (item.standing) {
            reach.low = std::min(reach.low, item.along.low);
            reach.high = std::max(reach.high, item.along.high);
        }
    }
    Span ends{lowest->standing ? listed.low : reach.low, highest->standing ? listed.high : reach.high};

    std::int64_t shortest = 0;
    for (const DeckRecord* record : rules_.deck().find("min_length", metal->name))
        shortest = std::max(shortest, record->values[0]);
    if (ends.length() < shortest) {
        std::int64_t grow = shortest - ends.length();
        ends.low = std::max(listed.low, ends.low - grow / 2);
        ends.high = std::min(listed.high, ends.high + grow - grow / 2);
    }

    std::int64_t step = std::max(rules_.end_space(layer), metal->spacing) + metal->width;
    bool first = true;
    for (int low_step = 0; low_step < 3; ++low_step)
        for (int high_step = 0; high_step < 3; ++high_step) {
            Span tried{ends.low - low_step * step, ends.high + high_step * step};
            if (tried.low < listed.low || tried.high > listed.high)
                continue;
            box = make_box(horizontal, tried, width);
            Violation violation = rules_.check_strap(layer, box, net);
            if (!violation)
                return true;
            if (first)
                failure = violation;
            first = false;
        }
    return false;
}

Layout Replayer::lay(int group) {
    Layout layout;
    const std::vector<std::size_t>& members = members_[group];
    const Edit& first = list_.edits[members.front()];

    // its strap and vias
    const Edit* strap = nullptr;
    int straps = 0;
    std::vector<const Edit*> vias;
    std::vector<std::size_t> via_members;
    for (std::size_t index : members) {
        const Edit& row = list_.edits[index];
        if (row.strap) {
            strap = &row;
            layout.strap_member = index;
            ++straps;
        } else {
            vias.push_back(&row);
            via_members.push_back(index);
        }
    }
    int strap_layer = strap ? rules_.layer_id(strap->layer) : -1;
    bool routing = strap_layer >= 0 && rules_.layer(strap_layer).routing;
    JudgedStrap judged;
    if (straps == 1 && routing)
        judged = {group, strap->net, strap_layer, strap->box, false, Box()};
    auto refuse = [&](const std::string& reason, const std::string& text) {
        layout.reason = reason;
        layout.text = text;
        if (judged.layer >= 0)
            judged_.push_back(judged);
        return layout;
    };

    if (!start_.count(first.net))
        return refuse("not_supply_net", first.net + " is not a supply net of the export");
    if (straps != 1)
        return refuse("not_one_strap", "the group holds " + std::to_string(straps) + " straps");
    if (!routing)
        return refuse("layout_rule", "unknown routing layer " + strap->layer);
    int net = rules_.net_id(strap->net);
    if (net < 0)
        return refuse("not_supply_net", strap->net + " is not in the export's grid");

    // vias of an unknown cut layer have no landings to sort
    std::vector<const Edit*> known;
    std::vector<std::size_t> known_members;
    for (std::size_t v = 0; v < vias.size(); ++v) {
        if (data_.tech.cut_layer(vias[v]->layer)) {
            known.push_back(vias[v]);
            known_members.push_back(via_members[v]);
        } else {
            layout.removed[via_members[v]] = {"layout_rule", "unknown cut layer " + vias[v]->layer};
        }
    }

    // each join on its own, with the strap as listed
    std::vector<Join> found = joins(*strap, strap_layer, known);
    std::vector<Reach> reaches = shared_metal(*strap, strap_layer, net);
    int own = 0, standing = 0;
    for (const Reach& item : reaches)
        standing += item.standing;
    for (Join& join : found) {
        if (!join.on_strap) {
            join.reason = "not_joined";
            join.text = "no landing on the group's strap";
        } else if (std::string landed = landed_strap(join, known, net); !landed.empty()) {
            join.reason = "dropped_strap";
            join.text = landed;
        } else {
            std::vector<SupplyVia> shapes;
            for (std::size_t v : join.vias) {
                SupplyVia via = known[v]->via;
                via.net = known[v]->net;
                via.cut_layer = known[v]->layer;
                shapes.push_back(via);
            }
            if (Violation violation = rules_.check_vias(shapes, {{strap_layer, strap->box}}, net)) {
                join.reason = reason_of(violation);
                join.text = violation.text();
            }
        }
        if (join.on_strap)
            reaches.push_back({join.along, join.reason.empty()});
        if (join.reason.empty()) {
            ++own;
            continue;
        }
        for (std::size_t v : join.vias)
            layout.removed[known_members[v]] = {join.reason, join.text};
    }
    if (own + standing < 2)
        return refuse("too_few_joins", "connections left: " + std::to_string(own + standing) + " of " +
                                           std::to_string(reaches.size()));

    // the strap cut back, then the whole group checked again
    Violation failure;
    if (!cut_back(*strap, strap_layer, reaches, layout.box, failure))
        return refuse(reason_of(failure), failure.text());
    Edit trimmed = *strap;
    trimmed.box = layout.box;
    layout.rows.push_back(trimmed);
    for (std::size_t v = 0; v < known.size(); ++v)
        if (!layout.removed.count(known_members[v]))
            layout.rows.push_back(*known[v]);
    if (Violation violation = rules_.check_group(layout.rows)) {
        layout.rows.clear();
        return refuse(reason_of(violation), violation.text());
    }

    rules_.commit(layout.rows);
    layout.placed = true;
    layout.cut = layout.box.x1 != strap->box.x1 || layout.box.y1 != strap->box.y1 || layout.box.x2 != strap->box.x2 ||
                 layout.box.y2 != strap->box.y2;
    judged.kept = true;
    judged.box = layout.box;
    judged_.push_back(judged);
    return layout;
}

bool Replayer::keep_rule(const SolvedNet& before, const SolvedNet& after, std::string& reason, std::string& text,
                         int& hot_spot, double& gain_mv) const {
    hot_spot = -1;
    gain_mv = 0.0;
    for (std::size_t i = 0; i < after.instance_mv.size(); ++i) {
        double fall = before.instance_mv[i] - after.instance_mv[i];
        if (!std::isnan(fall) && (hot_spot < 0 || fall > gain_mv)) {
            hot_spot = static_cast<int>(i);
            gain_mv = fall;
        }
    }
    if (!(gain_mv > tolerance_mv)) {
        reason = "no_gain";
        text = "largest fall " + millivolts(std::max(gain_mv, 0.0)) + " mV";
    } else if (after.worst_mv > before.worst_mv + tolerance_mv) {
        reason = "raises_worst";
        text = "worst drop " + millivolts(before.worst_mv) + " to " + millivolts(after.worst_mv) + " mV at " +
               data_.loads.instances[after.worst_instance].name;
    } else if (adds_off_centre_node(before.model, after.model)) {
        reason = "off_centre";
        text = "a node off a wire's centre lines";
    }
    return reason.empty();
}

void Replayer::settle(int group, const Layout& layout, const std::string& reason, const std::string& text,
                      int hot_spot, double gain_mv) {
    ReplayGroup& entry = result_.groups[group_index_[group]];
    for (const auto& [index, cause] : layout.removed) {
        ReplayRow& row = result_.rows[index];
        row.outcome = "dropped";
        row.reason = cause.first;
        row.text = cause.second;
    }

    std::string why = layout.placed ? reason : layout.reason;
    if (!why.empty()) {
        entry.outcome = "dropped";
        entry.reason = why;
        for (std::size_t index : members_[group]) {
            ReplayRow& row = result_.rows[index];
            if (row.outcome == "dropped")
                continue;
            row.outcome = "dropped";
            row.reason = why;
            row.text = layout.placed ? text : layout.text;
        }
        return;
    }

    if (layout.cut) {
        ReplayRow& row = result_.rows[layout.strap_member];
        row.outcome = "trimmed";
        row.reason = "cut_back";
        row.text = box_text(layout.box);
    }
    entry.kept_rows = static_cast<int>(layout.rows.size());
    entry.outcome = layout.cut || layout.rows.size() < members_[group].size() ? "trimmed" : "kept";
    entry.hot_spot = data_.loads.instances[hot_spot].name;
    entry.gain_mv = gain_mv;
    std::vector<Edit>& rows = kept_rows_[group];
    rows = layout.rows;
    for (Edit& row : rows) {
        row.hot_spot = entry.hot_spot;
        row.gain_mv = gain_mv;
    }
    hot_spots_[group] = hot_spot;
}

// A batch is laid out and solved as one. One that fails the keep rule is taken out again and judged in halves,
// down to single groups, as the planner judges its batches.
void Replayer::judge(const std::vector<int>& batch) {
    LayoutRules::Mark mark = rules_.mark();
    std::size_t judged_before = judged_.size();
    std::vector<Layout> layouts;
    for (int group : batch)
        layouts.push_back(lay(group));

    std::vector<const Edit*> pointers;
    std::vector<std::int64_t> lengths;
    std::int64_t total = 0;
    for (const Layout& layout : layouts) {
        std::int64_t length = layout.placed ? long_side(layout.box) : 0;
        lengths.push_back(length);
        total += length;
        for (const Edit& row : layout.rows)
            pointers.push_back(&row);
    }
    if (pointers.empty()) {
        for (std::size_t i = 0; i < batch.size(); ++i)
            settle(batch[i], layouts[i], "", "", -1, 0.0);
        return;
    }

    const std::string& net = list_.edits[members_[batch.front()].front()].net;
    const SolvedNet& before = current_.at(net);
    std::string reason, text;
    int hot_spot = -1;
    double gain_mv = 0.0;
    SolvedNet after;
    try {
        after = solve_with_rows(data_, before, pointers);
        keep_rule(before, after, reason, text, hot_spot, gain_mv);
    } catch (const ConnectivityError& error) {
        reason = "solve_failed";
        text = error.what();
    } catch (const SolveError& error) {
        reason = "solve_failed";
        text = error.what();
    }

    if (reason.empty()) {
        current_[net] = std::move(after);
        for (std::size_t i = 0; i < batch.size(); ++i)
            settle(batch[i], layouts[i], "", "", hot_spot,
                   total > 0 ? gain_mv * static_cast<double>(lengths[i]) / static_cast<double>(total) : 0.0);
        return;
    }

    rules_.rollback(mark);
    if (batch.size() == 1) {
        if (judged_.size() > judged_before)
            judged_[judged_before].kept = false;
        settle(batch.front(), layouts.front(), reason, text, -1, 0.0);
        return;
    }
    judged_.resize(judged_before);
    std::size_t half = batch.size() / 2;
    judge(std::vector<int>(batch.begin(), batch.begin() + static_cast<std::ptrdiff_t>(half)));
    judge(std::vector<int>(batch.begin() + static_cast<std::ptrdiff_t>(half), batch.end()));
}

ReplayResult Replayer::run() {
    std::vector<int> order;
    result_.rows.resize(list_.edits.size());
    for (std::size_t i = 0; i < list_.edits.size(); ++i) {
        const Edit& row = list_.edits[i];
        result_.rows[i].id = row.id;
        result_.rows[i].group = row.group;
        if (!members_.count(row.group))
            order.push_back(row.group);
        members_[row.group].push_back(i);
    }
    for (int group : order) {
        const std::vector<std::size_t>& members = members_[group];
        ReplayGroup entry;
        entry.group = group;
        entry.net = list_.edits[members.front()].net;
        entry.layer = "-";
        entry.rows = static_cast<int>(members.size());
        for (std::size_t index : members)
            if (list_.edits[index].strap)
                entry.layer = list_.edits[index].layer;
        group_index_[group] = result_.groups.size();
        result_.groups.push_back(entry);
    }

    // batches: runs of groups of one net that the old list gives the same hot spot, as the planner kept them
    std::vector<int> batch;
    auto label = [&](int group) {
        const Edit& row = list_.edits[members_[group].front()];
        return std::make_pair(row.net, row.hot_spot);
    };
    for (int group : order) {
        if (!batch.empty() && (label(group) != label(batch.back()) || label(group).second.empty())) {
            judge(batch);
            batch.clear();
        }
        batch.push_back(group);
    }
    if (!batch.empty())
        judge(batch);

    for (int group : order) {
        for (std::size_t index : members_[group]) {
            const ReplayRow& row = result_.rows[index];
            if (row.outcome == "dropped")
                result_.edit_log.push_back("dropped\t" + std::to_string(row.id) + "\tgroup " + std::to_string(group) +
                                           ": " + row.text);
        }
        auto kept = kept_rows_.find(group);
        if (kept == kept_rows_.end())
            continue;
        result_.edit_log.push_back(edit_log_line(data_, kept->second, kept->second.front().gain_mv, hot_spots_[group]));
        result_.kept.edits.insert(result_.kept.edits.end(), kept->second.begin(), kept->second.end());
    }

    // every kept row of a net added to the start at once, as a build of the edited export gives the grid
    std::map<std::string, std::vector<const Edit*>> by_net;
    for (const Edit& row : result_.kept.edits)
        by_net[row.net].push_back(&row);
    for (const auto& [name, solved] : start_) {
        result_.kept.target_mv[name] = target_level(name, solved, options_);
        auto found = by_net.find(name);
        if (found != by_net.end())
            result_.after.emplace(name, solve_with_rows(data_, solved, found->second));
    }
    std::sort(result_.kept.edits.begin(), result_.kept.edits.end(),
              [](const Edit& a, const Edit& b) { return a.id < b.id; });
    result_.kept.dbu = data_.dbu;
    result_.kept.version = options_.version;
    result_.kept.block = data_.grid.block;
    result_.kept.tech_digest = data_.tech_digest;
    result_.kept.tech_inputs_digest = data_.tech_inputs_digest;
    result_.kept.start_digest = data_.start_digest;
    return std::move(result_);
}

}  // namespace

const std::vector<std::string>& replay_reasons() {
    static const std::vector<std::string> reasons = {
        "not_supply_net", "not_one_strap", "layout_rule",  "blockage",     "under_blockage", "critical_net",
        "not_joined",     "dropped_strap", "too_few_joins", "no_gain",     "raises_worst",   "off_centre",
        "solve_failed"};
    return reasons;
}

ReplayResult replay_edits(const Export& data, const ChangeList& list, const std::map<std::string, SolvedNet>& start,
                          const PlanOptions& options) {
    Replayer replayer(data, list, start, options);
    return replayer.run();
}

}  // namespace doily
