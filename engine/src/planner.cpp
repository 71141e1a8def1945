#include "planner.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <limits>
#include <numeric>
#include <unordered_map>

#include "geometry.h"
#include "tracks.h"

namespace doily {

namespace {

using Clock = std::chrono::steady_clock;

constexpr double tolerance_mv = 1e-6;
constexpr double rise_share = 0.05;
constexpr double settled_rise_share = 0.01;
constexpr std::size_t guarded_regions = 8;
constexpr std::size_t learned_guards = 4;
constexpr int failure_limit = 6;
constexpr int weak_batch = 4;

// the bulk stage serves a net whose target lies below this share of its start's worst drop, in square tiles
// of this side, with this many levels of the owner's layout
constexpr double bulk_depth = 0.75;
constexpr double bulk_tile_um = 40.0;
constexpr int bulk_levels = 3;

double corner_wns(const std::map<std::string, double>& table, const std::string& preferred) {
    auto found = table.find(preferred);
    if (found != table.end())
        return found->second;
    double worst = std::numeric_limits<double>::infinity();
    for (const auto& [corner, slack] : table)
        worst = std::min(worst, slack);
    return worst;
}

std::string fixed(double value, int digits) {
    char text[48];
    std::snprintf(text, sizeof text, "%.*f", digits, value);
    return text;
}

// where a connection meets the model: a node, or a point between the two ends of a segment
struct Located {
    int first = -1, second = -1;
    double weight = 0.0;  // share of the second node
};

class Locator {
public:
    Locator(const NetModel& model, const Box& die) {
        std::int64_t bin = std::max<std::int64_t>(1, std::max(die.width(), die.height()) / 512);
        for (std::size_t node = 0; node < model.nodes.size(); ++node) {
            const ModelNode& point = model.nodes[node];
            nodes_[key(point.level, point.x, point.y)] = static_cast<int>(node);
        }
        for (const Resistor& resistor : model.resistors) {
            const ModelNode& a = model.nodes[resistor.first];
            const ModelNode& b = model.nodes[resistor.second];
            if (a.level != b.level || (a.x != b.x && a.y != b.y))
                continue;
            auto found = levels_.find(a.level);
            if (found == levels_.end())
                found = levels_.emplace(a.level, BoxIndex(expanded(die, bin), bin)).first;
            Box box{std::min(a.x, b.x), std::min(a.y, b.y), std::max(a.x, b.x), std::max(a.y, b.y)};
            found->second.insert(box, static_cast<int>(segments_.size()));
            segments_.emplace_back(resistor.first, resistor.second);
        }
        model_ = &model;
    }

    Located find(int level, std::int64_t x, std::int64_t y) const {
        Located result;
        auto exact = nodes_.find(key(level, x, y));
        if (exact != nodes_.end()) {
            result.first = result.second = exact->second;
            return result;
        }
        auto found = levels_.find(level);
        if (found == levels_.end())
            return result;
        std::vector<int> items;
        found->second.query({x, y, x, y}, items);
        for (int item : items) {
            auto [a, b] = segments_[found->second.payload(item)];
            const ModelNode& first = model_->nodes[a];
            const ModelNode& second = model_->nodes[b];
            double length = static_cast<double>(std::abs(second.x - first.x) + std::abs(second.y - first.y));
            if (length <= 0.0)
                continue;
            result.first = a;
            result.second = b;
            result.weight = static_cast<double>(std::abs(x - first.x) + std::abs(y - first.y)) / length;
            return result;
        }
        return result;
    }

private:
    static std::uint64_t key(int level, std::int64_t x, std::int64_t y) {
        std::uint64_t hash = static_cast<std::uint64_t>(x) * 0x9e3779b97f4a7c15ULL;
        hash ^= static_cast<std::uint64_t>(y) + 0x7f4a7c159e3779b9ULL + (hash << 6) + (hash >> 2);
        return hash ^ (static_cast<std::uint64_t>(level) << 58);
    }
    std::unordered_map<std::uint64_t, int> nodes_;
    std::map<int, BoxIndex> levels_;
    std::vector<std::pair<int, int>> segments_;
    const NetModel* model_ = nullptr;
};

// first-order gain at the hot spot of joining the strap's points to the grid, in volts
double estimate_gain(const Candidate& candidate, const std::vector<Located>& located, const std::vector<double>& drop,
                     const std::vector<double>& adjoint, double strap_unit) {
    std::size_t count = candidate.connections.size();
    std::vector<double> g(count), x(count), lambda(count), s(count, 0.0);
    bool any = false;
    for (std::size_t i = 0; i < count; ++i) {
        const Located& place = located[i];
        if (place.first < 0)
            continue;
        g[i] = candidate.connections[i].conductance;
        x[i] = (1.0 - place.weight) * drop[place.first] + place.weight * drop[place.second];
        lambda[i] = (1.0 - place.weight) * adjoint[place.first] + place.weight * adjoint[place.second];
        any = any || g[i] > 0.0;
    }
    if (!any)
        return 0.0;
    for (std::size_t i = 0; i + 1 < count; ++i) {
        double length = static_cast<double>(candidate.connections[i + 1].at - candidate.connections[i].at);
        s[i] = length > 0.0 ? strap_unit / length : 1e12;
    }

    // strap potentials with the grid held, by the tridiagonal chain
    std::vector<double> diagonal(count), upper(count), rhs(count), u(count);
    for (std::size_t i = 0; i < count; ++i) {
        diagonal[i] = g[i] + s[i] + (i > 0 ? s[i - 1] : 0.0);
        upper[i] = i + 1 < count ? -s[i] : 0.0;
        rhs[i] = g[i] * x[i];
    }
    for (std::size_t i = 1; i < count; ++i) {
        double factor = -s[i - 1] / diagonal[i - 1];
        diagonal[i] -= factor * upper[i - 1];
        rhs[i] -= factor * rhs[i - 1];
    }
    for (std::size_t i = count; i-- > 0;)
        u[i] = (rhs[i] - (i + 1 < count ? upper[i] * u[i + 1] : 0.0)) / diagonal[i];

    double gain = 0.0;
    for (std::size_t i = 0; i < count; ++i)
        gain += lambda[i] * g[i] * (x[i] - u[i]);
    return gain;
}

// per-layer boxes of a candidate, for conflicts inside one batch
std::vector<std::pair<int, Box>> footprint(const Candidate& candidate, const LayoutRules& rules) {
    std::vector<std::pair<int, Box>> boxes{{candidate.layer, candidate.strap}};
    for (const Connection& connection : candidate.connections)
        for (const SupplyVia& via : connection.vias) {
            const CutLayer* cut = rules.tech().cut_layer(via.cut_layer);
            int cut_layer = rules.layer_id(via.cut_layer);
            for (const Box& box : LayoutRules::cut_boxes(via))
                boxes.emplace_back(cut_layer, box);
            boxes.emplace_back(rules.layer_id(cut->below), via.below);
            boxes.emplace_back(rules.layer_id(cut->above), via.above);
        }
    return boxes;
}

bool near_any(const std::vector<std::pair<int, Box>>& a, const std::vector<std::pair<int, Box>>& b,
              const LayoutRules& rules) {
    for (const auto& [layer, box] : a)
        for (const auto& [other_layer, other] : b)
            if (layer == other_layer && touches(expanded(box, rules.max_clearance(layer)), other))
                return true;
    return false;
}

using StrapKey = std::tuple<int, std::int64_t, std::int64_t, std::int64_t, std::int64_t>;

StrapKey strap_key(const Candidate& candidate) {
    return {candidate.layer, candidate.strap.x1, candidate.strap.y1, candidate.strap.x2, candidate.strap.y2};
}

struct Banned {
    std::vector<std::pair<std::string, Box>> straps;
    std::set<std::tuple<std::string, std::int64_t, std::int64_t>> vias;

    bool strap(const std::string& layer, const Box& box) const {
        for (const auto& [banned_layer, banned_box] : straps)
            if (banned_layer == layer && touches(banned_box, box))
                return true;
        return false;
    }
    bool via(const SupplyVia& candidate) const { return vias.count({candidate.cut_layer, candidate.x, candidate.y}) > 0; }
};

Banned banned_geometry(const PlanOptions& options) {
    Banned banned;
    if (options.banned_groups.empty())
        return banned;
    if (!options.previous)
        throw InputError("a banned list names groups of a change list, and none was given with it");
    std::map<int, std::vector<Edit>> groups = groups_of(*options.previous);
    for (int group : options.banned_groups) {
        auto found = groups.find(group);
        if (found == groups.end())
            throw InputError("banned group " + std::to_string(group) + " is not in the list it names");
        for (const Edit& row : found->second) {
            if (row.strap)
                banned.straps.emplace_back(row.layer, row.box);
            else
                banned.vias.insert({row.layer, row.via.x, row.via.y});
        }
    }
    return banned;
}

class GreedyPlanner {
public:
    GreedyPlanner(const Export& data, const std::map<std::string, SolvedNet>& start, const PlanOptions& options)
        : data_(data), start_(start), options_(options), deck_(plan_deck_rules(data, options)),
          rules_(data, deck_, critical_nets(data, options), options.critical, options.reach), finder_(data, rules_), banned_(banned_geometry(options)) {
        rules_.set_blockages_over_own_metal(true);
        finder_.set_joint_connections(true);
    }

    PlanResult run();

private:
    struct Pool {
        std::vector<Candidate> candidates;
        std::vector<std::vector<Located>> located;
        std::vector<double> track_length_um;
        std::vector<char> alive;
        std::vector<int> validated;  // rules commit count the candidate was last checked at
    };
    struct NetState {
        std::string name;
        int id = -1;
        SolvedNet solved;
        double target_mv = 0.0;
        Pool pool;
        std::map<int, std::set<StrapKey>> tried;  // by representative hot spot, kept across regenerations
        std::map<int, int> failures;          // failed batches by representative hot spot
        std::vector<std::string> exhausted;   // reason by instance, empty while still served
        std::vector<int> watched;             // given-up instances that broke their share in a batch
        std::set<int> held_back;              // hot spots whose last batch the screen alone left empty
        std::set<int> weak_served;            // hot spots that had their batch below the estimate cut-off
        int batch = 4;
    };

    const Export& data_;
    const std::map<std::string, SolvedNet>& start_;
    const PlanOptions& options_;
    DeckRules deck_;
    LayoutRules rules_;
    TrackFinder finder_;
    Banned banned_;
    std::vector<NetState> nets_;
    std::vector<int> layers_;
    ReasonMap reasons_;
    ChangeList changes_;
    std::vector<std::string> log_;
    int next_id_ = 1, next_group_ = 1;
    int kept_since_generation_ = 0;
    Clock::time_point started_;

    struct BulkLayer {
        int layer = -1;
        std::vector<LayoutLine> lines;
    };
    struct BulkBatch {
        std::vector<std::vector<Edit>> groups;
        std::vector<std::int64_t> lengths;  // of each group's strap
    };

    void apply_initial();
    void bulk();
    BulkBatch lay(const NetState& net, std::size_t net_index, const std::vector<BulkLayer>& layouts, const Box& area,
                  int level);
    bool try_bulk(NetState& net, BulkBatch& batch, const std::vector<int>& region, const LayoutRules::Mark& mark,
                  const std::string& label);
    void solve_final();
    void generate();
    std::vector<double> adjoint(const NetState& net, int instance, const Hierarchy& hierarchy) const;
    std::vector<int> given_up_representatives(const NetState& net) const;
    bool revalidate(NetState& net, int candidate);
    bool serve(NetState& net, int hot_spot, bool weak);
    std::vector<int> try_batch(NetState& net, const std::vector<int>& batch, int hot_spot,
                               const std::vector<double>& estimates, std::vector<double>& gains,
                               std::vector<int>& breakers);
    bool acceptable(const NetState& net, const SolvedNet& before, const SolvedNet& after, double gain,
                    double served_mv, int* breaker = nullptr) const;
    void keep(NetState& net, int candidate, double gain_mv, int hot_spot);
    std::vector<int> representatives(const NetState& net) const;
    std::vector<int> region_worst(const std::vector<int>& hot, const std::vector<double>& drop,
                                  const std::function<bool(int)>& eligible) const;
    double seconds() const { return std::chrono::duration<double>(Clock::now() - started_).count(); }
};

void GreedyPlanner::apply_initial() {
    if (!options_.initial)
        return;
    std::map<std::string, int> instance_index;
    for (std::size_t i = 0; i < data_.loads.instances.size(); ++i)
        instance_index[data_.loads.instances[i].name] = static_cast<int>(i);

    // each group is checked again, so one that lands on a banned or dropped group goes too
    std::map<std::string, std::vector<Edit>> kept_rows;
    for (const auto& [group, rows] : groups_of(*options_.initial)) {
        std::string reason;
        for (const Edit& row : rows)
            if ((row.strap && banned_.strap(row.layer, row.box)) || (!row.strap && banned_.via(row.via)))
                reason = "banned by timing";
        if (reason.empty())
            if (Violation violation = rules_.check_group(rows))
                reason = violation.text();
        if (!reason.empty()) {
            for (const Edit& row : rows)
                log_.push_back("dropped\t" + std::to_string(row.id) + "\tgroup " + std::to_string(group) + ": " + reason);
            continue;
        }
        rules_.commit(rows);
        std::vector<Edit> renumbered;
        int new_group = next_group_++;
        for (Edit row : rows) {
            row.id = next_id_++;
            row.group = new_group;
            changes_.edits.push_back(row);
            kept_rows[row.net].push_back(row);
            renumbered.push_back(row);
        }
        auto spot = instance_index.find(rows.front().hot_spot);
        log_.push_back(edit_log_line(data_, renumbered, rows.front().gain_mv,
                                     spot == instance_index.end() ? -1 : spot->second));
    }
    for (NetState& net : nets_) {
        auto found = kept_rows.find(net.name);
        if (found == kept_rows.end())
            continue;
        std::vector<const Edit*> rows;
        for (const Edit& row : found->second)
            rows.push_back(&row);
        net.solved = solve_with_rows(data_, net.solved, rows);
    }
}

void GreedyPlanner::bulk() {
    std::vector<std::size_t> deep;
    for (std::size_t n = 0; n < nets_.size(); ++n)
        if (nets_[n].target_mv < bulk_depth * start_.at(nets_[n].name).worst_mv)
            deep.push_back(n);
    if (deep.empty())
        return;

    // the coarse pitch is half the stock stripe pitch, that of another planning layer where a layer has none
    std::vector<std::string> names;
    for (const NetState& net : nets_)
        names.push_back(net.name);
    std::map<int, std::int64_t> pitches;
    std::int64_t fallback = 0;
    for (int layer : layers_) {
        std::int64_t pitch = stripe_pitch(data_, rules_.layer(layer).name) / 2;
        pitches[layer] = pitch;
        if (pitch > 0 && (fallback == 0 || pitch < fallback))
            fallback = pitch;
    }
    std::vector<BulkLayer> layouts;
    for (int layer : layers_) {
        std::int64_t pitch = pitches[layer] > 0 ? pitches[layer] : fallback;
        if (pitch > 0)
            layouts.push_back({layer, layout_lines(data_, rules_, finder_, layer, names, pitch, bulk_levels)});
    }
    if (layouts.empty())
        return;

    // tiles from the die's lower left corner, each instance in the tile of its centre
    const Box& die = data_.grid.die;
    std::int64_t side = std::llround(bulk_tile_um * data_.dbu);
    int columns = static_cast<int>((die.width() + side - 1) / side);
    int rows = static_cast<int>((die.height() + side - 1) / side);
    std::vector<std::vector<int>> members(static_cast<std::size_t>(columns) * rows);
    for (std::size_t i = 0; i < data_.loads.instances.size(); ++i) {
        const Box& box = data_.loads.instances[i].box;
        std::int64_t column = std::clamp<std::int64_t>((center_x(box) - die.x1) / side, 0, columns - 1);
        std::int64_t row = std::clamp<std::int64_t>((center_y(box) - die.y1) / side, 0, rows - 1);
        members[static_cast<std::size_t>(row * columns + column)].push_back(static_cast<int>(i));
    }
    auto tile_box = [&](int tile) {
        std::int64_t x = die.x1 + (tile % columns) * side, y = die.y1 + (tile / columns) * side;
        return Box{x, y, std::min(x + side, die.x2), std::min(y + side, die.y2)};
    };
    auto worst_of = [&](const NetState& net, const std::vector<int>& region) {
        double worst = -1.0;
        for (int instance : region) {
            double drop = net.solved.instance_mv[instance];
            if (!std::isnan(drop))
                worst = std::max(worst, drop);
        }
        return worst;
    };

    for (int level = 0; level < bulk_levels; ++level) {
        std::vector<std::tuple<double, std::size_t, int>> queue;
        for (std::size_t n : deep)
            for (int tile = 0; tile < columns * rows; ++tile) {
                double worst = worst_of(nets_[n], members[tile]);
                if (worst > nets_[n].target_mv + tolerance_mv)
                    queue.emplace_back((worst - nets_[n].target_mv) / std::max(nets_[n].target_mv, 1e-9), n, tile);
            }
        std::stable_sort(queue.begin(), queue.end(),
                         [](const auto& a, const auto& b) { return std::get<0>(a) > std::get<0>(b); });

        for (const auto& [excess, n, tile] : queue) {
            if (seconds() >= options_.time_limit_s)
                return;
            NetState& net = nets_[n];
            if (worst_of(net, members[tile]) <= net.target_mv + tolerance_mv)
                continue;
            Box area = tile_box(tile);
            std::string label = "tile " + std::to_string(tile % columns) + "," + std::to_string(tile / columns) +
                                " level " + std::to_string(level);
            LayoutRules::Mark mark = rules_.mark();
            BulkBatch batch = lay(net, n, layouts, area, level);
            if (batch.groups.empty() || try_bulk(net, batch, members[tile], mark, label))
                continue;

            // a batch that fails is laid again in the tile's two halves, each tried on its own
            bool horizontal_split = area.width() < area.height();
            std::int64_t middle = horizontal_split ? (area.y1 + area.y2) / 2 : (area.x1 + area.x2) / 2;
            for (int half = 0; half < 2; ++half) {
                Box part = area;
                if (horizontal_split)
                    (half == 0 ? part.y2 : part.y1) = middle;
                else
                    (half == 0 ? part.x2 : part.x1) = middle;
                std::vector<int> region;
                for (int instance : members[tile]) {
                    const Box& box = data_.loads.instances[instance].box;
                    std::int64_t at = horizontal_split ? center_y(box) : center_x(box);
                    if ((half == 0) == (at < middle))
                        region.push_back(instance);
                }
                if (worst_of(net, region) <= net.target_mv + tolerance_mv)
                    continue;
                LayoutRules::Mark part_mark = rules_.mark();
                BulkBatch part_batch = lay(net, n, layouts, part, level);
                if (!part_batch.groups.empty())
                    try_bulk(net, part_batch, region, part_mark, label + (half == 0 ? " low half" : " high half"));
            }
        }
    }
}

GreedyPlanner::BulkBatch GreedyPlanner::lay(const NetState& net, std::size_t net_index,
                                            const std::vector<BulkLayer>& layouts, const Box& area, int level) {
    BulkBatch batch;
    for (const BulkLayer& layout : layouts) {
        int layer = layout.layer;
        const RoutingLayer* metal = rules_.layer(layer).metal;
        bool horizontal = metal->horizontal;
        Span across_area = across(area, horizontal), along_area = along(area, horizontal);

        // strap ends keep half the layer's largest clearance from the area's edges, so that the pieces of
        // neighbouring areas on one track keep the whole of it
        std::int64_t grid = std::max<std::int64_t>(data_.tech.manufacturing_grid, 1);
        std::int64_t margin = (rules_.max_clearance(layer) / 2 + grid - 1) / grid * grid;
        Span inside{along_area.low + margin, along_area.high - margin};

        for (const LayoutLine& line : layout.lines) {
            if (line.level > level || line.net != net_index || line.track < across_area.low ||
                line.track >= across_area.high)
                continue;
            for (std::int64_t width : layout_widths(rules_, layer, line.step)) {
                FreeTrack track = finder_.free_track(layer, line.track, width, nullptr);
                for (const Span& free : track.free) {
                    Span span{std::max(free.low, inside.low), std::min(free.high, inside.high)};
                    if (span.length() <= 0)
                        continue;
                    std::vector<Connection> joins;
                    for (Connection& join : finder_.connections(layer, line.track, width, span, net.id)) {
                        bool hit = false;
                        for (const SupplyVia& via : join.vias)
                            hit = hit || banned_.via(via);
                        if (!hit)
                            joins.push_back(std::move(join));
                    }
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
                    candidate.net = net.id;
                    candidate.layer = layer;
                    candidate.position = line.track;
                    candidate.width = width;
                    candidate.strap = make_box(horizontal, reach, {line.track - width / 2, line.track - width / 2 + width});
                    candidate.connections = std::move(joins);
                    if (banned_.strap(metal->name, candidate.strap))
                        continue;
                    std::vector<Edit> rows = candidate_rows(candidate, rules_);
                    if (rules_.check_group(rows))
                        continue;
                    rules_.commit(rows);
                    batch.groups.push_back(std::move(rows));
                    batch.lengths.push_back(reach.length());
                }
            }
        }
    }
    return batch;
}

bool GreedyPlanner::try_bulk(NetState& net, BulkBatch& batch, const std::vector<int>& region,
                             const LayoutRules::Mark& mark, const std::string& label) {
    int served = -1;
    for (int instance : region)
        if (!std::isnan(net.solved.instance_mv[instance]) &&
            (served < 0 || net.solved.instance_mv[instance] > net.solved.instance_mv[served]))
            served = instance;
    double before_mv = served >= 0 ? net.solved.instance_mv[served] : 0.0;

    std::vector<const Edit*> pointers;
    for (const std::vector<Edit>& group : batch.groups)
        for (const Edit& row : group)
            pointers.push_back(&row);
    bool solved = false;
    SolvedNet trial;
    try {
        trial = solve_with_rows(data_, net.solved, pointers);
        solved = true;
    } catch (const ConnectivityError&) {
    } catch (const SolveError&) {
    }
    double after_mv = before_mv;
    if (solved) {
        after_mv = 0.0;
        for (int instance : region)
            if (!std::isnan(trial.instance_mv[instance]))
                after_mv = std::max(after_mv, trial.instance_mv[instance]);
    }
    bool accepted = solved && served >= 0 && acceptable(net, net.solved, trial, before_mv - after_mv, after_mv) &&
                    !adds_off_centre_node(net.solved.model, trial.model);
    std::printf("net %s %s: %.4f to %.4f mV against %.4f, %zu groups %s, %.0f s\n", net.name.c_str(), label.c_str(),
                before_mv, solved ? after_mv : before_mv, net.target_mv, batch.groups.size(),
                accepted ? "kept" : "not kept", seconds());
    std::fflush(stdout);
    if (!accepted) {
        rules_.rollback(mark);
        return false;
    }

    // the confirmed cut is shared by strap length
    double gain = before_mv - after_mv;
    std::int64_t total = 0;
    for (std::int64_t length : batch.lengths)
        total += length;
    for (std::size_t g = 0; g < batch.groups.size(); ++g) {
        double share = total > 0 ? gain * static_cast<double>(batch.lengths[g]) / static_cast<double>(total)
                                 : gain / static_cast<double>(batch.groups.size());
        int group = next_group_++;
        for (Edit& row : batch.groups[g]) {
            row.id = next_id_++;
            row.group = group;
            row.hot_spot = data_.loads.instances[served].name;
            row.gain_mv = share;
            changes_.edits.push_back(row);
        }
        log_.push_back(edit_log_line(data_, batch.groups[g], share, served));
    }
    net.solved = std::move(trial);
    return true;
}

// every kept row is solved once more on the start's model, as a build of the edited export gives it
void GreedyPlanner::solve_final() {
    for (NetState& net : nets_) {
        std::vector<const Edit*> rows;
        for (const Edit& row : changes_.edits)
            if (row.net == net.name)
                rows.push_back(&row);
        if (rows.empty())
            continue;
        SolvedNet final_solve = solve_with_rows(data_, start_.at(net.name), rows);
        std::printf("net %s: final solve of %zu rows, worst %s mV, %s mV before it\n", net.name.c_str(), rows.size(),
                    format_real(final_solve.worst_mv).c_str(), format_real(net.solved.worst_mv).c_str());
        net.solved = std::move(final_solve);
    }
}

void GreedyPlanner::generate() {
    std::vector<std::vector<Candidate>> found(nets_.size());
    bool record = reasons_.empty();
    std::int64_t longest = 12 * static_cast<std::int64_t>(data_.dbu);

    for (int layer : layers_) {
        std::vector<std::int64_t> lines = finder_.positions(layer);
        std::vector<std::int64_t> widths = rules_.strap_widths(layer);
        bool horizontal = rules_.layer(layer).metal->horizontal;
        if (widths.empty())
            continue;
        std::vector<std::vector<std::vector<Candidate>>> per_line(lines.size(),
                                                                 std::vector<std::vector<Candidate>>(nets_.size()));
        std::vector<std::vector<BlockedSpan>> blocked(lines.size());
#pragma omp parallel for schedule(dynamic, 8) num_threads(std::max(1, options_.threads))
        for (std::size_t i = 0; i < lines.size(); ++i) {
            for (std::size_t w = 0; w < widths.size(); ++w) {
                FreeTrack track = finder_.free_track(layer, lines[i], widths[w], w == 0 && record ? &blocked[i] : nullptr);
                for (const Span& span : track.free)
                    for (std::size_t n = 0; n < nets_.size(); ++n)
                        for (Candidate& candidate :
                             finder_.candidates(layer, lines[i], widths[w], span, nets_[n].id, longest)) {
                            if (banned_.strap(rules_.layer(layer).name, candidate.strap))
                                continue;
                            std::vector<Connection> kept;
                            for (Connection& connection : candidate.connections) {
                                bool hit = false;
                                for (const SupplyVia& via : connection.vias)
                                    hit = hit || banned_.via(via);
                                if (!hit)
                                    kept.push_back(std::move(connection));
                            }
                            if (kept.size() < 2)
                                continue;
                            candidate.connections = std::move(kept);
                            per_line[i][n].push_back(std::move(candidate));
                        }
            }
        }
        for (std::size_t i = 0; i < lines.size(); ++i) {
            for (std::size_t n = 0; n < nets_.size(); ++n)
                for (Candidate& candidate : per_line[i][n])
                    found[n].push_back(std::move(candidate));
            if (record)
                reasons_.add(horizontal, lines[i], std::move(blocked[i]));
        }
    }
    if (record)
        reasons_.seal();

    for (std::size_t n = 0; n < nets_.size(); ++n) {
        NetState& net = nets_[n];
        Pool pool;
        pool.candidates = std::move(found[n]);
        Locator locator(net.solved.model, data_.grid.die);
        pool.located.resize(pool.candidates.size());
        pool.track_length_um.resize(pool.candidates.size());
        pool.alive.assign(pool.candidates.size(), 1);
        pool.validated.assign(pool.candidates.size(), rules_.committed());
        for (std::size_t c = 0; c < pool.candidates.size(); ++c) {
            const Candidate& candidate = pool.candidates[c];
            for (const Connection& connection : candidate.connections)
                pool.located[c].push_back(locator.find(connection.level, connection.x, connection.y));
            const RoutingLayer* metal = rules_.layer(candidate.layer).metal;
            bool horizontal = metal->horizontal;
            double length = static_cast<double>(along(candidate.strap, horizontal).length()) / data_.dbu;
            double tracks = std::ceil(static_cast<double>(candidate.width + metal->spacing) /
                                      static_cast<double>(std::max<std::int64_t>(metal->pitch, 1)));
            pool.track_length_um[c] = length * std::max(1.0, tracks);
        }
        net.pool = std::move(pool);
        net.failures.clear();
    }
    kept_since_generation_ = 0;
}

std::vector<double> GreedyPlanner::adjoint(const NetState& net, int instance, const Hierarchy& hierarchy) const {
    const SolvedNet& solved = net.solved;
    std::vector<double> unit(solved.matrix.size, 0.0);
    for (const LoadTap& tap : solved.model.taps[instance]) {
        int node = solved.index[tap.node];
        if (node >= 0)
            unit[node] += tap.share;
    }
    std::vector<double> result(solved.model.nodes.size(), 0.0);
    if (std::all_of(unit.begin(), unit.end(), [](double value) { return value == 0.0; }))
        return result;
    SolveResult solution = solve_pcg(solved.matrix, hierarchy, unit, nullptr, 1e-8, 500);
    for (std::size_t node = 0; node < result.size(); ++node)
        if (solved.index[node] >= 0)
            result[node] = solution.x[solved.index[node]];
    return result;
}

bool GreedyPlanner::revalidate(NetState& net, int index) {
    Pool& pool = net.pool;
    if (!pool.alive[index])
        return false;
    if (pool.validated[index] == rules_.committed())
        return true;
    Candidate& candidate = pool.candidates[index];
    if (rules_.check_strap(candidate.layer, candidate.strap, candidate.net)) {
        pool.alive[index] = 0;
        return false;
    }
    std::vector<Connection> kept;
    std::vector<Located> located;
    for (std::size_t i = 0; i < candidate.connections.size(); ++i) {
        Connection& connection = candidate.connections[i];
        bool present = true;
        for (const SupplyVia& via : connection.vias)
            present = present && rules_.via_exists(via, candidate.net);
        connection.present = present;
        if (!present && rules_.check_vias(connection.vias, {{candidate.layer, candidate.strap}}, candidate.net))
            continue;
        kept.push_back(connection);
        located.push_back(pool.located[index][i]);
    }

    // a strap whose every via stands already, between the ends of two kept straps, would be a group without a
    // via, which the edit check refuses on replay
    bool adds_via =
        std::any_of(kept.begin(), kept.end(), [](const Connection& connection) { return !connection.present; });
    if (kept.size() < 2 || !adds_via) {
        pool.alive[index] = 0;
        return false;
    }
    candidate.connections = std::move(kept);
    pool.located[index] = std::move(located);
    pool.validated[index] = rules_.committed();
    return true;
}

bool GreedyPlanner::acceptable(const NetState& net, const SolvedNet& before, const SolvedNet& after, double gain,
                               double served_mv, int* breaker) const {
    if (breaker)
        *breaker = -1;
    if (!(gain > tolerance_mv))
        return false;

    // A strap from the hot spot to a cooler part of the net feeds the hot spot through that part and raises
    // it. An instance above the target may rise by a small share of the gain, or up to the served hot spot's
    // new level; one already given up on may rise by less, and never past the net's worst, since nothing
    // serves it again. That limit has no tolerance, or the rises of many batches would add up.
    double ceiling = served_mv + tolerance_mv;
    bool kept = true;
    double worst_excess = 0.0;
    for (std::size_t i = 0; i < after.instance_mv.size(); ++i) {
        double now = after.instance_mv[i], was = before.instance_mv[i];
        if (std::isnan(now))
            continue;
        bool settled = !net.exhausted[i].empty();
        if (settled && now > was && now > before.worst_mv)
            kept = false;
        if (now > net.target_mv + tolerance_mv && now > was + tolerance_mv) {
            double allowance = (settled ? settled_rise_share : rise_share) * gain;
            if (now > was + allowance && (settled || now > ceiling)) {
                kept = false;

                // the given-up instance furthest past its share
                if (settled && breaker && now - was - allowance > worst_excess) {
                    worst_excess = now - was - allowance;
                    *breaker = static_cast<int>(i);
                }
            }
        }
        if (!kept && !breaker)
            return false;
    }
    return kept;
}

std::vector<int> GreedyPlanner::try_batch(NetState& net, const std::vector<int>& batch, int hot_spot,
                                          const std::vector<double>& estimates, std::vector<double>& gains,
                                          std::vector<int>& breakers) {
    std::vector<std::vector<Edit>> rows;
    std::vector<const Edit*> pointers;
    for (int index : batch)
        rows.push_back(candidate_rows(net.pool.candidates[index], rules_));
    for (const std::vector<Edit>& group : rows)
        for (const Edit& row : group)
            pointers.push_back(&row);

    bool solved = false;
    SolvedNet trial;
    try {
        trial = solve_with_rows(data_, net.solved, pointers);
        solved = true;
    } catch (const ConnectivityError&) {
    } catch (const SolveError&) {
    }
    int breaker = -1;
    bool accepted = solved &&
                    acceptable(net, net.solved, trial, net.solved.instance_mv[hot_spot] - trial.instance_mv[hot_spot],
                               trial.instance_mv[hot_spot], &breaker) &&
                    !adds_off_centre_node(net.solved.model, trial.model);
    if (!accepted && breaker >= 0)
        breakers.push_back(breaker);
    if (accepted) {
        double confirmed = net.solved.instance_mv[hot_spot] - trial.instance_mv[hot_spot];
        double total = 0.0;
        for (int index : batch)
            total += std::max(estimates[index], 0.0);
        for (int index : batch)
            gains[index] = total > 0.0 ? confirmed * std::max(estimates[index], 0.0) / total
                                       : confirmed / static_cast<double>(batch.size());
        net.solved = std::move(trial);
        return batch;
    }
    if (batch.size() == 1)
        return {};
    std::size_t half = batch.size() / 2;
    std::vector<int> first(batch.begin(), batch.begin() + static_cast<std::ptrdiff_t>(half));
    std::vector<int> second(batch.begin() + static_cast<std::ptrdiff_t>(half), batch.end());
    std::vector<int> kept = try_batch(net, first, hot_spot, estimates, gains, breakers);
    std::vector<int> more = try_batch(net, second, hot_spot, estimates, gains, breakers);
    kept.insert(kept.end(), more.begin(), more.end());
    return kept;
}

void GreedyPlanner::keep(NetState& net, int index, double gain_mv, int hot_spot) {
    const Candidate& candidate = net.pool.candidates[index];
    std::vector<Edit> rows = candidate_rows(candidate, rules_);
    rules_.commit(rows);
    int group = next_group_++;
    const std::string& instance = data_.loads.instances[hot_spot].name;
    for (Edit& row : rows) {
        row.id = next_id_++;
        row.group = group;
        row.hot_spot = instance;
        row.gain_mv = gain_mv;
        changes_.edits.push_back(row);
    }
    log_.push_back(edit_log_line(data_, rows, gain_mv, hot_spot));
    net.pool.alive[index] = 0;
    ++kept_since_generation_;
}

std::vector<int> GreedyPlanner::given_up_representatives(const NetState& net) const {
    const std::vector<double>& drop = net.solved.instance_mv;
    std::vector<int> given_up;
    for (std::size_t i = 0; i < drop.size(); ++i)
        if (!net.exhausted[i].empty() && !std::isnan(drop[i]) && drop[i] > net.target_mv + tolerance_mv)
            given_up.push_back(static_cast<int>(i));
    std::vector<int> result = region_worst(given_up, drop, [](int) { return true; });
    if (result.size() > guarded_regions)
        result.resize(guarded_regions);

    // the worst of a region can lie where a candidate lowers the drop while another instance of it rises, so
    // each instance that has broken its share is screened on its own as well
    for (int instance : net.watched)
        if (drop[instance] > net.target_mv + tolerance_mv &&
            std::find(result.begin(), result.end(), instance) == result.end())
            result.push_back(instance);
    return result;
}

std::vector<int> GreedyPlanner::representatives(const NetState& net) const {
    const std::vector<double>& drop = net.solved.instance_mv;
    std::vector<int> hot;
    for (std::size_t i = 0; i < drop.size(); ++i)
        if (!std::isnan(drop[i]) && drop[i] > net.target_mv + tolerance_mv)
            hot.push_back(static_cast<int>(i));
    return region_worst(hot, drop, [&](int instance) { return net.exhausted[instance].empty(); });
}

std::vector<int> GreedyPlanner::region_worst(const std::vector<int>& hot, const std::vector<double>& drop,
                                             const std::function<bool(int)>& eligible) const {
    std::int64_t cell = 2 * static_cast<std::int64_t>(data_.dbu);
    std::unordered_map<std::uint64_t, int> cells;
    auto cell_key = [](std::int64_t column, std::int64_t row) {
        return (static_cast<std::uint64_t>(column + (1 << 30)) << 32) | static_cast<std::uint64_t>(row + (1 << 30));
    };
    std::vector<int> parent(hot.size());
    std::iota(parent.begin(), parent.end(), 0);
    auto root = [&](int node) {
        while (parent[node] != node)
            node = parent[node] = parent[parent[node]];
        return node;
    };
    for (std::size_t h = 0; h < hot.size(); ++h) {
        const Box& box = data_.loads.instances[hot[h]].box;
        std::int64_t column = center_x(box) / cell, row = center_y(box) / cell;
        for (std::int64_t dc = -1; dc <= 1; ++dc)
            for (std::int64_t dr = -1; dr <= 1; ++dr) {
                auto found = cells.find(cell_key(column + dc, row + dr));
                if (found != cells.end())
                    parent[root(static_cast<int>(h))] = root(found->second);
            }
        cells.emplace(cell_key(column, row), static_cast<int>(h));
    }
    std::map<int, int> best;
    for (std::size_t h = 0; h < hot.size(); ++h) {
        int instance = hot[h];
        if (!eligible(instance))
            continue;
        int region = root(static_cast<int>(h));
        auto found = best.find(region);
        if (found == best.end() || drop[instance] > drop[found->second])
            best[region] = instance;
    }
    std::vector<int> result;
    for (const auto& [region, instance] : best)
        result.push_back(instance);
    std::sort(result.begin(), result.end(), [&](int a, int b) { return drop[a] > drop[b]; });
    return result;
}

bool GreedyPlanner::serve(NetState& net, int hot_spot, bool weak) {
    if (weak && (!net.held_back.count(hot_spot) || net.weak_served.count(hot_spot)))
        return false;
    Pool& pool = net.pool;
    Hierarchy hierarchy = Hierarchy::build(net.solved.matrix, HierarchyOptions());
    std::vector<double> lambda = adjoint(net, hot_spot, hierarchy);
    const std::vector<double>& drop = net.solved.node_drop;

    // The keep rule lets a given-up instance rise by little or nothing, so a candidate whose first-order rise
    // there already breaks it is not tried. Otherwise its failures use up the hot spot's tries and the hot
    // spot is given up as well.
    std::vector<int> guarded = given_up_representatives(net);
    std::vector<std::vector<double>> guard_lambda;
    std::vector<double> headroom_mv;
    for (int instance : guarded) {
        guard_lambda.push_back(adjoint(net, instance, hierarchy));
        headroom_mv.push_back(net.solved.worst_mv - net.solved.instance_mv[instance]);
    }

    std::vector<double> estimates(pool.candidates.size(), 0.0);
    std::vector<double> scores(pool.candidates.size(), 0.0);
    std::vector<char> screened(pool.candidates.size(), 0);
    std::set<StrapKey>& tried = net.tried[hot_spot];
#pragma omp parallel for schedule(dynamic, 256) num_threads(std::max(1, options_.threads))
    for (std::size_t c = 0; c < pool.candidates.size(); ++c) {
        if (!pool.alive[c])
            continue;
        const Candidate& candidate = pool.candidates[c];
        const RoutingLayer* metal = rules_.layer(candidate.layer).metal;
        double unit = static_cast<double>(candidate.width) / std::max(metal->ohm_per_square, 1e-12);
        estimates[c] = estimate_gain(candidate, pool.located[c], drop, lambda, unit);
        scores[c] = estimates[c] / std::max(pool.track_length_um[c], 1e-6);
        if (estimates[c] <= 0.0)
            continue;
        for (std::size_t k = 0; k < guarded.size() && !screened[c]; ++k) {
            double rise_mv = -1000.0 * estimate_gain(candidate, pool.located[c], drop, guard_lambda[k], unit);
            double allowance_mv = std::min(settled_rise_share * 1000.0 * estimates[c], headroom_mv[k]);
            screened[c] = rise_mv > allowance_mv;
        }
    }
    std::vector<int> order;
    for (std::size_t c = 0; c < pool.candidates.size(); ++c)
        if (pool.alive[c] && estimates[c] > 0.0 && !screened[c] && !tried.count(strap_key(pool.candidates[c])))
            order.push_back(static_cast<int>(c));
    std::sort(order.begin(), order.end(), [&](int a, int b) { return scores[a] != scores[b] ? scores[a] > scores[b] : a < b; });

    double needed = net.solved.instance_mv[hot_spot] - net.target_mv;
    double cut_off_mv = 1e-3 * needed;
    int size = weak ? std::min(net.batch, weak_batch) : net.batch;
    std::vector<int> batch;
    std::vector<std::vector<std::pair<int, Box>>> prints;
    double sum_mv = 0.0;
    for (int index : order) {
        if (static_cast<int>(batch.size()) >= size)
            break;
        if (!batch.empty() && sum_mv >= 1.5 * needed)
            break;
        if ((1000.0 * estimates[index] < cut_off_mv) != weak)
            continue;
        if (!revalidate(net, index))
            continue;
        std::vector<std::pair<int, Box>> print = footprint(pool.candidates[index], rules_);
        bool clash = false;
        for (const auto& other : prints)
            clash = clash || near_any(print, other, rules_);
        if (clash)
            continue;
        batch.push_back(index);
        prints.push_back(std::move(print));
        sum_mv += 1000.0 * estimates[index];
    }
    net.held_back.erase(hot_spot);
    if (batch.empty()) {
        for (std::size_t c = 0; c < pool.candidates.size(); ++c)
            if (pool.alive[c] && screened[c] && 1000.0 * estimates[c] >= cut_off_mv) {
                net.held_back.insert(hot_spot);
                break;
            }
        return false;
    }
    if (weak)
        net.weak_served.insert(hot_spot);

    double before_mv = net.solved.instance_mv[hot_spot];
    std::vector<double> gains(pool.candidates.size(), 0.0);
    std::vector<int> breakers;
    std::vector<int> kept = try_batch(net, batch, hot_spot, estimates, gains, breakers);
    for (int index : batch)
        tried.insert(strap_key(pool.candidates[index]));
    for (int index : kept)
        keep(net, index, gains[index], hot_spot);
    for (int instance : breakers) {
        bool known = std::find(guarded.begin(), guarded.end(), instance) != guarded.end() ||
                     std::find(net.watched.begin(), net.watched.end(), instance) != net.watched.end();
        if (known)
            continue;
        if (net.watched.size() >= learned_guards)
            net.watched.erase(net.watched.begin());
        net.watched.push_back(instance);
    }

    if (kept.size() == batch.size())
        net.batch = std::min(net.batch * 2, 32);
    else
        net.batch = std::max(net.batch / 2, 2);
    std::printf("net %s hot spot %s: %.4f to %.4f mV against %.4f, %zu of %zu groups kept%s, %.0f s\n",
                net.name.c_str(), data_.loads.instances[hot_spot].name.c_str(), before_mv,
                net.solved.instance_mv[hot_spot], net.target_mv, kept.size(), batch.size(),
                weak ? " below the cut-off" : "", seconds());
    std::fflush(stdout);
    if (kept.empty())
        ++net.failures[hot_spot];
    return true;
}

PlanResult GreedyPlanner::run() {
    started_ = Clock::now();
    for (const std::string& name : options_.layers) {
        int layer = rules_.layer_id(name);
        if (layer < 0 || !rules_.layer(layer).routing)
            throw InputError("planning layer " + name + " is not a routing layer of the export");
        layers_.push_back(layer);
    }
    for (const auto& [name, solved] : start_) {
        NetState net;
        net.name = name;
        net.id = rules_.net_id(name);
        if (net.id < 0)
            throw InputError("supply net " + name + " is not in the export's grid");
        net.solved = solved;
        net.target_mv = target_level(name, solved, options_);
        net.exhausted.assign(solved.instance_mv.size(), std::string());
        changes_.target_mv[name] = net.target_mv;
        nets_.push_back(std::move(net));
    }
    apply_initial();
    bulk();
    generate();

    while (seconds() < options_.time_limit_s) {
        NetState* chosen = nullptr;
        int hot_spot = -1;
        double worst_excess = 0.0;
        for (NetState& net : nets_) {
            std::vector<int> spots = representatives(net);
            if (spots.empty())
                continue;
            double excess = (net.solved.instance_mv[spots.front()] - net.target_mv) / std::max(net.target_mv, 1e-9);
            if (!chosen || excess > worst_excess) {
                chosen = &net;
                hot_spot = spots.front();
                worst_excess = excess;
            }
        }
        if (!chosen)
            break;
        NetState& net = *chosen;

        bool served = net.failures[hot_spot] < failure_limit && serve(net, hot_spot, false);
        if (served)
            continue;
        if (kept_since_generation_ > 0) {
            generate();
            continue;
        }

        // A hot spot whose candidates above the estimate cut-off were all held back by the screen is stopped by
        // the given-up instances, not by its tracks, so it gets one batch of the weaker candidates first.
        if (serve(net, hot_spot, true))
            continue;

        // nothing left for this hot spot, so every instance around it stays as it is
        std::string reason = reasons_.reason(center_x(data_.loads.instances[hot_spot].box),
                                             center_y(data_.loads.instances[hot_spot].box),
                                             static_cast<std::int64_t>(2.7 * data_.dbu));
        const Box& spot = data_.loads.instances[hot_spot].box;
        std::int64_t reach = 2 * static_cast<std::int64_t>(data_.dbu);
        for (std::size_t i = 0; i < net.exhausted.size(); ++i) {
            double drop = net.solved.instance_mv[i];
            if (std::isnan(drop) || drop <= net.target_mv + tolerance_mv || !net.exhausted[i].empty())
                continue;
            const Box& box = data_.loads.instances[i].box;
            if (static_cast<std::int64_t>(distance(spot, box)) <= reach)
                net.exhausted[i] = reason;
        }
        net.exhausted[hot_spot] = reason;
    }

    solve_final();
    PlanResult result;
    for (NetState& net : nets_) {
        const SolvedNet& start = start_.at(net.name);
        auto reason = [&](int instance) {
            if (!net.exhausted[instance].empty())
                return net.exhausted[instance];
            const Box& box = data_.loads.instances[instance].box;
            return reasons_.reason(center_x(box), center_y(box), static_cast<std::int64_t>(2.7 * data_.dbu));
        };
        std::vector<UnfixedHotSpot> left = unfixed_hot_spots(data_, net.name, start, net.solved, net.target_mv, reason);
        result.unfixed.insert(result.unfixed.end(), left.begin(), left.end());
        result.after.emplace(net.name, std::move(net.solved));
    }
    changes_.dbu = data_.dbu;
    changes_.version = options_.version;
    changes_.block = data_.grid.block;
    changes_.tech_digest = data_.tech_digest;
    changes_.start_digest = data_.start_digest;
    result.changes = std::move(changes_);
    result.edit_log = std::move(log_);
    return result;
}

}  // namespace

std::set<std::string> critical_nets(const Export& data, const PlanOptions& options) {
    double setup_wns = corner_wns(data.timing.setup_wns, "slow");
    double hold_wns = corner_wns(data.timing.hold_wns, "fast");
    std::set<std::string> critical;
    for (const SignalNet& net : data.timing.nets) {
        bool setup = std::isfinite(net.setup_slack) && std::isfinite(setup_wns) &&
                     net.setup_slack <= setup_wns + options.setup_margin_ns;
        bool hold = std::isfinite(net.hold_slack) && std::isfinite(hold_wns) &&
                    net.hold_slack <= hold_wns + options.hold_margin_ns;
        if (net.clock || setup || hold || options.critical.count(net.name))
            critical.insert(net.name);
    }
    for (const std::string& name : options.critical)
        if (!std::any_of(data.timing.nets.begin(), data.timing.nets.end(),
                         [&](const SignalNet& net) { return net.name == name; }))
            throw InputError("critical net " + name + " is not a signal net of the export");
    return critical;
}

DeckRules plan_deck_rules(const Export& data, const PlanOptions& options) {
    if (options.rules_file.empty())
        return DeckRules();
    return read_deck_rules(options.rules_file, data.dbu);
}

double target_level(const std::string& net, const SolvedNet& start, const PlanOptions& options) {
    double target = 0.8 * start.worst_mv;
    auto found = options.baseline_mv.find(net);
    if (found != options.baseline_mv.end())
        target = std::min(target, found->second);
    return std::max(0.0, target - options.planning_margin_mv);
}

std::map<int, std::vector<Edit>> groups_of(const ChangeList& list) {
    std::map<int, std::vector<Edit>> groups;
    for (const Edit& row : list.edits)
        groups[row.group].push_back(row);
    return groups;
}

SolvedNet solve_with_rows(const Export& data, const SolvedNet& current, const std::vector<const Edit*>& rows) {
    NetModel model = current.model;
    std::size_t known = model.nodes.size();
    for (const Edit* row : rows)
        if (row->strap)
            model.add_strap(data.tech, row->layer, row->box);
    for (const Edit* row : rows)
        if (!row->strap) {
            SupplyVia via = row->via;
            via.net = row->net;
            via.cut_layer = row->layer;
            model.add_via(data.tech, via);
        }

    // new nodes start from a neighbour's drop
    std::vector<double> warm = current.node_drop;
    warm.resize(model.nodes.size(), std::numeric_limits<double>::quiet_NaN());
    for (int pass = 0; pass < 16; ++pass) {
        bool changed = false;
        for (const Resistor& resistor : model.resistors) {
            double a = warm[resistor.first], b = warm[resistor.second];
            if (std::isnan(a) && !std::isnan(b)) {
                warm[resistor.first] = b;
                changed = true;
            } else if (std::isnan(b) && !std::isnan(a)) {
                warm[resistor.second] = a;
                changed = true;
            }
        }
        if (!changed)
            break;
    }
    for (std::size_t node = known; node < warm.size(); ++node)
        if (std::isnan(warm[node]))
            warm[node] = 0.0;
    return solve_net(data, std::move(model), &warm);
}

std::vector<UnfixedHotSpot> unfixed_hot_spots(const Export& data, const std::string& net, const SolvedNet& start,
                                              const SolvedNet& after, double target_mv,
                                              const std::function<std::string(int)>& reason) {
    std::vector<UnfixedHotSpot> result;
    for (std::size_t i = 0; i < after.instance_mv.size(); ++i) {
        double drop = after.instance_mv[i];
        if (std::isnan(drop) || drop <= target_mv + tolerance_mv)
            continue;
        const Instance& instance = data.loads.instances[i];
        UnfixedHotSpot spot;
        spot.instance = instance.name;
        spot.net = net;
        spot.x = center_x(instance.box);
        spot.y = center_y(instance.box);
        spot.before_mv = i < start.instance_mv.size() ? start.instance_mv[i] : drop;
        spot.after_mv = drop;
        spot.reason = reason(static_cast<int>(i));
        result.push_back(spot);
    }
    return result;
}

bool adds_off_centre_node(const NetModel& before, const NetModel& after) {
    std::vector<std::pair<int, std::int64_t>> old_nodes = before.off_centre_nodes();
    std::vector<std::pair<int, std::int64_t>> new_nodes = after.off_centre_nodes();
    return !std::includes(old_nodes.begin(), old_nodes.end(), new_nodes.begin(), new_nodes.end());
}

std::string edit_log_line(const Export& data, const std::vector<Edit>& rows, double gain_mv, int hot_spot) {
    if (rows.empty())
        return std::string();
    const Edit* strap = nullptr;
    Box extent;
    bool first = true;
    int vias = 0;
    for (const Edit& row : rows) {
        Box box = row.strap ? row.box : row.via.above;
        extent = first ? box : bounding(extent, box);
        first = false;
        if (row.strap && !strap)
            strap = &row;
        vias += row.strap ? 0 : 1;
    }
    const Box& place = strap ? strap->box : extent;
    double to_hot_spot = -1.0;
    std::string hot_name = "-";
    if (hot_spot >= 0 && hot_spot < static_cast<int>(data.loads.instances.size())) {
        const Box& box = data.loads.instances[hot_spot].box;
        to_hot_spot = distance_to_point(place, center_x(box), center_y(box)) / data.dbu;
        hot_name = data.loads.instances[hot_spot].name;
    }
    double to_pin = -1.0;
    for (const PinBox& pin : data.grid.pins)
        if (pin.net == rows.front().net) {
            double gap = distance(place, pin.box) / data.dbu;
            if (to_pin < 0.0 || gap < to_pin)
                to_pin = gap;
        }
    double width = 0.0, length = 0.0;
    std::string layer = strap ? strap->layer : rows.front().layer;
    if (strap) {
        const RoutingLayer* metal = data.tech.routing_layer(strap->layer);
        bool horizontal = metal ? metal->horizontal : strap->box.width() >= strap->box.height();
        width = static_cast<double>(across(strap->box, horizontal).length()) / data.dbu;
        length = static_cast<double>(along(strap->box, horizontal).length()) / data.dbu;
    }
    return "group\t" + std::to_string(rows.front().group) + "\t" + rows.front().net + "\t" + layer + "\t" +
           fixed(width, 3) + "\t" + fixed(length, 3) + "\t" + std::to_string(vias) + "\t" + fixed(gain_mv, 6) + "\t" +
           hot_name + "\t" + fixed(to_hot_spot, 3) + "\t" + fixed(to_pin, 3);
}

PlanResult plan_edits(const Export& data, const std::map<std::string, SolvedNet>& start, const PlanOptions& options) {
    if (options.policy == "baseline")
        return plan_baseline(data, start, options);
    if (options.policy != "greedy")
        throw InputError("unknown planning policy " + options.policy);
    GreedyPlanner planner(data, start, options);
    return planner.run();
}

}  // namespace doily
