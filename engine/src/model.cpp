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

}  // namespace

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

double NetModel::sheet_resistance(int level) const {
    if (level <= 0 || level >= static_cast<int>(ohm_per_square_.size()) || ohm_per_square_[level] <= 0.0)
        throw InputError("routing level " + std::to_string(level) + " has no resistance, so net " + net +
                         " cannot use it");
    return ohm_per_square_[level];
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
    if (level < static_cast<int>(source_boxes_.size()))
        for (const Box& box : source_boxes_[level])
            node.source = node.source || contains(box, x, y);
    nodes.push_back(node);
    changes_.push_back(Change(ChangeKind::node));
    return entry->second;
}

int NetModel::add_resistor(int first, int second, double conductance) {
    resistors.push_back({first, second, conductance});
    changes_.push_back(Change(ChangeKind::resistor));
    return static_cast<int>(resistors.size()) - 1;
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
        Change old{ChangeKind::resistor_value};
        old.first = segment;
        old.resistor = resistors[segment];
        changes_.push_back(old);
        resistors[segment] = {target.nodes[k - 1], node, conductance(position - target.positions[k - 1])};
        int resistor = add_resistor(node, target.nodes[k + 1], conductance(target.positions[k + 1] - position));
        target.segments.insert(target.segments.begin() + k, resistor);

        std::int64_t low = target.positions[k - 1], high = target.positions[k + 1];
        auto first = std::lower_bound(target.taps.begin(), target.taps.end(), low,
                                      [this](int point, std::int64_t value) { return tap_points_[point].position < value; });
        std::vector<int> affected;
        for (auto it = first; it != target.taps.end() && tap_points_[*it].position <= high; ++it)
            affected.push_back(*it);
        for (int point : affected)
            resolve_tap(point, true);
    }
    return node;
}

void NetModel::join_bars(int first, int second) {
    Box overlap;
    if (!joins(bars_[first].box, bars_[second].box, overlap))
        return;
    std::int64_t x = overlap.x1 + (overlap.x2 - overlap.x1) / 2;
    std::int64_t y = overlap.y1 + (overlap.y2 - overlap.y1) / 2;
    int first_node = insert_on_bar(first, bar_position(first, x, y));
    int second_node = insert_on_bar(second, bar_position(second, x, y));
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

    Bar bar;
    bar.level = level;
    bar.box = box;
    bar.horizontal = box.width() > box.height() ||
                     (box.width() == box.height() && level < static_cast<int>(level_horizontal_.size()) &&
                      level_horizontal_[level]);
    bar.center = bar.horizontal ? box.y1 + box.height() / 2 : box.x1 + box.width() / 2;
    bar.width = bar.horizontal ? box.height() : box.width();
    sheet_resistance(level);

    std::vector<int> neighbours = bars_touching(level, box);
    bars_.push_back(bar);
    int index = static_cast<int>(bars_.size()) - 1;
    Change change{ChangeKind::bar};
    change.first = index;
    changes_.push_back(change);
    index_bar(index, true);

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

    int low = node_at(below, via.x, via.y);
    if (low < 0)
        low = make_node(below, via.x, via.y);
    int high = node_at(above, via.x, via.y);
    if (high < 0)
        high = make_node(above, via.x, via.y);
    double cuts = static_cast<double>(via.rows) * via.columns * cut->cuts_for(via.cut_width, via.cut_height);
    add_resistor(low, high, cuts / cut->ohm_per_cut);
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
    model.level_names_.assign(top + 1, "");
    model.level_horizontal_.assign(top + 1, 1);
    model.source_boxes_.assign(top + 1, {});
    std::vector<std::int64_t> merge(top + 1, 0), node_pitch(top + 1, 1);
    for (const RoutingLayer& layer : tech.routing) {
        node_pitch[layer.level] = std::min<std::int64_t>(10LL * dbu, 10 * std::max<std::int64_t>(1, layer.pitch));
        model.ohm_per_square_[layer.level] = layer.ohm_per_square;
        model.level_names_[layer.level] = layer.name;
        model.level_horizontal_[layer.level] = layer.horizontal;
        if (options.merge_um >= 0.0)
            merge[layer.level] = std::llround(options.merge_um * dbu);
        else
            merge[layer.level] = node_pitch[layer.level] / 2;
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
    struct ViaEnd {
        int below, above;
        double conductance;
    };
    std::vector<ViaEnd> via_ends;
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
        double cuts = static_cast<double>(via.rows) * via.columns * cut->cuts_for(via.cut_width, via.cut_height);
        via_ends.push_back({below, above, cuts / cut->ohm_per_cut});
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
        model.bars_.push_back(bar);
    }
    corner_bins.clear();
    for (std::size_t bar = 0; bar < model.bars_.size(); ++bar)
        model.index_bar(static_cast<int>(bar), true);

    // positions where a node must stand, by bar
    const std::size_t bar_count = model.bars_.size();
    std::vector<std::vector<std::int64_t>> fixed(bar_count);
    struct Point {
        int level;
        std::int64_t x, y;
    };
    std::vector<Point> anchors;  // vias, junctions and wire ends, for the supply pin check
    auto attach = [&](int level, std::int64_t x, std::int64_t y) {
        int bar = model.bar_at(level, x, y);
        Point point{level, x, y};
        if (bar >= 0) {
            std::int64_t position = model.bar_position(bar, x, y);
            fixed[bar].push_back(position);
            model.bar_point(bar, position, point.x, point.y);
        }
        return point;
    };

    struct Link {
        Point first, second;
        double conductance;
    };
    std::vector<Link> links;
    for (std::size_t i = 0; i < vias.size(); ++i) {
        Point low = attach(via_ends[i].below, vias[i]->x, vias[i]->y);
        Point high = attach(via_ends[i].above, vias[i]->x, vias[i]->y);
        anchors.push_back(low);
        anchors.push_back(high);
        links.push_back({low, high, via_ends[i].conductance});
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
            fixed[i].push_back(junction.first_position);
            fixed[other].push_back(junction.second_position);
            Point point{bar.level, 0, 0};
            model.bar_point(static_cast<int>(i), junction.first_position, point.x, point.y);
            anchors.push_back(point);
            junctions.push_back(junction);
        }
    }

    // supply pins: each must cover a via or a wire end of its own net and holds every node under it, with a
    // node at its centre and one every node pitch along the wire, where the flow's analysis puts them on its
    // top level
    std::vector<std::vector<std::int64_t>> fillers(bar_count);
    for (const PinBox& pin : data.grid.pins) {
        if (pin.net != net_name)
            continue;
        int level = level_of(pin.layer);
        struct Held {
            int bar;
            std::int64_t low, high;
            Box box;
        };
        std::vector<Held> held;
        bool covered = false;
        for (int bar : model.bars_touching(level, pin.box)) {
            const NetModel::Bar& item = model.bars_[bar];
            std::int64_t start = item.horizontal ? item.box.x1 : item.box.y1;
            std::int64_t end = item.horizontal ? item.box.x2 : item.box.y2;
            std::int64_t low = std::max(start, item.horizontal ? pin.box.x1 : pin.box.y1);
            std::int64_t high = std::min(end, item.horizontal ? pin.box.x2 : pin.box.y2);
            Box box = item.horizontal ? Box{low, item.box.y1, high, item.box.y2} : Box{item.box.x1, low, item.box.x2, high};
            held.push_back({bar, low, high, box});
            if (low == start || high == end) {
                fixed[bar].push_back(low == start ? start : end);
                covered = true;
            }
        }
        for (const Point& anchor : anchors)
            for (const Held& item : held)
                covered = covered || (anchor.level == level && contains(item.box, anchor.x, anchor.y));
        if (!covered)
            throw InputError("supply pin of " + net_name + " on " + pin.layer + " at " + box_text(pin.box, dbu) +
                             " covers no via or wire end of its net");

        std::int64_t x = pin.box.x1 + pin.box.width() / 2, y = pin.box.y1 + pin.box.height() / 2;
        int center = model.bar_at(level, x, y);
        if (center >= 0)
            fixed[center].push_back(model.bar_position(center, x, y));
        for (const Held& item : held) {
            model.source_boxes_[level].push_back(item.box);
            const NetModel::Bar& bar = model.bars_[item.bar];
            std::int64_t pitch = node_pitch[level];
            for (std::int64_t position = (bar.horizontal ? bar.box.x1 : bar.box.y1) + pitch / 2;
                 position <= item.high; position += pitch)
                if (position >= item.low)
                    fillers[item.bar].push_back(position);
        }
    }

    // loads: a pin box draws its current where it sits on the metal
    const std::size_t instance_count = data.loads.instances.size();
    model.taps.assign(instance_count, {});
    model.instance_amperes.assign(instance_count, 0.0);
    struct Star {
        int instance;
        std::int64_t x, y;
        std::vector<Point> pins;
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
            star.x += x;
            star.y += y;
            if (count > 1) {
                star.pins.push_back(attach(level, x, y));
                continue;
            }
            NetModel::TapPoint point;
            point.bar = bar;
            point.position = model.bar_position(bar, x, y);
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

    // nodes along each bar: the fixed ones, and taps that lie at least the merge distance from a node
    for (std::size_t b = 0; b < bar_count; ++b) {
        NetModel::Bar& bar = model.bars_[b];
        std::vector<std::int64_t>& positions = fixed[b];
        std::sort(bar.taps.begin(), bar.taps.end(), [&model](int a, int c) {
            return model.tap_points_[a].position < model.tap_points_[c].position;
        });
        if (positions.empty() && bar.taps.empty())
            positions.push_back(bar.horizontal ? bar.box.x1 + bar.box.width() / 2 : bar.box.y1 + bar.box.height() / 2);
        std::sort(positions.begin(), positions.end());
        positions.erase(std::unique(positions.begin(), positions.end()), positions.end());

        std::vector<std::int64_t> chosen;
        const std::int64_t spacing = merge[bar.level];
        std::size_t next = 0;
        bool have_previous = false;
        std::int64_t previous = 0;
        for (int point : bar.taps) {
            std::int64_t position = model.tap_points_[point].position;
            while (next < positions.size() && positions[next] <= position) {
                previous = have_previous ? std::max(previous, positions[next]) : positions[next];
                have_previous = true;
                ++next;
            }
            if (have_previous && previous == position)
                continue;
            bool room_after = next == positions.size() || positions[next] - position >= spacing;
            if (!have_previous || (position - previous >= spacing && room_after)) {
                chosen.push_back(position);
                previous = position;
                have_previous = true;
            }
        }
        if (!bar.taps.empty()) {
            std::int64_t last = model.tap_points_[bar.taps.back()].position;
            if (positions.empty() || last > positions.back())
                if (chosen.empty() || last > chosen.back())
                    chosen.push_back(last);
        }
        positions.insert(positions.end(), chosen.begin(), chosen.end());
        positions.insert(positions.end(), fillers[b].begin(), fillers[b].end());
        std::sort(positions.begin(), positions.end());
        positions.erase(std::unique(positions.begin(), positions.end()), positions.end());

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
        std::vector<std::int64_t>().swap(positions);
    }

    // vias and junctions
    for (const Link& link : links) {
        int low = model.make_node(link.first.level, link.first.x, link.first.y);
        int high = model.make_node(link.second.level, link.second.x, link.second.y);
        model.add_resistor(low, high, link.conductance);
    }
    for (const Junction& junction : junctions) {
        std::int64_t x, y;
        model.bar_point(junction.first, junction.first_position, x, y);
        int first = model.find_node(model.bars_[junction.first].level, x, y);
        model.bar_point(junction.second, junction.second_position, x, y);
        int second = model.find_node(model.bars_[junction.second].level, x, y);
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

    for (std::size_t point = 0; point < model.tap_points_.size(); ++point)
        model.resolve_tap(static_cast<int>(point), false);

    // an instance with several pin boxes on the net, such as a macro, draws its current at a node of its own
    // linked to each box as in the flow's analysis, so the grid shares the load out and a box that no via
    // reaches strands nothing
    for (const Star& star : stars) {
        ModelNode node;
        node.x = star.x;
        node.y = star.y;
        int center = static_cast<int>(model.nodes.size());
        model.nodes.push_back(node);
        for (const Point& pin : star.pins)
            model.add_resistor(center, model.make_node(pin.level, pin.x, pin.y), 1.0 / instance_link_ohms);
        model.taps[star.instance] = {LoadTap{center, 1.0}};
    }

    model.changes_.clear();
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

}  // namespace doily
