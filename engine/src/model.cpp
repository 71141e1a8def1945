#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>
#include <numeric>
#include <string>
#include <tuple>
#include <unordered_map>
#include <vector>

#include "model.h"

namespace doily {

namespace {

std::int64_t floor_div(std::int64_t value, std::int64_t step) {
    std::int64_t quotient = value / step;
    return (value % step != 0 && (value < 0) != (step < 0)) ? quotient - 1 : quotient;
}

std::uint64_t bin_key(int level, std::int64_t column, std::int64_t row) {
    const std::uint64_t mask = (std::uint64_t(1) << 28) - 1;
    return (std::uint64_t(level) << 56) | ((std::uint64_t(column + (1 << 27)) & mask) << 28) |
           (std::uint64_t(row + (1 << 27)) & mask);
}

bool contains(const Box& box, std::int64_t x, std::int64_t y) {
    return box.x1 <= x && x <= box.x2 && box.y1 <= y && y <= box.y2;
}

bool contains(const Box& outer, const Box& inner) {
    return outer.x1 <= inner.x1 && inner.x2 <= outer.x2 && outer.y1 <= inner.y1 && inner.y2 <= outer.y2;
}

// closed intersection with some length, so two boxes that meet only at a corner do not join
bool joins(const Box& first, const Box& second, Box& overlap) {
    overlap = {std::max(first.x1, second.x1), std::max(first.y1, second.y1), std::min(first.x2, second.x2),
               std::min(first.y2, second.y2)};
    if (overlap.x1 > overlap.x2 || overlap.y1 > overlap.y2)
        return false;
    return overlap.x1 < overlap.x2 || overlap.y1 < overlap.y2;
}

// resistance of the flow's analysis between an instance's own node and each of its pin shapes
constexpr double instance_link_ohms = 0.001;

bool empty(const Box& box) {
    return box.x1 >= box.x2 || box.y1 >= box.y2;
}

std::string microns(std::int64_t value, int dbu) {
    char text[32];
    std::snprintf(text, sizeof text, "%.4f", static_cast<double>(value) / dbu);
    return text;
}

std::string box_text(const Box& box, int dbu) {
    return "(" + microns(box.x1, dbu) + ", " + microns(box.y1, dbu) + ") to (" + microns(box.x2, dbu) + ", " +
           microns(box.y2, dbu) + ") um";
}

// centre of one cut in a row of count cuts around origin
std::int64_t cut_centre(std::int64_t origin, int index, int count, std::int64_t pitch) {
    return origin + floor_div((2 * static_cast<std::int64_t>(index) - (count - 1)) * pitch, 2);
}

bool sorted_contains(const std::vector<std::int64_t>& list, std::int64_t value) {
    return std::binary_search(list.begin(), list.end(), value);
}

void sorted_insert(std::vector<std::int64_t>& list, std::int64_t value) {
    auto found = std::lower_bound(list.begin(), list.end(), value);
    if (found == list.end() || *found != value)
        list.insert(found, value);
}

std::vector<std::int64_t> unique_sorted(std::vector<std::int64_t> values) {
    std::sort(values.begin(), values.end());
    values.erase(std::unique(values.begin(), values.end()), values.end());
    return values;
}

}  // namespace

CutArray cut_array(const SupplyVia& via, std::int64_t below_pitch, std::int64_t above_pitch) {
    const int rows = std::max(1, via.rows), columns = std::max(1, via.columns);
    CutArray array;
    for (int column = 0; column < columns; ++column)
        array.x.push_back(cut_centre(via.x, column, columns, via.x_pitch));
    for (int row = 0; row < rows; ++row)
        array.y.push_back(cut_centre(via.y, row, rows, via.y_pitch));

    Box bounds{array.x.front() - via.cut_width / 2, array.y.front() - via.cut_height / 2,
               array.x.back() + via.cut_width - via.cut_width / 2, array.y.back() + via.cut_height - via.cut_height / 2};
    for (const Box& landing : {via.below, via.above})
        if (!empty(landing))
            bounds = {std::min(bounds.x1, landing.x1), std::min(bounds.y1, landing.y1), std::max(bounds.x2, landing.x2),
                      std::max(bounds.y2, landing.y2)};
    array.split = std::max(bounds.width(), bounds.height()) >= std::min(below_pitch, above_pitch);
    return array;
}

class ModelBuilder {
public:
    static NetModel build(const Export& data, const std::string& net, const ModelOptions& options);
};

std::size_t NetModel::PointHash::operator()(const PointKey& key) const {
    std::uint64_t hash = std::uint64_t(key.x) * 0x9e3779b97f4a7c15ULL;
    hash ^= std::uint64_t(key.y) + 0x7f4a7c159e3779b9ULL + (hash << 6) + (hash >> 2);
    hash ^= std::uint64_t(key.level) * 0xc2b2ae3d27d4eb4fULL;
    return static_cast<std::size_t>(hash ^ (hash >> 31));
}

std::int64_t NetModel::node_pitch(int level) const {
    if (level <= 0 || level >= static_cast<int>(node_pitch_.size()))
        return 1;
    return node_pitch_[level];
}

double NetModel::sheet_resistance(int level) const {
    if (level <= 0 || level >= static_cast<int>(ohm_per_square_.size()) || ohm_per_square_[level] <= 0.0)
        throw InputError("routing level " + std::to_string(level) + " has no resistance, so net " + net +
                         " cannot use it");
    return ohm_per_square_[level];
}

bool NetModel::in_source_box(int level, std::int64_t x, std::int64_t y) const {
    if (level < 0 || level >= static_cast<int>(source_boxes_.size()))
        return false;
    for (const Box& box : source_boxes_[level])
        if (contains(box, x, y))
            return true;
    return false;
}

int NetModel::find_node(int level, std::int64_t x, std::int64_t y) const {
    auto found = node_by_point_.find({level, x, y});
    return found == node_by_point_.end() ? -1 : found->second;
}

int NetModel::make_node(int level, std::int64_t x, std::int64_t y) {
    auto [entry, added] = node_by_point_.emplace(PointKey{level, x, y}, static_cast<int>(nodes.size()));
    if (!added)
        return entry->second;

    ModelNode node;
    node.level = level;
    node.x = x;
    node.y = y;
    node.source = in_source_box(level, x, y);
    nodes.push_back(node);
    changes_.push_back(Change(ChangeKind::node));
    return entry->second;
}

int NetModel::add_resistor(int first, int second, double conductance) {
    resistors.push_back({first, second, conductance});
    changes_.push_back(Change(ChangeKind::resistor));
    return static_cast<int>(resistors.size()) - 1;
}

void NetModel::set_resistor(int index, const Resistor& value) {
    const Resistor& old = resistors[index];
    if (old.first == value.first && old.second == value.second && old.conductance == value.conductance)
        return;
    Change change{ChangeKind::resistor_value};
    change.first = index;
    change.resistor = old;
    changes_.push_back(change);
    resistors[index] = value;
}

std::int64_t NetModel::bar_position(int bar, std::int64_t x, std::int64_t y) const {
    const Bar& item = bars_[bar];
    if (item.horizontal)
        return std::clamp(x, item.box.x1, item.box.x2);
    return std::clamp(y, item.box.y1, item.box.y2);
}

void NetModel::bar_point(int bar, std::int64_t position, std::int64_t& x, std::int64_t& y) const {
    const Bar& item = bars_[bar];
    x = item.horizontal ? position : item.center;
    y = item.horizontal ? item.center : position;
}

void NetModel::index_bar(int bar, bool insert) {
    const Bar& item = bars_[bar];
    std::int64_t column_low = floor_div(item.box.x1, bin_size_), column_high = floor_div(item.box.x2, bin_size_);
    std::int64_t row_low = floor_div(item.box.y1, bin_size_), row_high = floor_div(item.box.y2, bin_size_);
    for (std::int64_t column = column_low; column <= column_high; ++column)
        for (std::int64_t row = row_low; row <= row_high; ++row) {
            std::vector<int>& bin = bins_[bin_key(item.level, column, row)];
            if (insert) {
                bin.push_back(bar);
            } else if (!bin.empty() && bin.back() == bar) {
                bin.pop_back();
            } else {
                auto found = std::find(bin.begin(), bin.end(), bar);
                if (found != bin.end())
                    bin.erase(found);
            }
        }
}

int NetModel::bar_at(int level, std::int64_t x, std::int64_t y) const {
    auto found = bins_.find(bin_key(level, floor_div(x, bin_size_), floor_div(y, bin_size_)));
    if (found == bins_.end())
        return -1;
    int best = -1;
    std::int64_t best_length = -1;
    for (int bar : found->second) {
        const Bar& item = bars_[bar];
        if (!contains(item.box, x, y))
            continue;
        std::int64_t length = item.horizontal ? item.box.width() : item.box.height();
        if (length > best_length || (length == best_length && bar < best)) {
            best = bar;
            best_length = length;
        }
    }
    return best;
}

// the bar of the previous cut of an array while it still holds the point, which spares a lookup per cut
int NetModel::bar_near(int level, std::int64_t x, std::int64_t y, int hint) const {
    if (hint >= 0 && bars_[hint].level == level && contains(bars_[hint].box, x, y))
        return hint;
    return bar_at(level, x, y);
}

std::vector<int> NetModel::bars_touching(int level, const Box& box) const {
    std::vector<int> result;
    std::int64_t column_low = floor_div(box.x1, bin_size_), column_high = floor_div(box.x2, bin_size_);
    std::int64_t row_low = floor_div(box.y1, bin_size_), row_high = floor_div(box.y2, bin_size_);
    for (std::int64_t column = column_low; column <= column_high; ++column)
        for (std::int64_t row = row_low; row <= row_high; ++row) {
            auto found = bins_.find(bin_key(level, column, row));
            if (found == bins_.end())
                continue;
            for (int bar : found->second) {
                Box overlap;
                if (joins(bars_[bar].box, box, overlap))
                    result.push_back(bar);
            }
        }
    std::sort(result.begin(), result.end());
    result.erase(std::unique(result.begin(), result.end()), result.end());
    return result;
}

void NetModel::resolve_tap(int point, bool record) {
    const TapPoint& tap = tap_points_[point];
    const Bar& bar = bars_[tap.bar];
    LoadTap first{0, 0.0}, second{0, 0.0};

    auto found = std::lower_bound(bar.positions.begin(), bar.positions.end(), tap.position);
    std::size_t k = found - bar.positions.begin();
    if (k < bar.positions.size() && bar.positions[k] == tap.position) {
        first = {bar.nodes[k], tap.share};
        second = {bar.nodes[k], 0.0};
    } else if (k == 0) {
        first = {bar.nodes.front(), tap.share};
        second = {bar.nodes.front(), 0.0};
    } else if (k == bar.positions.size()) {
        first = {bar.nodes.back(), tap.share};
        second = {bar.nodes.back(), 0.0};
    } else {
        // split in proportion to the conductance to each side, which is inverse to the distance
        double low = static_cast<double>(bar.positions[k - 1]);
        double high = static_cast<double>(bar.positions[k]);
        double weight = (high - static_cast<double>(tap.position)) / (high - low);
        first = {bar.nodes[k - 1], tap.share * weight};
        second = {bar.nodes[k], tap.share * (1.0 - weight)};
    }

    std::vector<LoadTap>& slots = taps[tap.instance];
    if (record) {
        Change change{ChangeKind::tap};
        change.first = tap.instance;
        change.second = tap.slot;
        change.tap = slots[tap.slot];
        changes_.push_back(change);
        change.second = tap.slot + 1;
        change.tap = slots[tap.slot + 1];
        changes_.push_back(change);
    }
    slots[tap.slot] = first;
    slots[tap.slot + 1] = second;
}

int NetModel::insert_on_bar(int bar, std::int64_t position) {
    const Bar& item = bars_[bar];
    position = item.horizontal ? std::clamp(position, item.box.x1, item.box.x2)
                               : std::clamp(position, item.box.y1, item.box.y2);
    auto found = std::lower_bound(item.positions.begin(), item.positions.end(), position);
    std::size_t k = found - item.positions.begin();
    std::size_t count = item.positions.size();
    if (k < count && item.positions[k] == position)
        return item.nodes[k];

    std::int64_t x, y;
    bar_point(bar, position, x, y);
    int node = make_node(item.level, x, y);

    Change change{ChangeKind::bar_node};
    change.first = bar;
    change.second = static_cast<int>(k);
    change.third = static_cast<int>(count);
    changes_.push_back(change);

    Bar& target = bars_[bar];
    target.positions.insert(target.positions.begin() + k, position);
    target.nodes.insert(target.nodes.begin() + k, node);

    double unit = static_cast<double>(target.width) / sheet_resistance(target.level);
    auto conductance = [unit](std::int64_t length) { return unit / static_cast<double>(length); };
    if (count == 0)
        return node;
    if (k == 0) {
        int resistor = add_resistor(node, target.nodes[1], conductance(target.positions[1] - position));
        target.segments.insert(target.segments.begin(), resistor);
    } else if (k == count) {
        int resistor = add_resistor(target.nodes[k - 1], node, conductance(position - target.positions[k - 1]));
        target.segments.push_back(resistor);
    } else {
        int segment = target.segments[k - 1];
        set_resistor(segment, {target.nodes[k - 1], node, conductance(position - target.positions[k - 1])});
        int resistor = add_resistor(node, target.nodes[k + 1], conductance(target.positions[k + 1] - position));
        target.segments.insert(target.segments.begin() + k, resistor);

        std::int64_t low = target.positions[k - 1], high = target.positions[k + 1];
        std::vector<int> affected;
        for (int point : target.taps)
            if (low <= tap_points_[point].position && tap_points_[point].position <= high)
                affected.push_back(point);
        for (int point : affected)
            resolve_tap(point, true);
    }
    return node;
}

// merging

void NetModel::save_merge(int bar) {
    const Bar& item = bars_[bar];
    saved_merges_.push_back({bar, item.candidates, item.owners, item.crossings, item.off_centre});
    Change change{ChangeKind::merge};
    change.first = bar;
    changes_.push_back(change);
}

// the analysis merges the nodes on either centre line of a wire before those off them
bool NetModel::centred(int bar, std::int64_t x, std::int64_t y) const {
    const Bar& item = bars_[bar];
    std::int64_t middle = item.horizontal ? item.box.x1 + item.box.width() / 2 : item.box.y1 + item.box.height() / 2;
    return (item.horizontal ? y : x) == item.center || (item.horizontal ? x : y) == middle;
}

void NetModel::add_candidate(int bar, std::int64_t position, bool crossing, bool centred) {
    Bar& item = bars_[bar];
    auto found = std::lower_bound(item.candidates.begin(), item.candidates.end(), position);
    bool added = found == item.candidates.end() || *found != position;
    if (added) {
        std::size_t k = found - item.candidates.begin();
        item.candidates.insert(found, position);
        item.owners.insert(item.owners.begin() + k, position);
    }
    if (crossing)
        sorted_insert(item.crossings, position);
    auto aside = std::lower_bound(item.off_centre.begin(), item.off_centre.end(), position);
    bool listed = aside != item.off_centre.end() && *aside == position;
    if ((centred || crossing) && listed)
        item.off_centre.erase(aside);
    else if (!centred && !crossing && added)
        item.off_centre.insert(aside, position);
}

// a node every node pitch along the wires of the net's top level, as the analysis places them; an edit on
// a higher level moves them there
std::vector<std::int64_t> NetModel::fillers(const Bar& bar) const {
    std::vector<std::int64_t> result;
    if (bar.level != filler_level_)
        return result;
    std::int64_t pitch = node_pitch(bar.level);
    std::int64_t start = bar.horizontal ? bar.box.x1 : bar.box.y1, end = bar.horizontal ? bar.box.x2 : bar.box.y2;
    for (std::int64_t position = start + pitch / 2; position <= end; position += pitch)
        result.push_back(position);
    return result;
}

// candidates of a bar from what lies on it, after its box has grown
void NetModel::refresh_candidates(int bar) {
    Bar& item = bars_[bar];
    std::vector<std::int64_t> list = fillers(item), aside;
    list.insert(list.end(), item.extras.begin(), item.extras.end());
    list.push_back(item.horizontal ? item.box.x1 + item.box.width() / 2 : item.box.y1 + item.box.height() / 2);
    list.insert(list.end(), item.crossings.begin(), item.crossings.end());
    for (int point : item.taps)
        (tap_points_[point].centred ? list : aside).push_back(tap_points_[point].at);
    for (int link : item.links)
        (links_[link].centred ? list : aside).push_back(links_[link].at);
    for (int via : item.vias)
        for (const ViaPoint& point : via_points(vias_[via]))
            if (point.bar == bar)
                (point.centred ? list : aside).push_back(point.position);
    list = unique_sorted(std::move(list));
    item.off_centre.clear();
    for (std::int64_t position : unique_sorted(std::move(aside)))
        if (!sorted_contains(list, position))
            item.off_centre.push_back(position);
    list.insert(list.end(), item.off_centre.begin(), item.off_centre.end());
    item.candidates = unique_sorted(std::move(list));
    item.owners = item.candidates;
}

// merging as the flow's analysis does it: each crossing keeps its node and takes the candidates within the
// radius, then each candidate left, in order along the bar and those off the centre lines last, keeps its
// node and takes the ones left within the radius. A pin span left with no node keeps its candidates, because
// the analysis would drop that pin silently and the flow's source check is what must report it.
std::vector<std::int64_t> NetModel::merged_owners(const Bar& bar) const {
    const std::vector<std::int64_t>& list = bar.candidates;
    const std::int64_t radius = merge_radius_[bar.level];
    std::vector<std::int64_t> kept = bar.crossings;
    std::vector<std::int64_t> owner(list.size());
    for (std::size_t pass = 0; pass <= bar.held.size(); ++pass) {
        std::vector<char> taken(list.size(), 0);
        for (std::size_t k = 0; k < list.size(); ++k)
            if (sorted_contains(kept, list[k])) {
                owner[k] = list[k];
                taken[k] = 1;
            }
        for (std::int64_t crossing : kept) {
            auto first = std::lower_bound(list.begin(), list.end(), crossing - radius);
            for (auto it = first; it != list.end() && *it <= crossing + radius; ++it) {
                std::size_t k = it - list.begin();
                if (!taken[k]) {
                    owner[k] = crossing;
                    taken[k] = 1;
                }
            }
        }
        for (bool aside : {false, true})
            for (std::size_t k = 0; k < list.size(); ++k) {
                if (taken[k] || sorted_contains(bar.off_centre, list[k]) != aside)
                    continue;
                auto first = std::lower_bound(list.begin(), list.end(), list[k] - radius);
                for (auto it = first; it != list.end() && *it <= list[k] + radius; ++it) {
                    std::size_t j = it - list.begin();
                    if (!taken[j]) {
                        owner[j] = list[k];
                        taken[j] = 1;
                    }
                }
            }

        std::vector<std::int64_t> nodes = unique_sorted(owner);
        bool changed = false;
        for (const auto& [low, high] : bar.held) {
            auto inside = std::lower_bound(nodes.begin(), nodes.end(), low);
            if (inside != nodes.end() && *inside <= high)
                continue;
            for (auto it = std::lower_bound(list.begin(), list.end(), low); it != list.end() && *it <= high; ++it)
                if (!sorted_contains(kept, *it)) {
                    sorted_insert(kept, *it);
                    changed = true;
                }
        }
        if (!changed)
            break;
    }
    return owner;
}

std::int64_t NetModel::owner_of(int bar, std::int64_t position) const {
    const Bar& item = bars_[bar];
    auto found = std::lower_bound(item.candidates.begin(), item.candidates.end(), position);
    if (found == item.candidates.end() || *found != position)
        return position;
    return item.owners[found - item.candidates.begin()];
}

// node that a point of a via or a pin is merged into; a point on no bar gets a node of its own
int NetModel::owner_node(int level, std::int64_t x, std::int64_t y, int& hint) {
    int bar = bar_near(level, x, y, hint);
    hint = bar;
    if (bar < 0)
        return make_node(level, x, y);
    return insert_on_bar(bar, owner_of(bar, bar_position(bar, x, y)));
}

// a node that no longer stands for a candidate after an edit stays in the chain as a plain point of the
// wire, holding no source, so that node numbers and warm starts stay valid
void NetModel::remerge(const std::vector<int>& bars) {
    for (int bar : bars) {
        bars_[bar].owners = merged_owners(bars_[bar]);
        std::vector<std::int64_t> kept = unique_sorted(bars_[bar].owners);
        for (std::int64_t position : kept)
            insert_on_bar(bar, position);

        const Bar& item = bars_[bar];
        for (std::size_t k = 0; k < item.positions.size(); ++k) {
            ModelNode& node = nodes[item.nodes[k]];
            bool source = sorted_contains(kept, item.positions[k]) && in_source_box(node.level, node.x, node.y);
            if (node.source != source) {
                Change change{ChangeKind::source};
                change.first = item.nodes[k];
                change.second = node.source ? 1 : 0;
                changes_.push_back(change);
                node.source = source;
            }
        }

        for (int point : std::vector<int>(item.taps)) {
            std::int64_t position = owner_of(bar, tap_points_[point].at);
            if (position == tap_points_[point].position)
                continue;
            Change change{ChangeKind::tap_position};
            change.first = point;
            change.position = tap_points_[point].position;
            changes_.push_back(change);
            tap_points_[point].position = position;
            resolve_tap(point, true);
        }

        for (int link : std::vector<int>(item.links)) {
            const Link& entry = links_[link];
            Resistor value = resistors[entry.resistor];
            value.second = insert_on_bar(entry.bar, owner_of(entry.bar, entry.at));
            set_resistor(entry.resistor, value);
        }
    }

    std::vector<int> touched;
    for (int bar : bars)
        touched.insert(touched.end(), bars_[bar].vias.begin(), bars_[bar].vias.end());
    std::sort(touched.begin(), touched.end());
    touched.erase(std::unique(touched.begin(), touched.end()), touched.end());
    for (int via : touched)
        derive_via(via);
}

// the resistors of a via from the nodes that its cuts are merged into, the cuts between one pair of nodes in
// one resistor; a via left with fewer pairs than resistors puts the spare ones in parallel with its first
void NetModel::derive_via(int via) {
    const ViaRecord& record = vias_[via];
    std::vector<Resistor> wanted;
    if (!record.split) {
        int low_bar = -1, high_bar = -1;
        int low = owner_node(record.below, record.x, record.y, low_bar);
        int high = owner_node(record.above, record.x, record.y, high_bar);
        wanted.push_back({low, high, static_cast<double>(record.rows) * record.columns * record.cut_siemens});
    } else {
        int low_bar = -1, high_bar = -1;
        for (int column = 0; column < record.columns; ++column)
            for (int row = 0; row < record.rows; ++row) {
                std::int64_t x = cut_centre(record.x, column, record.columns, record.x_pitch);
                std::int64_t y = cut_centre(record.y, row, record.rows, record.y_pitch);
                int low = owner_node(record.below, x, y, low_bar);
                int high = owner_node(record.above, x, y, high_bar);
                if (!wanted.empty() && wanted.back().first == low && wanted.back().second == high)
                    wanted.back().conductance += record.cut_siemens;
                else
                    wanted.push_back({low, high, record.cut_siemens});
            }
    }

    std::size_t slots = vias_[via].resistors.size();
    if (wanted.size() > slots) {
        Change change{ChangeKind::via_slots};
        change.first = via;
        change.second = static_cast<int>(slots);
        changes_.push_back(change);
    }
    for (std::size_t k = 0; k < wanted.size(); ++k) {
        if (k < slots) {
            set_resistor(vias_[via].resistors[k], wanted[k]);
        } else {
            int resistor = add_resistor(wanted[k].first, wanted[k].second, wanted[k].conductance);
            vias_[via].resistors.push_back(resistor);
        }
    }
    if (wanted.size() < slots) {
        Resistor share = wanted.front();
        share.conductance /= static_cast<double>(slots - wanted.size() + 1);
        set_resistor(vias_[via].resistors[0], share);
        for (std::size_t k = wanted.size(); k < slots; ++k)
            set_resistor(vias_[via].resistors[k], share);
    }
}

// edits

// an edit above the net's top level takes the fillers off the old top level, and with them every node
// that only a filler held, the nodes under the supply pins too
void NetModel::raise_filler_level(int level) {
    Change change{ChangeKind::filler_level};
    change.first = filler_level_;
    changes_.push_back(change);
    int old = filler_level_;
    filler_level_ = level;

    std::vector<int> lowered;
    for (std::size_t bar = 0; bar < bars_.size(); ++bar)
        if (bars_[bar].level == old) {
            save_merge(static_cast<int>(bar));
            refresh_candidates(static_cast<int>(bar));
            lowered.push_back(static_cast<int>(bar));
        }
    remerge(lowered);
}

void NetModel::join_bars(int first, int second) {
    Box overlap;
    if (!joins(bars_[first].box, bars_[second].box, overlap))
        return;
    std::int64_t x = overlap.x1 + (overlap.x2 - overlap.x1) / 2;
    std::int64_t y = overlap.y1 + (overlap.y2 - overlap.y1) / 2;
    std::int64_t first_position = bar_position(first, x, y), second_position = bar_position(second, x, y);
    save_merge(first);
    add_candidate(first, first_position, true, true);
    save_merge(second);
    add_candidate(second, second_position, true, true);
    remerge({first, second});

    int first_node = insert_on_bar(first, first_position);
    int second_node = insert_on_bar(second, second_position);
    if (first_node == second_node)
        return;
    const ModelNode& a = nodes[first_node];
    const ModelNode& b = nodes[second_node];
    std::int64_t dx = std::abs(a.x - b.x), dy = std::abs(a.y - b.y);
    std::int64_t across = dx >= dy ? overlap.height() : overlap.width();
    if (across <= 0)
        across = std::min(bars_[first].width, bars_[second].width);
    add_resistor(first_node, second_node,
                 static_cast<double>(across) / (sheet_resistance(a.level) * static_cast<double>(dx + dy)));
}

int NetModel::add_bar(int level, const Box& box) {
    for (int bar : bars_touching(level, box))
        if (contains(bars_[bar].box, box))
            return bar;
    if (level > filler_level_)
        raise_filler_level(level);

    // a piece in line with a bar of the same cross section lengthens it, as a build merges such pieces
    bool horizontal = box.width() > box.height() ||
                      (box.width() == box.height() && level < static_cast<int>(level_horizontal_.size()) &&
                       level_horizontal_[level]);
    for (int bar : bars_touching(level, box)) {
        const Bar& item = bars_[bar];
        bool in_line = item.horizontal == horizontal &&
                       (horizontal ? item.box.y1 == box.y1 && item.box.y2 == box.y2
                                   : item.box.x1 == box.x1 && item.box.x2 == box.x2);
        if (!in_line)
            continue;
        Box old = item.box;
        Box grown{std::min(old.x1, box.x1), std::min(old.y1, box.y1), std::max(old.x2, box.x2), std::max(old.y2, box.y2)};
        std::vector<int> neighbours;
        for (int other : bars_touching(level, grown)) {
            Box overlap;
            if (other != bar && !joins(old, bars_[other].box, overlap))
                neighbours.push_back(other);
        }
        Change change{ChangeKind::bar_box};
        change.first = bar;
        change.box = old;
        changes_.push_back(change);
        index_bar(bar, false);
        bars_[bar].box = grown;
        index_bar(bar, true);
        save_merge(bar);
        refresh_candidates(bar);
        remerge({bar});
        for (int other : neighbours)
            join_bars(other, bar);
        return bar;
    }

    Bar bar;
    bar.level = level;
    bar.box = box;
    bar.horizontal = box.width() > box.height() ||
                     (box.width() == box.height() && level < static_cast<int>(level_horizontal_.size()) &&
                      level_horizontal_[level]);
    bar.center = bar.horizontal ? box.y1 + box.height() / 2 : box.x1 + box.width() / 2;
    bar.width = bar.horizontal ? box.height() : box.width();
    std::int64_t middle = bar.horizontal ? box.x1 + box.width() / 2 : box.y1 + box.height() / 2;
    bar.candidates = fillers(bar);
    sorted_insert(bar.candidates, middle);
    bar.owners.assign(bar.candidates.size(), middle);
    sheet_resistance(level);

    std::vector<int> neighbours = bars_touching(level, box);
    bars_.push_back(bar);
    int index = static_cast<int>(bars_.size()) - 1;
    Change change{ChangeKind::bar};
    change.first = index;
    changes_.push_back(change);
    index_bar(index, true);
    insert_on_bar(index, middle);
    remerge({index});

    for (int other : neighbours)
        join_bars(other, index);
    return index;
}

int NetModel::node_at(int level, std::int64_t x, std::int64_t y) {
    int existing = find_node(level, x, y);
    if (existing >= 0)
        return existing;
    int bar = bar_at(level, x, y);
    if (bar < 0)
        return -1;
    return insert_on_bar(bar, bar_position(bar, x, y));
}

void NetModel::add_strap(const Tech& tech, const std::string& layer, const Box& box) {
    const RoutingLayer* routing = tech.routing_layer(layer);
    if (!routing)
        throw InputError("strap on unknown routing layer " + layer);
    if (empty(box))
        throw InputError("strap on " + layer + " has an empty box");
    add_bar(routing->level, box);
}

// bars and positions of the candidates of a via, one pair per cut of a split array and per layer
std::vector<NetModel::ViaPoint> NetModel::via_points(const ViaRecord& record) const {
    std::vector<ViaPoint> points;
    int low_bar = -1, high_bar = -1;
    auto collect = [&](std::int64_t x, std::int64_t y) {
        low_bar = bar_near(record.below, x, y, low_bar);
        if (low_bar >= 0)
            points.push_back({low_bar, bar_position(low_bar, x, y), centred(low_bar, x, y)});
        high_bar = bar_near(record.above, x, y, high_bar);
        if (high_bar >= 0)
            points.push_back({high_bar, bar_position(high_bar, x, y), centred(high_bar, x, y)});
    };
    if (!record.split) {
        collect(record.x, record.y);
        return points;
    }
    for (int column = 0; column < record.columns; ++column)
        for (int row = 0; row < record.rows; ++row)
            collect(cut_centre(record.x, column, record.columns, record.x_pitch),
                    cut_centre(record.y, row, record.rows, record.y_pitch));
    return points;
}

// during a build the nodes and resistors of all vias come later, once every bar is merged
int NetModel::add_via_record(const Tech& tech, const SupplyVia& via, bool build) {
    const CutLayer* cut = tech.cut_layer(via.cut_layer);
    ViaRecord record;
    record.below = tech.routing_layer(cut->below)->level;
    record.above = tech.routing_layer(cut->above)->level;
    record.x = via.x;
    record.y = via.y;
    record.rows = std::max(1, via.rows);
    record.columns = std::max(1, via.columns);
    record.x_pitch = via.x_pitch;
    record.y_pitch = via.y_pitch;
    record.split = cut_array(via, node_pitch(record.below), node_pitch(record.above)).split;
    record.cut_siemens = cut->cuts_for(via.cut_width, via.cut_height) / cut->ohm_per_cut;

    std::vector<ViaPoint> points = via_points(record);

    int index = static_cast<int>(vias_.size());
    for (const ViaPoint& point : points)
        record.bars.push_back(point.bar);
    std::sort(record.bars.begin(), record.bars.end());
    record.bars.erase(std::unique(record.bars.begin(), record.bars.end()), record.bars.end());
    for (int bar : record.bars)
        bars_[bar].vias.push_back(index);
    vias_.push_back(std::move(record));

    if (build) {
        for (const ViaPoint& point : points)
            (point.centred ? bars_[point.bar].candidates : bars_[point.bar].off_centre).push_back(point.position);
        return index;
    }

    Change change{ChangeKind::via};
    change.first = index;
    changes_.push_back(change);
    std::vector<int> saved;
    for (const ViaPoint& point : points) {
        if (std::find(saved.begin(), saved.end(), point.bar) == saved.end()) {
            save_merge(point.bar);
            saved.push_back(point.bar);
        }
        add_candidate(point.bar, point.position, false, point.centred);
    }
    remerge(vias_[index].bars);
    derive_via(index);
    return index;
}

void NetModel::add_via(const Tech& tech, const SupplyVia& via) {
    const CutLayer* cut = tech.cut_layer(via.cut_layer);
    if (!cut)
        throw InputError("via on unknown cut layer " + via.cut_layer);
    if (cut->ohm_per_cut <= 0.0)
        throw InputError("cut layer " + cut->name + " has no resistance, so net " + net + " cannot use it");
    int below = tech.routing_layer(cut->below)->level;
    int above = tech.routing_layer(cut->above)->level;

    if (!empty(via.below))
        add_bar(below, via.below);
    if (!empty(via.above))
        add_bar(above, via.above);
    add_via_record(tech, via, false);
}

std::size_t NetModel::checkpoint() const {
    return changes_.size();
}

void NetModel::rollback(std::size_t mark) {
    while (changes_.size() > mark) {
        Change change = changes_.back();
        changes_.pop_back();
        switch (change.kind) {
        case ChangeKind::node: {
            const ModelNode& node = nodes.back();
            node_by_point_.erase({node.level, node.x, node.y});
            nodes.pop_back();
            break;
        }
        case ChangeKind::resistor:
            resistors.pop_back();
            break;
        case ChangeKind::resistor_value:
            resistors[change.first] = change.resistor;
            break;
        case ChangeKind::bar:
            index_bar(change.first, false);
            bars_.pop_back();
            break;
        case ChangeKind::bar_box:
            index_bar(change.first, false);
            bars_[change.first].box = change.box;
            index_bar(change.first, true);
            break;
        case ChangeKind::bar_node: {
            Bar& bar = bars_[change.first];
            std::size_t k = change.second, count = change.third;
            bar.positions.erase(bar.positions.begin() + k);
            bar.nodes.erase(bar.nodes.begin() + k);
            if (count == 0)
                break;
            if (k == 0)
                bar.segments.erase(bar.segments.begin());
            else if (k == count)
                bar.segments.pop_back();
            else
                bar.segments.erase(bar.segments.begin() + k);
            break;
        }
        case ChangeKind::tap:
            taps[change.first][change.second] = change.tap;
            break;
        case ChangeKind::tap_position:
            tap_points_[change.first].position = change.position;
            break;
        case ChangeKind::source:
            nodes[change.first].source = change.second != 0;
            break;
        case ChangeKind::merge: {
            SavedMerge& saved = saved_merges_.back();
            Bar& bar = bars_[saved.bar];
            bar.candidates = std::move(saved.candidates);
            bar.owners = std::move(saved.owners);
            bar.crossings = std::move(saved.crossings);
            bar.off_centre = std::move(saved.off_centre);
            saved_merges_.pop_back();
            break;
        }
        case ChangeKind::via:
            for (int bar : vias_.back().bars) {
                std::vector<int>& list = bars_[bar].vias;
                auto found = std::find(list.begin(), list.end(), change.first);
                if (found != list.end())
                    list.erase(found);
            }
            vias_.pop_back();
            break;
        case ChangeKind::via_slots:
            vias_[change.first].resistors.resize(change.second);
            break;
        case ChangeKind::filler_level:
            filler_level_ = change.first;
            break;
        }
    }
}

Network NetModel::network(std::vector<int>& index, double contraction_siemens) const {
    Network result;

    // near-ideal links
    std::vector<int> parent(nodes.size());
    std::iota(parent.begin(), parent.end(), 0);
    auto root = [&parent](int node) {
        while (parent[node] != node) {
            parent[node] = parent[parent[node]];
            node = parent[node];
        }
        return node;
    };
    for (const Resistor& resistor : resistors) {
        if (!(resistor.conductance >= contraction_siemens))
            continue;
        int first = root(resistor.first), second = root(resistor.second);
        if (first != second)
            parent[std::max(first, second)] = std::min(first, second);
    }

    // a group with a source node is a source
    std::vector<char> held(nodes.size(), 0);
    for (std::size_t i = 0; i < nodes.size(); ++i)
        if (nodes[i].source)
            held[root(static_cast<int>(i))] = 1;

    index.assign(nodes.size(), -1);
    int count = 0;
    for (std::size_t i = 0; i < nodes.size(); ++i) {
        int group = root(static_cast<int>(i));
        if (held[group])
            continue;
        if (index[group] < 0)
            index[group] = count++;
        index[i] = index[group];
    }
    result.node_count = count;
    result.pad_conductance.assign(count, 0.0);
    result.load.assign(count, 0.0);

    result.resistors.reserve(resistors.size());
    for (const Resistor& resistor : resistors) {
        int first = index[resistor.first], second = index[resistor.second];
        if (first >= 0 && second >= 0) {
            if (first != second)
                result.resistors.push_back({first, second, resistor.conductance});
        } else if (first >= 0) {
            result.pad_conductance[first] += resistor.conductance;
        } else if (second >= 0) {
            result.pad_conductance[second] += resistor.conductance;
        }
    }

    for (std::size_t instance = 0; instance < taps.size(); ++instance)
        for (const LoadTap& tap : taps[instance]) {
            int node = index[tap.node];
            if (node >= 0)
                result.load[node] += tap.share * instance_amperes[instance];
        }
    return result;
}

double NetModel::total_load() const {
    double total = 0.0;
    for (std::size_t instance = 0; instance < taps.size(); ++instance)
        if (!taps[instance].empty())
            total += instance_amperes[instance];
    return total;
}

NetModel ModelBuilder::build(const Export& data, const std::string& net_name, const ModelOptions& options) {
    const Tech& tech = data.tech;
    const int dbu = data.dbu > 0 ? data.dbu : tech.dbu;

    const SupplyNet* supply = nullptr;
    int same_kind = 0;
    for (const SupplyNet& candidate : data.grid.supplies)
        if (candidate.name == net_name)
            supply = &candidate;
    if (!supply)
        throw InputError("no supply net " + net_name + " in the grid");
    for (const SupplyNet& candidate : data.grid.supplies)
        same_kind += candidate.power == supply->power;

    NetModel model;
    model.net = net_name;
    model.power = supply->power;
    model.volts = supply->volts;

    // routing levels
    int top = 0;
    for (const RoutingLayer& layer : tech.routing)
        top = std::max(top, layer.level);
    model.ohm_per_square_.assign(top + 1, 0.0);
    model.node_pitch_.assign(top + 1, 1);
    model.merge_radius_.assign(top + 1, 0);
    model.level_names_.assign(top + 1, "");
    model.level_horizontal_.assign(top + 1, 1);
    model.source_boxes_.assign(top + 1, {});
    for (const RoutingLayer& layer : tech.routing) {
        std::int64_t pitch = analysis_node_pitch(layer, dbu);
        model.node_pitch_[layer.level] = pitch;
        model.merge_radius_[layer.level] = options.merge_um >= 0.0 ? std::llround(options.merge_um * dbu) : pitch / 2;
        model.ohm_per_square_[layer.level] = layer.ohm_per_square;
        model.level_names_[layer.level] = layer.name;
        model.level_horizontal_[layer.level] = layer.horizontal;
    }
    model.bin_size_ = std::max(1, 2 * dbu);

    auto level_of = [&](const std::string& name) {
        const RoutingLayer* layer = tech.routing_layer(name);
        if (!layer)
            throw InputError("unknown routing layer " + name);
        return layer->level;
    };
    auto check_resistance = [&](int level) {
        if (model.ohm_per_square_[level] <= 0.0)
            throw InputError("routing layer " + model.level_names_[level] + " carries net " + net_name +
                             " but has no resistance");
    };

    // metal of the net
    struct Piece {
        int level;
        Box box;
    };
    std::vector<Piece> pieces;
    for (const SupplyWire& wire : data.grid.wires)
        if (wire.net == net_name)
            pieces.push_back({level_of(wire.layer), wire.box});
    std::vector<const SupplyVia*> vias;
    for (const SupplyVia& via : data.grid.vias) {
        if (via.net != net_name)
            continue;
        const CutLayer* cut = tech.cut_layer(via.cut_layer);
        if (!cut)
            throw InputError("via of net " + net_name + " on unknown cut layer " + via.cut_layer);
        if (cut->ohm_per_cut <= 0.0)
            throw InputError("cut layer " + cut->name + " carries net " + net_name + " but has no resistance");
        int below = level_of(cut->below), above = level_of(cut->above);
        if (!empty(via.below))
            pieces.push_back({below, via.below});
        if (!empty(via.above))
            pieces.push_back({above, via.above});
        vias.push_back(&via);
    }
    for (const PinBox& pin : data.grid.macro_pins)
        if (pin.net == net_name)
            pieces.push_back({level_of(pin.layer), pin.box});
    for (const Instance& instance : data.loads.instances)
        for (const PinBox& pin : instance.supply_pins)
            if (pin.net == net_name)
                pieces.push_back({level_of(pin.layer), pin.box});
    for (const Piece& piece : pieces)
        check_resistance(piece.level);

    // collinear pieces of one cross section become one bar, and pieces inside another disappear
    struct Run {
        int level;
        bool horizontal;
        std::int64_t low, high, start, end;
    };
    std::vector<Run> runs;
    runs.reserve(pieces.size());
    for (const Piece& piece : pieces) {
        const Box& box = piece.box;
        bool horizontal = box.width() > box.height() ||
                          (box.width() == box.height() && model.level_horizontal_[piece.level]);
        if (horizontal)
            runs.push_back({piece.level, true, box.y1, box.y2, box.x1, box.x2});
        else
            runs.push_back({piece.level, false, box.x1, box.x2, box.y1, box.y2});
    }
    std::sort(runs.begin(), runs.end(), [](const Run& a, const Run& b) {
        return std::tie(a.level, a.horizontal, a.low, a.high, a.start, a.end) <
               std::tie(b.level, b.horizontal, b.low, b.high, b.start, b.end);
    });
    std::vector<Piece> merged;
    for (std::size_t i = 0; i < runs.size();) {
        Run run = runs[i];
        std::size_t j = i + 1;
        while (j < runs.size() && runs[j].level == run.level && runs[j].horizontal == run.horizontal &&
               runs[j].low == run.low && runs[j].high == run.high && runs[j].start <= run.end) {
            run.end = std::max(run.end, runs[j].end);
            ++j;
        }
        Box box = run.horizontal ? Box{run.start, run.low, run.end, run.high} : Box{run.low, run.start, run.high, run.end};
        merged.push_back({run.level, box});
        i = j;
    }

    std::unordered_map<std::uint64_t, std::vector<int>> corner_bins;
    for (std::size_t i = 0; i < merged.size(); ++i) {
        const Box& box = merged[i].box;
        for (std::int64_t column = floor_div(box.x1, model.bin_size_); column <= floor_div(box.x2, model.bin_size_);
             ++column)
            for (std::int64_t row = floor_div(box.y1, model.bin_size_); row <= floor_div(box.y2, model.bin_size_);
                 ++row)
                corner_bins[bin_key(merged[i].level, column, row)].push_back(static_cast<int>(i));
    }
    for (std::size_t i = 0; i < merged.size(); ++i) {
        const Box& box = merged[i].box;
        bool inside = false;
        for (int other : corner_bins[bin_key(merged[i].level, floor_div(box.x1, model.bin_size_),
                                             floor_div(box.y1, model.bin_size_))]) {
            if (other == static_cast<int>(i) || merged[other].level != merged[i].level)
                continue;
            const Box& outer = merged[other].box;
            bool same = outer.x1 == box.x1 && outer.y1 == box.y1 && outer.x2 == box.x2 && outer.y2 == box.y2;
            if (contains(outer, box) && (!same || other < static_cast<int>(i))) {
                inside = true;
                break;
            }
        }
        if (inside)
            continue;
        NetModel::Bar bar;
        bar.level = merged[i].level;
        bar.box = box;
        bar.horizontal = box.width() > box.height() ||
                         (box.width() == box.height() && model.level_horizontal_[bar.level]);
        bar.center = bar.horizontal ? box.y1 + box.height() / 2 : box.x1 + box.width() / 2;
        bar.width = bar.horizontal ? box.height() : box.width();
        bar.candidates.push_back(bar.horizontal ? box.x1 + box.width() / 2 : box.y1 + box.height() / 2);
        model.bars_.push_back(bar);
    }
    corner_bins.clear();
    for (std::size_t bar = 0; bar < model.bars_.size(); ++bar)
        model.index_bar(static_cast<int>(bar), true);

    // candidate nodes, where the flow's analysis places nodes before it merges them: each via, or each cut of a
    // split array, each load pin, each supply pin's centre, the crossings and the middle of every bar
    const std::size_t bar_count = model.bars_.size();
    for (const SupplyVia* via : vias)
        model.add_via_record(tech, *via, true);

    std::vector<char> pin_level(top + 1, 0);
    for (const PinBox& pin : data.grid.pins)
        if (pin.net == net_name)
            pin_level[level_of(pin.layer)] = 1;
    for (const NetModel::Bar& bar : model.bars_)
        model.filler_level_ = std::max(model.filler_level_, bar.level);
    for (NetModel::Bar& bar : model.bars_) {
        std::vector<std::int64_t> fillers = model.fillers(bar);
        bar.candidates.insert(bar.candidates.end(), fillers.begin(), fillers.end());
    }
    struct Point {
        int level;
        std::int64_t x, y;
    };
    std::vector<Point> anchors;  // vias and crossings on supply pin levels, for the supply pin check
    for (const NetModel::ViaRecord& record : model.vias_)
        for (int level : {record.below, record.above}) {
            if (!pin_level[level])
                continue;
            for (int column = 0; column < (record.split ? record.columns : 1); ++column)
                for (int row = 0; row < (record.split ? record.rows : 1); ++row) {
                    std::int64_t x = record.split ? cut_centre(record.x, column, record.columns, record.x_pitch) : record.x;
                    std::int64_t y = record.split ? cut_centre(record.y, row, record.rows, record.y_pitch) : record.y;
                    int bar = model.bar_at(level, x, y);
                    Point point{level, x, y};
                    if (bar >= 0)
                        model.bar_point(bar, model.bar_position(bar, x, y), point.x, point.y);
                    anchors.push_back(point);
                }
        }

    struct Junction {
        int first, second;
        std::int64_t first_position, second_position;
        Box overlap;
    };
    std::vector<Junction> junctions;
    for (std::size_t i = 0; i < bar_count; ++i) {
        const NetModel::Bar& bar = model.bars_[i];
        for (int other : model.bars_touching(bar.level, bar.box)) {
            if (other <= static_cast<int>(i))
                continue;
            Box overlap;
            joins(bar.box, model.bars_[other].box, overlap);
            std::int64_t x = overlap.x1 + (overlap.x2 - overlap.x1) / 2;
            std::int64_t y = overlap.y1 + (overlap.y2 - overlap.y1) / 2;
            Junction junction{static_cast<int>(i), other, model.bar_position(static_cast<int>(i), x, y),
                              model.bar_position(other, x, y), overlap};
            for (auto [index, position] : {std::pair{junction.first, junction.first_position},
                                           std::pair{junction.second, junction.second_position}}) {
                model.bars_[index].candidates.push_back(position);
                model.bars_[index].crossings.push_back(position);
            }
            if (pin_level[bar.level]) {
                Point point{bar.level, 0, 0};
                model.bar_point(static_cast<int>(i), junction.first_position, point.x, point.y);
                anchors.push_back(point);
            }
            junctions.push_back(junction);
        }
    }

    // supply pins: each must cover a via or a wire end of its own net and holds every node under it
    for (const PinBox& pin : data.grid.pins) {
        if (pin.net != net_name)
            continue;
        int level = level_of(pin.layer);
        bool covered = false;
        std::vector<std::pair<int, Box>> held;
        for (int bar : model.bars_touching(level, pin.box)) {
            NetModel::Bar& item = model.bars_[bar];
            std::int64_t start = item.horizontal ? item.box.x1 : item.box.y1;
            std::int64_t end = item.horizontal ? item.box.x2 : item.box.y2;
            std::int64_t low = std::max(start, item.horizontal ? pin.box.x1 : pin.box.y1);
            std::int64_t high = std::min(end, item.horizontal ? pin.box.x2 : pin.box.y2);
            Box box = item.horizontal ? Box{low, item.box.y1, high, item.box.y2} : Box{item.box.x1, low, item.box.x2, high};
            held.emplace_back(bar, box);
            item.held.emplace_back(low, high);
            if (low == start || high == end) {
                item.extras.push_back(low == start ? start : end);
                covered = true;
            }
        }
        for (const Point& point : anchors)
            for (const auto& [bar, box] : held)
                covered = covered || (point.level == level && contains(box, point.x, point.y));
        if (!covered)
            throw InputError("supply pin of " + net_name + " on " + pin.layer + " at " + box_text(pin.box, dbu) +
                             " covers no via or wire end of its net");

        std::int64_t x = pin.box.x1 + pin.box.width() / 2, y = pin.box.y1 + pin.box.height() / 2;
        int center = model.bar_at(level, x, y);
        if (center >= 0)
            model.bars_[center].extras.push_back(model.bar_position(center, x, y));
        for (const auto& [bar, box] : held)
            model.source_boxes_[level].push_back(box);
    }

    // loads: a pin box draws its current where the analysis merges its centre into a node of the wire
    const std::size_t instance_count = data.loads.instances.size();
    model.taps.assign(instance_count, {});
    model.instance_amperes.assign(instance_count, 0.0);
    struct Star {
        int instance;
        std::int64_t x, y;
        std::vector<NetModel::ViaPoint> pins;
    };
    std::vector<Star> stars;
    for (std::size_t i = 0; i < instance_count; ++i) {
        const Instance& instance = data.loads.instances[i];
        model.instance_amperes[i] = instance.amperes;
        int count = 0;
        for (const PinBox& pin : instance.supply_pins)
            count += pin.net == net_name;
        if (count == 0) {
            if (instance.amperes > 0.0 && same_kind == 1)
                throw InputError("instance " + instance.name + " draws current but has no pin on " + net_name);
            continue;
        }

        Star star{static_cast<int>(i), 0, 0, {}};
        for (const PinBox& pin : instance.supply_pins) {
            if (pin.net != net_name)
                continue;
            int level = level_of(pin.layer);
            std::int64_t x = pin.box.x1 + pin.box.width() / 2, y = pin.box.y1 + pin.box.height() / 2;
            int bar = model.bar_at(level, x, y);
            if (bar < 0)
                throw InputError("pin of instance " + instance.name + " on " + pin.layer + " lies on no metal");
            std::int64_t position = model.bar_position(bar, x, y);
            bool centred = model.centred(bar, x, y);
            (centred ? model.bars_[bar].candidates : model.bars_[bar].off_centre).push_back(position);
            star.x += x;
            star.y += y;
            if (count > 1) {
                star.pins.push_back({bar, position, centred});
                continue;
            }
            NetModel::TapPoint point;
            point.bar = bar;
            point.at = position;
            point.centred = centred;
            point.instance = static_cast<int>(i);
            point.slot = 0;
            point.share = 1.0;
            model.bars_[bar].taps.push_back(static_cast<int>(model.tap_points_.size()));
            model.tap_points_.push_back(point);
            model.taps[i].assign(2, LoadTap{0, 0.0});
        }
        if (count > 1) {
            star.x /= count;
            star.y /= count;
            stars.push_back(star);
        }
    }

    // merged nodes and the segments between them along each bar
    for (std::size_t b = 0; b < bar_count; ++b) {
        NetModel::Bar& bar = model.bars_[b];
        bar.extras = unique_sorted(std::move(bar.extras));
        bar.candidates.insert(bar.candidates.end(), bar.extras.begin(), bar.extras.end());
        bar.candidates.insert(bar.candidates.end(), bar.crossings.begin(), bar.crossings.end());
        bar.candidates = unique_sorted(std::move(bar.candidates));
        std::vector<std::int64_t> aside = unique_sorted(std::move(bar.off_centre));
        bar.off_centre.clear();
        for (std::int64_t position : aside)
            if (!sorted_contains(bar.candidates, position))
                bar.off_centre.push_back(position);
        bar.candidates.insert(bar.candidates.end(), bar.off_centre.begin(), bar.off_centre.end());
        bar.candidates = unique_sorted(std::move(bar.candidates));
        bar.crossings = unique_sorted(std::move(bar.crossings));
        bar.owners = model.merged_owners(bar);

        std::vector<std::int64_t> positions = unique_sorted(bar.owners);
        double unit = static_cast<double>(bar.width) / model.ohm_per_square_[bar.level];
        bar.positions = positions;
        bar.nodes.resize(positions.size());
        for (std::size_t k = 0; k < positions.size(); ++k) {
            std::int64_t x, y;
            model.bar_point(static_cast<int>(b), positions[k], x, y);
            bar.nodes[k] = model.make_node(bar.level, x, y);
        }
        bar.segments.resize(positions.empty() ? 0 : positions.size() - 1);
        for (std::size_t k = 0; k + 1 < positions.size(); ++k)
            bar.segments[k] = model.add_resistor(bar.nodes[k], bar.nodes[k + 1],
                                                 unit / static_cast<double>(positions[k + 1] - positions[k]));
    }

    // vias, crossings and loads
    for (std::size_t via = 0; via < model.vias_.size(); ++via)
        model.derive_via(static_cast<int>(via));

    for (const Junction& junction : junctions) {
        int first = model.insert_on_bar(junction.first, junction.first_position);
        int second = model.insert_on_bar(junction.second, junction.second_position);
        if (first == second)
            continue;
        const ModelNode& a = model.nodes[first];
        const ModelNode& c = model.nodes[second];
        std::int64_t dx = std::abs(a.x - c.x), dy = std::abs(a.y - c.y);
        std::int64_t across = dx >= dy ? junction.overlap.height() : junction.overlap.width();
        if (across <= 0)
            across = std::min(model.bars_[junction.first].width, model.bars_[junction.second].width);
        model.add_resistor(first, second,
                           static_cast<double>(across) /
                               (model.ohm_per_square_[a.level] * static_cast<double>(dx + dy)));
    }

    for (std::size_t point = 0; point < model.tap_points_.size(); ++point) {
        NetModel::TapPoint& tap = model.tap_points_[point];
        tap.position = model.owner_of(tap.bar, tap.at);
        model.resolve_tap(static_cast<int>(point), false);
    }

    // an instance with several pin boxes on the net, such as a macro, draws its current at a node of its own
    // linked to each box as in the flow's analysis, so the grid shares the load out and a box that no via
    // reaches strands nothing
    for (const Star& star : stars) {
        ModelNode node;
        node.x = star.x;
        node.y = star.y;
        int center = static_cast<int>(model.nodes.size());
        model.nodes.push_back(node);
        for (const NetModel::ViaPoint& pin : star.pins) {
            int node = model.insert_on_bar(pin.bar, model.owner_of(pin.bar, pin.position));
            int resistor = model.add_resistor(center, node, 1.0 / instance_link_ohms);
            model.bars_[pin.bar].links.push_back(static_cast<int>(model.links_.size()));
            model.links_.push_back({pin.bar, pin.position, pin.centred, resistor});
        }
        model.taps[star.instance] = {LoadTap{center, 1.0}};
    }

    model.changes_.clear();
    model.saved_merges_.clear();
    return model;
}

NetModel build_net_model(const Export& data, const std::string& net) {
    return ModelBuilder::build(data, net, ModelOptions{});
}

NetModel build_net_model(const Export& data, const std::string& net, const ModelOptions& options) {
    return ModelBuilder::build(data, net, options);
}

std::vector<double> node_drops(const NetModel& model, const std::vector<int>& index, const std::vector<double>& solution) {
    std::vector<double> drop(model.nodes.size(), 0.0);
    for (std::size_t i = 0; i < model.nodes.size(); ++i)
        if (i < index.size() && index[i] >= 0)
            drop[i] = solution[index[i]];
    return drop;
}

std::vector<double> instance_drops_mv(const NetModel& model, const std::vector<double>& node_drop) {
    std::vector<double> drop(model.taps.size(), std::numeric_limits<double>::quiet_NaN());
    for (std::size_t instance = 0; instance < model.taps.size(); ++instance) {
        if (model.taps[instance].empty())
            continue;
        double total = 0.0;
        for (const LoadTap& tap : model.taps[instance])
            total += tap.share * node_drop[tap.node];
        drop[instance] = 1000.0 * total;
    }
    return drop;
}

std::int64_t analysis_node_pitch(const RoutingLayer& layer, int dbu) {
    return std::min<std::int64_t>(10LL * dbu, 10 * std::max<std::int64_t>(1, layer.pitch));
}

std::vector<std::pair<int, std::int64_t>> NetModel::off_centre_nodes() const {
    std::vector<std::pair<int, std::int64_t>> result;
    for (std::size_t bar = 0; bar < bars_.size(); ++bar)
        for (std::int64_t position : bars_[bar].off_centre)
            if (owner_of(static_cast<int>(bar), position) == position)
                result.emplace_back(static_cast<int>(bar), position);
    return result;
}

}  // namespace doily
