#include "rules.h"

#include <cmath>
#include <cstdlib>
#include <fstream>
#include <numeric>
#include <sstream>

namespace doily {

namespace {

std::vector<std::string> split_tabs(const std::string& line) {
    std::vector<std::string> fields;
    std::size_t start = 0;
    while (true) {
        std::size_t tab = line.find('\t', start);
        fields.push_back(line.substr(start, tab == std::string::npos ? std::string::npos : tab - start));
        if (tab == std::string::npos)
            break;
        start = tab + 1;
    }
    return fields;
}

struct RecordShape {
    const char* kind;
    int fields;       // including the keyword
    int layers;       // leading layer fields
    bool keyword;     // a keyword field follows the layers
    int values;
};

const RecordShape record_shapes[] = {
    {"min_width", 4, 1, false, 1},     {"max_width", 4, 1, false, 1},   {"width_multiple", 5, 1, false, 2},
    {"min_length", 4, 1, false, 1},    {"min_area", 4, 1, false, 1},    {"space", 7, 1, true, 3},
    {"corner_space", 4, 1, false, 1},  {"cut_space", 5, 1, true, 1},    {"enclosure", 6, 2, false, 1},
    {"tip_space", 5, 1, false, 2},     {"run_length", 5, 1, false, 2},
    {"cut_width", 4, 2, false, 0},     {"cut_inside", 3, 1, false, 0},
};

std::int64_t floor_div(std::int64_t a, std::int64_t b) {
    std::int64_t q = a / b;
    return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

bool on_grid(const Box& box, std::int64_t grid) {
    if (grid <= 1)
        return true;
    return box.x1 % grid == 0 && box.y1 % grid == 0 && box.x2 % grid == 0 && box.y2 % grid == 0;
}

Violation fail(std::string rule, std::string detail, Cause cause = Cause::shape) {
    Violation violation;
    violation.rule = std::move(rule);
    violation.detail = std::move(detail);
    violation.cause = cause;
    return violation;
}

std::string microns(std::int64_t value, int dbu) {
    std::ostringstream text;
    text << static_cast<double>(value) / dbu;
    return text.str();
}

std::string where(const Box& box, int dbu) {
    return "at " + microns(box.x1, dbu) + "," + microns(box.y1, dbu) + " " + microns(box.x2, dbu) + "," +
           microns(box.y2, dbu);
}

}  // namespace

std::vector<const DeckRecord*> DeckRules::find(const std::string& kind, const std::string& layer) const {
    std::vector<const DeckRecord*> found;
    for (const DeckRecord& record : records)
        if (record.kind == kind && record.layer == layer)
            found.push_back(&record);
    return found;
}

DeckRules read_deck_rules(const std::string& path, int dbu) {
    std::ifstream input(path, std::ios::binary);
    if (!input)
        throw InputError(path + ": cannot open");
    std::ostringstream buffer;
    buffer << input.rdbuf();
    std::string text = buffer.str();
    if (text.empty() || text.back() != '\n')
        throw InputError(path + ": empty, or the last line has no newline");

    DeckRules rules;
    int file_dbu = 0;
    int line_number = 0;
    std::istringstream lines(text);
    std::string line;
    while (std::getline(lines, line)) {
        ++line_number;
        auto bad = [&](const std::string& message) {
            throw InputError(path + ":" + std::to_string(line_number) + ": " + message);
        };
        std::vector<std::string> fields = split_tabs(line);
        for (const std::string& field : fields)
            if (field.empty() || field.find_first_of(" \r\v\f") != std::string::npos)
                bad("empty field or white space inside a field");
        auto integer = [&](const std::string& field) {
            std::size_t used = 0;
            long long value = 0;
            try {
                value = std::stoll(field, &used);
            } catch (const std::exception&) {
                bad("not an integer: " + field);
            }
            if (used != field.size())
                bad("not an integer: " + field);
            return static_cast<std::int64_t>(value);
        };

        if (line_number == 1) {
            if (fields.size() != 4 || fields[0] != "doily-rules" || fields[1] != "1" || fields[2] != "dbu")
                bad("first line must be doily-rules, version 1 and the database units");
            file_dbu = static_cast<int>(integer(fields[3]));
            if (file_dbu <= 0)
                bad("database units must be positive");
            continue;
        }

        const RecordShape* shape = nullptr;
        for (const RecordShape& candidate : record_shapes)
            if (fields[0] == candidate.kind)
                shape = &candidate;
        if (!shape)
            bad("unknown record " + fields[0]);
        if (static_cast<int>(fields.size()) != shape->fields)
            bad(fields[0] + " needs " + std::to_string(shape->fields) + " fields");

        DeckRecord record;
        record.kind = fields[0];
        record.layer = fields[1];
        int next = 2;
        if (shape->layers == 2)
            record.other = fields[next++];
        if (shape->keyword)
            record.other = fields[next++];
        bool area = record.kind == "min_area";
        for (int i = 0; i < shape->values; ++i) {
            std::int64_t value = integer(fields[next++]);
            if (value < 0)
                bad("negative value");
            std::int64_t scale_num = area ? static_cast<std::int64_t>(dbu) * dbu : dbu;
            std::int64_t scale_den = area ? static_cast<std::int64_t>(file_dbu) * file_dbu : file_dbu;
            if ((value * scale_num) % scale_den != 0)
                bad("value does not land on the export's database units");
            record.values.push_back(value * scale_num / scale_den);
        }
        record.rule = fields[next];
        if (record.kind == "space" && record.other != "side" && record.other != "end" && record.other != "any")
            bad("space facing must be side, end or any");
        if (record.kind == "cut_space" && record.other != "aligned" && record.other != "corner" && record.other != "any")
            bad("cut_space measure must be aligned, corner or any");
        if (record.kind == "enclosure" && fields[4] != "opposite" && fields[4] != "one")
            bad("enclosure sides must be opposite or one");
        if (record.kind == "enclosure")
            record.values.push_back(fields[4] == "opposite" ? 2 : 1);
        rules.records.push_back(record);
    }
    if (file_dbu == 0)
        throw InputError(path + ": no header line");
    return rules;
}

std::vector<Box> LayoutRules::cut_boxes(const SupplyVia& via) {
    std::vector<Box> boxes;
    std::int64_t x0 = via.x - floor_div(static_cast<std::int64_t>(via.columns - 1) * via.x_pitch, 2);
    std::int64_t y0 = via.y - floor_div(static_cast<std::int64_t>(via.rows - 1) * via.y_pitch, 2);
    for (int r = 0; r < via.rows; ++r)
        for (int c = 0; c < via.columns; ++c) {
            std::int64_t cx = x0 + c * via.x_pitch;
            std::int64_t cy = y0 + r * via.y_pitch;
            Box box;
            box.x1 = cx - via.cut_width / 2;
            box.x2 = box.x1 + via.cut_width;
            box.y1 = cy - via.cut_height / 2;
            box.y2 = box.y1 + via.cut_height;
            boxes.push_back(box);
        }
    return boxes;
}

int LayoutRules::add_layer(const std::string& name) {
    auto found = layer_ids_.find(name);
    if (found != layer_ids_.end())
        return found->second;
    int id = static_cast<int>(layers_.size());
    LayerInfo info;
    info.name = name;
    if (const RoutingLayer* metal = tech_->routing_layer(name)) {
        info.metal = metal;
        info.level = metal->level;
    } else if (const CutLayer* cut = tech_->cut_layer(name)) {
        info.routing = false;
        info.cut = cut;
        info.level = cut->level;
    }
    layers_.push_back(info);
    layer_ids_[name] = id;
    return id;
}

int LayoutRules::intern_net(const std::string& name) {
    auto found = net_ids_.find(name);
    if (found != net_ids_.end())
        return found->second;
    int id = static_cast<int>(net_names_.size());
    net_names_.push_back(name);
    net_ids_[name] = id;
    return id;
}

int LayoutRules::layer_id(const std::string& name) const {
    auto found = layer_ids_.find(name);
    return found == layer_ids_.end() ? -1 : found->second;
}

int LayoutRules::net_id(const std::string& name) const {
    auto found = net_ids_.find(name);
    return found == net_ids_.end() ? -1 : found->second;
}

int LayoutRules::store(int layer, const Box& box, const StoredShape& shape) {
    int payload = static_cast<int>(shapes_.size());
    shapes_.push_back(shape);
    return indexes_[layer].insert(box, payload);
}

LayoutRules::LayoutRules(const Export& data, const DeckRules& deck, const std::set<std::string>& critical_nets,
                         const std::set<std::string>& crossing_nets, CrossingReach reach)
    : tech_(&data.tech), deck_(deck) {
    if (reach.levels < 1 || reach.tracks < 0)
        throw InputError("the reach of listed nets needs at least one level and no negative track count");
    // the flow's grid analysis merges nodes near a supply pin and can move or drop its source, so no
    // edit comes within a micron of a pin box and both tools keep the start's sources
    std::int64_t keep_out = data.dbu;
    for (const PinBox& pin : data.grid.pins)
        supply_pins_.push_back({pin.box.x1 - keep_out, pin.box.y1 - keep_out, pin.box.x2 + keep_out, pin.box.y2 + keep_out});

    for (const RoutingLayer& layer : tech_->routing)
        add_layer(layer.name);
    for (const CutLayer& layer : tech_->cuts)
        add_layer(layer.name);

    Box extent = data.grid.die;
    if (!valid(extent))
        extent = {0, 0, 1, 1};
    std::int64_t bin = std::max<std::int64_t>(data.dbu, 1);
    indexes_.assign(layers_.size(), BoxIndex(extent, bin));
    crossing_.assign(layers_.size(), BoxIndex(extent, bin));
    beside_.assign(layers_.size(), BoxIndex(extent, bin));

    crossing_layers_.assign(layers_.size(), {});
    for (std::size_t id = 0; id < layers_.size(); ++id)
        for (std::size_t other = 0; other < layers_.size(); ++other)
            if (layers_[id].metal && layers_[other].metal && other != id &&
                std::abs(layers_[id].level - layers_[other].level) >= 1 &&
                std::abs(layers_[id].level - layers_[other].level) <= reach.levels)
                crossing_layers_[id].push_back(static_cast<int>(other));

    for (const SupplyNet& supply : data.grid.supplies)
        intern_net(supply.name);

    // signal shapes, obstructions and blockages
    for (const Shape& item : data.shapes) {
        int layer = layer_id(item.layer);
        if (layer < 0)
            continue;
        StoredShape shape;
        switch (item.kind) {
        case ShapeKind::wire:
        case ShapeKind::pin:
            shape.role = item.kind == ShapeKind::wire ? Role::signal : Role::pin;
            shape.net = intern_net(item.owner);
            shape.dont_touch = item.dont_touch;
            shape.clock = item.clock;
            shape.critical = item.clock || critical_nets.count(item.owner) > 0;
            if (crossing_nets.count(item.owner) && layers_[layer].metal) {
                std::int64_t pitch = layers_[layer].metal->pitch;
                crossing_[layer].insert(expanded(item.box, pitch), shape.net);
                if (reach.tracks > 0)
                    beside_[layer].insert(expanded(item.box, reach.tracks * pitch), shape.net);
            }
            break;
        case ShapeKind::obstruction: {
            shape.role = Role::obstruction;
            auto found = instance_ids_.emplace(item.owner, static_cast<int>(instance_ids_.size()));
            shape.instance = found.first->second;
            break;
        }
        case ShapeKind::blockage:
            shape.role = Role::blockage;
            break;
        }
        store(layer, item.box, shape);
    }

    // the supply grid as it stands
    for (const SupplyWire& wire : data.grid.wires) {
        int layer = layer_id(wire.layer);
        if (layer < 0)
            continue;
        StoredShape shape;
        shape.role = Role::supply;
        shape.net = intern_net(wire.net);
        store(layer, wire.box, shape);
    }
    for (const PinBox& pin : data.grid.pins) {
        int layer = layer_id(pin.layer);
        if (layer < 0)
            continue;
        StoredShape shape;
        shape.role = Role::supply;
        shape.net = intern_net(pin.net);
        store(layer, pin.box, shape);
    }
    instance_pins_.resize(instance_ids_.size());
    for (const PinBox& pin : data.grid.macro_pins) {
        int layer = layer_id(pin.layer);
        if (layer < 0)
            continue;
        StoredShape shape;
        shape.role = Role::macro_pin;
        shape.net = intern_net(pin.net);
        auto found = instance_ids_.emplace(pin.owner, static_cast<int>(instance_ids_.size()));
        shape.instance = found.first->second;
        if (static_cast<int>(instance_pins_.size()) <= shape.instance)
            instance_pins_.resize(shape.instance + 1);
        instance_pins_[shape.instance].push_back(static_cast<int>(shapes_.size()));
        macro_pin_boxes_.emplace(static_cast<int>(shapes_.size()), std::make_pair(layer, pin.box));
        store(layer, pin.box, shape);
    }
    for (const SupplyVia& via : data.grid.vias) {
        const CutLayer* cut = tech_->cut_layer(via.cut_layer);
        if (!cut)
            continue;
        StoredShape shape;
        shape.role = Role::supply_via;
        shape.net = intern_net(via.net);
        int cut_layer = layer_id(cut->name);
        for (const Box& box : cut_boxes(via))
            store(cut_layer, box, shape);
        store(layer_id(cut->below), via.below, shape);
        store(layer_id(cut->above), via.above, shape);
        vias_at_[{cut_layer, via.x, via.y}].push_back(static_cast<int>(stored_vias_.size()));
        stored_vias_.push_back(via);
    }

    // reach of every check on each layer
    clearance_.assign(layers_.size(), 0);
    for (std::size_t id = 0; id < layers_.size(); ++id) {
        const LayerInfo& info = layers_[id];
        std::int64_t reach = 0;
        if (info.metal) {
            reach = std::max(reach, info.metal->spacing);
            for (const SpacingEntry& entry : info.metal->spacing_table)
                reach = std::max(reach, entry.spacing);
            for (const EndOfLine& eol : info.metal->end_of_line)
                reach = std::max(reach, eol.space + eol.within);
            reach = std::max(reach, info.metal->pitch + info.metal->spacing);
        } else if (info.cut) {
            reach = std::max(reach, info.cut->spacing);
        }
        for (const DeckRecord& record : deck_.records)
            if (record.layer == info.name && (record.kind == "space" || record.kind == "corner_space" ||
                                              record.kind == "cut_space" || record.kind == "tip_space" ||
                                              record.kind == "run_length"))
                reach = std::max(reach, record.kind == "tip_space" ? std::max(record.values[0], 2 * record.values[1])
                                                                   : record.values[0]);
        clearance_[id] = reach + 1;
    }
}

std::int64_t LayoutRules::max_clearance(int layer) const { return clearance_[layer]; }

std::int64_t LayoutRules::spacing(int layer, std::int64_t width, std::int64_t other_width, std::int64_t run) const {
    const RoutingLayer* metal = layers_[layer].metal;
    if (!metal)
        return 0;
    std::int64_t wide = std::max(width, other_width);
    std::int64_t result = metal->spacing;
    for (const SpacingEntry& entry : metal->spacing_table)
        if (entry.width <= wide && entry.parallel_run <= std::max<std::int64_t>(run, 0))
            result = std::max(result, entry.spacing);
    return result;
}

std::int64_t LayoutRules::end_of_line_space(int layer, std::int64_t edge) const {
    const RoutingLayer* metal = layers_[layer].metal;
    std::int64_t result = 0;
    if (metal)
        for (const EndOfLine& eol : metal->end_of_line)
            if (edge < eol.eol_width)
                result = std::max(result, eol.space);
    return result;
}

std::int64_t LayoutRules::end_space(int layer) const {
    std::int64_t result = 0;
    for (const DeckRecord* record : deck_.find("space", layers_[layer].name))
        if (record->other != "side")
            result = std::max(result, record->values[0]);
    return result;
}

std::int64_t LayoutRules::side_space(int layer) const {
    std::int64_t result = 0;
    for (const DeckRecord* record : deck_.find("space", layers_[layer].name))
        if (record->other != "end")
            result = std::max(result, record->values[0]);
    return result;
}

std::int64_t LayoutRules::cut_space(int layer) const {
    std::int64_t result = layers_[layer].cut ? layers_[layer].cut->spacing : 0;
    for (const DeckRecord* record : deck_.find("cut_space", layers_[layer].name))
        result = std::max(result, record->values[0]);
    return result;
}

std::vector<std::int64_t> LayoutRules::strap_widths(int layer) const {
    const RoutingLayer* metal = layers_[layer].metal;
    std::vector<std::int64_t> widths;
    if (!metal)
        return widths;
    std::vector<std::int64_t> candidates = metal->width_table;
    if (candidates.empty())
        candidates.push_back(std::max(metal->min_width, metal->width));
    bool horizontal = metal->horizontal;
    for (std::int64_t width : candidates) {
        Box probe = horizontal ? Box{0, 0, 1000000, width} : Box{0, 0, width, 1000000};
        if (!check_width(layer, probe, horizontal))
            widths.push_back(width);
    }
    return widths;
}

Violation LayoutRules::check_width(int layer, const Box& box, bool horizontal) const {
    const LayerInfo& info = layers_[layer];
    const RoutingLayer* metal = info.metal;
    std::int64_t width = across(box, horizontal).length();
    std::int64_t length = along(box, horizontal).length();
    int dbu = tech_->dbu;
    if (metal) {
        if (!metal->width_table.empty() &&
            std::find(metal->width_table.begin(), metal->width_table.end(), width) == metal->width_table.end())
            return fail(info.name + " width table", "width " + microns(width, dbu));
        if (width < metal->min_width)
            return fail(info.name + " minimum width", "width " + microns(width, dbu));
        if (metal->max_width > 0 && width > metal->max_width)
            return fail(info.name + " maximum width", "width " + microns(width, dbu));
    }
    for (const DeckRecord* record : deck_.find("min_width", info.name))
        if (width < record->values[0])
            return fail(record->rule, "width " + microns(width, dbu));
    for (const DeckRecord* record : deck_.find("max_width", info.name))
        if (width > record->values[0])
            return fail(record->rule, "width " + microns(width, dbu));
    for (const DeckRecord* record : deck_.find("width_multiple", info.name))
        if (record->values[0] > 0 && width % record->values[0] == 0 && width <= record->values[1])
            return fail(record->rule, "width " + microns(width, dbu));
    for (const DeckRecord* record : deck_.find("min_length", info.name))
        if (length < record->values[0])
            return fail(record->rule, "length " + microns(length, dbu));
    for (const DeckRecord* record : deck_.find("min_area", info.name))
        if (static_cast<double>(box.width()) * box.height() < static_cast<double>(record->values[0]))
            return fail(record->rule, "area of " + where(box, dbu));
    return {};
}

int LayoutRules::own_metal_containing(int layer, const Box& box, int net) const {
    std::vector<int> found;
    indexes_[layer].query(box, found);
    int best = -1;
    double best_area = -1.0;
    for (int item : found) {
        const StoredShape& shape = shapes_[indexes_[layer].payload(item)];
        if (shape.net != net)
            continue;
        if (shape.role != Role::supply && shape.role != Role::supply_via && shape.role != Role::macro_pin &&
            shape.role != Role::edit && shape.role != Role::edit_via)
            continue;
        const Box& other = indexes_[layer].box(item);
        double area = static_cast<double>(other.width()) * other.height();
        if (contains(other, box) && area > best_area) {
            best = item;
            best_area = area;
        }
    }
    return best;
}

Violation LayoutRules::check_deck_space(int layer, const Box& box, const Box& other) const {
    const LayerInfo& info = layers_[layer];
    std::int64_t gx = gap_x(box, other), gy = gap_y(box, other);
    if (gx == 0 && gy == 0)
        return {};
    int dbu = tech_->dbu;
    if (gx > 0 && gy > 0) {
        double gap = distance(box, other);
        for (const DeckRecord* record : deck_.find("corner_space", info.name))
            if (gap < static_cast<double>(record->values[0]))
                return fail(record->rule, "corner gap " + microns(static_cast<std::int64_t>(gap), dbu) + " " +
                                              where(box, dbu));
    }
    bool horizontal = info.metal ? info.metal->horizontal : true;

    // line ends on neighbouring tracks
    std::int64_t along_gap = horizontal ? gx : gy, across_gap = horizontal ? gy : gx;
    if (along_gap > 0 && across_gap > 0)
        for (const DeckRecord* record : deck_.find("tip_space", info.name))
            if (along_gap < record->values[0] && across_gap < 2 * record->values[1])
                return fail(record->rule, "tip gap " + microns(along_gap, dbu) + " " + where(box, dbu));
    if (gx > 0 && gy > 0)
        return {};

    // vertical edges face each other where the gap is along x
    bool vertical_edges = gx > 0;
    std::int64_t gap = vertical_edges ? gx : gy;
    std::int64_t edge = vertical_edges ? box.height() : box.width();
    std::int64_t other_edge = vertical_edges ? other.height() : other.width();
    bool sides = vertical_edges != horizontal;

    // sides on neighbouring tracks must run together for a minimum length or not at all
    if (sides) {
        std::int64_t run = parallel_run(box, other);
        for (const DeckRecord* record : deck_.find("run_length", info.name))
            if (gap < record->values[0] && run > 0 && run < record->values[1])
                return fail(record->rule, "parallel run " + microns(run, dbu) + " " + where(box, dbu));
    }

    for (const DeckRecord* record : deck_.find("space", info.name)) {
        if ((record->other == "side" && !sides) || (record->other == "end" && sides))
            continue;
        std::int64_t shortest = record->values[1], longest = record->values[2];
        auto fits = [&](std::int64_t length) { return length >= shortest && (longest == 0 || length <= longest); };
        if (!fits(edge) || !fits(other_edge))
            continue;
        if (gap < record->values[0])
            return fail(record->rule, "gap " + microns(gap, dbu) + " " + where(box, dbu));
    }
    return {};
}

Violation LayoutRules::check_end_of_line(int layer, const Box& box, const Box& other) const {
    const RoutingLayer* metal = layers_[layer].metal;
    if (!metal || metal->end_of_line.empty())
        return {};
    // a shape in the window ahead of a line end must keep the end-of-line space from the end edge
    for (const EndOfLine& eol : metal->end_of_line) {
        for (int pass = 0; pass < 2; ++pass) {
            const Box& line = pass == 0 ? box : other;
            const Box& neighbour = pass == 0 ? other : box;
            std::vector<std::pair<Box, Box>> ends;  // window, edge
            if (line.width() < eol.eol_width && line.width() <= line.height()) {
                ends.push_back({{line.x1 - eol.within, line.y2, line.x2 + eol.within, line.y2 + eol.space},
                                {line.x1, line.y2, line.x2, line.y2}});
                ends.push_back({{line.x1 - eol.within, line.y1 - eol.space, line.x2 + eol.within, line.y1},
                                {line.x1, line.y1, line.x2, line.y1}});
            }
            if (line.height() < eol.eol_width && line.height() <= line.width()) {
                ends.push_back({{line.x2, line.y1 - eol.within, line.x2 + eol.space, line.y2 + eol.within},
                                {line.x2, line.y1, line.x2, line.y2}});
                ends.push_back({{line.x1 - eol.space, line.y1 - eol.within, line.x1, line.y2 + eol.within},
                                {line.x1, line.y1, line.x1, line.y2}});
            }
            for (const auto& [window, edge] : ends)
                if (overlaps(window, neighbour) && distance(edge, neighbour) < static_cast<double>(eol.space))
                    return fail(layers_[layer].name + " end of line", where(box, tech_->dbu));
        }
    }
    return {};
}

Violation LayoutRules::check_metal(int layer, const Box& box, int net, const std::vector<GroupShape>& group,
                                   bool check_body) const {
    const LayerInfo& info = layers_[layer];
    int dbu = tech_->dbu;
    if (!on_grid(box, tech_->manufacturing_grid))
        return fail("manufacturing grid", info.name + " " + where(box, dbu));
    if (!info.metal)
        return fail("not a routing layer", info.name);
    bool horizontal = info.metal->horizontal;

    std::int64_t box_width = short_side(box);
    auto against = [&](const Box& other, const StoredShape* stored) -> Violation {
        bool same_net = stored ? stored->net == net : true;
        if (touches(box, other)) {
            if (same_net) {
                if (contains(box, other) || contains(other, box))
                    return {};
                Span mine = across(box, horizontal), theirs = across(other, horizontal);
                if (mine.low == theirs.low && mine.high == theirs.high)
                    return {};
                return fail("bend", info.name + " meets its own net's metal " + where(box, dbu));
            }
            Cause cause = stored && stored->dont_touch ? Cause::blockage : Cause::shape;
            return fail("short", info.name + " to net " + net_names_[stored->net] + " " + where(box, dbu), cause);
        }
        Cause cause = stored && stored->dont_touch ? Cause::blockage : Cause::shape;
        std::int64_t required = spacing(layer, box_width, short_side(other), parallel_run(box, other));
        if (distance(box, other) < static_cast<double>(required)) {
            std::string owner = stored && stored->net >= 0 ? " to net " + net_names_[stored->net] : "";
            Violation violation = fail(info.name + " spacing", "needs " + microns(required, dbu) + owner + " " +
                                                                   where(box, dbu), cause);
            return violation;
        }
        if (Violation eol = check_end_of_line(layer, box, other)) {
            eol.cause = cause;
            return eol;
        }
        if (Violation deck = check_deck_space(layer, box, other)) {
            deck.cause = cause;
            return deck;
        }
        return {};
    };

    // obstructions, blockages and keep-outs first, since they name what stops an edit
    std::vector<int> found;
    if (check_body)
        indexes_[layer].query(expanded(box, clearance_[layer]), found);
    for (int item : found) {
        const Box& other = indexes_[layer].box(item);
        const StoredShape& stored = shapes_[indexes_[layer].payload(item)];
        if (stored.role == Role::obstruction || stored.role == Role::blockage) {
            if (stopped_by(layer, box, net, item))
                return blocked(layer, box, net, stored);
            continue;
        }
        if (stored.critical && (stored.role == Role::signal || stored.role == Role::pin)) {
            Span wire_across = across(other, horizontal), wire_along = along(other, horizontal);
            std::int64_t pitch = info.metal->pitch;
            Box keep_out = make_box(horizontal, {wire_along.low - info.metal->spacing, wire_along.high + info.metal->spacing},
                                    {wire_across.low - pitch, wire_across.high + pitch});
            if (overlaps(box, keep_out))
                return fail("critical_route", "beside net " + net_names_[stored.net] + " on " + info.name + " " +
                                                  where(box, dbu),
                            Cause::critical);
        }
    }

    if (check_body)
        if (Violation crossing = check_crossing(layer, box))
            return crossing;

    if (Violation width = check_width(layer, box, horizontal))
        return width;

    for (int item : found) {
        const StoredShape& stored = shapes_[indexes_[layer].payload(item)];
        if (stored.role == Role::obstruction || stored.role == Role::blockage)
            continue;
        if (Violation violation = against(indexes_[layer].box(item), &stored))
            return violation;
    }

    for (const GroupShape& shape : group) {
        if (shape.cut || shape.layer != layer)
            continue;
        if (shape.box.x1 == box.x1 && shape.box.y1 == box.y1 && shape.box.x2 == box.x2 && shape.box.y2 == box.y2)
            continue;
        if (touches(box, shape.box))
            continue;
        if (Violation violation = against(shape.box, nullptr))
            return violation;
    }
    return {};
}

Violation LayoutRules::check_crossing(int layer, const Box& box) const {
    std::vector<int> found;
    if (beside_[layer].size() > 0) {
        beside_[layer].query(box, found);
        for (int item : found)
            if (overlaps(box, beside_[layer].box(item)))
                return fail("critical_route", "beside listed net " + net_names_[beside_[layer].payload(item)] + " on " +
                                                  layers_[layer].name + " " + where(box, tech_->dbu),
                            Cause::critical);
    }
    for (int other : crossing_layers_[layer]) {
        const BoxIndex& index = crossing_[other];
        if (index.size() == 0)
            continue;
        index.query(box, found);
        for (int item : found)
            if (overlaps(box, index.box(item)))
                return fail("critical_route", "across net " + net_names_[index.payload(item)] + " on " +
                                                  layers_[other].name + " " + where(box, tech_->dbu),
                            Cause::critical);
    }
    return {};
}

bool LayoutRules::stopped_by(int layer, const Box& box, int net, int item) const {
    const Box& other = indexes_[layer].box(item);
    const StoredShape& stored = shapes_[indexes_[layer].payload(item)];
    std::int64_t required = spacing(layer, short_side(box), short_side(other), parallel_run(box, other));
    if (!overlaps(box, other) && distance(box, other) >= static_cast<double>(required))
        return false;
    return !(stored.role == Role::obstruction && on_own_pin(layer, box, net, stored.instance));
}

Violation LayoutRules::blocked(int layer, const Box& box, int net, const StoredShape& stored) const {
    bool inside = blockages_over_own_metal_ && own_metal_containing(layer, box, net) >= 0;
    std::string detail = layers_[layer].name + " " + where(box, tech_->dbu);
    if (inside)
        detail += " inside its own net's metal";
    Violation violation =
        fail(stored.role == Role::obstruction ? "macro obstruction" : "routing blockage", detail, Cause::blockage);
    violation.own_metal = inside;
    return violation;
}

Violation LayoutRules::check_blockages(int layer, const Box& box, int net) const {
    std::vector<int> found;
    indexes_[layer].query(expanded(box, clearance_[layer]), found);
    for (int item : found) {
        const StoredShape& stored = shapes_[indexes_[layer].payload(item)];
        if ((stored.role == Role::obstruction || stored.role == Role::blockage) && stopped_by(layer, box, net, item))
            return blocked(layer, box, net, stored);
    }
    return {};
}

bool LayoutRules::on_own_pin(int layer, const Box& box, int net, int instance) const {
    if (instance < 0 || instance >= static_cast<int>(instance_pins_.size()))
        return false;
    for (int payload : instance_pins_[instance]) {
        auto found = macro_pin_boxes_.find(payload);
        if (found == macro_pin_boxes_.end())
            continue;
        if (found->second.first == layer && shapes_[payload].net == net && contains(found->second.second, box))
            return true;
    }
    return false;
}

Violation LayoutRules::check_cut(int layer, const Box& box, const std::vector<GroupShape>& group) const {
    const LayerInfo& info = layers_[layer];
    int dbu = tech_->dbu;
    if (!on_grid(box, tech_->manufacturing_grid))
        return fail("manufacturing grid", info.name + " " + where(box, dbu));
    std::int64_t lef_space = info.cut ? info.cut->spacing : 0;
    std::vector<const DeckRecord*> deck_spaces = deck_.find("cut_space", info.name);

    auto against = [&](const Box& other, const StoredShape* stored) -> Violation {
        Cause cause = stored && stored->dont_touch ? Cause::blockage : Cause::shape;
        if (overlaps(box, other) || (touches(box, other)))
            return fail("cut overlap", info.name + " " + where(box, dbu), cause);
        double gap = distance(box, other);
        if (gap < static_cast<double>(lef_space))
            return fail(info.name + " cut spacing", "needs " + microns(lef_space, dbu) + " " + where(box, dbu), cause);
        bool aligned = gap_x(box, other) == 0 || gap_y(box, other) == 0;
        for (const DeckRecord* record : deck_spaces) {
            if ((record->other == "aligned" && !aligned) || (record->other == "corner" && aligned))
                continue;
            if (gap < static_cast<double>(record->values[0]))
                return fail(record->rule, "gap " + microns(static_cast<std::int64_t>(gap), dbu) + " " + where(box, dbu),
                            cause);
        }
        return {};
    };

    std::vector<int> found;
    indexes_[layer].query(expanded(box, clearance_[layer]), found);
    for (int item : found) {
        const Box& other = indexes_[layer].box(item);
        const StoredShape& stored = shapes_[indexes_[layer].payload(item)];
        if (stored.role == Role::obstruction || stored.role == Role::blockage) {
            if (!overlaps(box, other) && distance(box, other) >= static_cast<double>(lef_space))
                continue;
            return fail(stored.role == Role::obstruction ? "macro obstruction" : "routing blockage",
                        info.name + " " + where(box, dbu), Cause::blockage);
        }
        if (Violation violation = against(other, &stored))
            return violation;
    }
    for (const GroupShape& shape : group) {
        if (!shape.cut || shape.layer != layer)
            continue;
        if (shape.box.x1 == box.x1 && shape.box.y1 == box.y1 && shape.box.x2 == box.x2 && shape.box.y2 == box.y2)
            continue;
        if (Violation violation = against(shape.box, nullptr))
            return violation;
    }
    return {};
}

Box LayoutRules::merged_metal(int layer, const Box& landing, int net, const std::vector<GroupShape>& group) const {
    for (const GroupShape& shape : group)
        if (!shape.cut && shape.layer == layer && shape.via < 0 && contains(shape.box, landing))
            return shape.box;
    int item = own_metal_containing(layer, landing, net);
    if (item >= 0)
        return indexes_[layer].box(item);
    Box best = landing;
    for (const GroupShape& shape : group)
        if (!shape.cut && shape.layer == layer && contains(shape.box, landing) &&
            static_cast<double>(shape.box.width()) * shape.box.height() >
                static_cast<double>(best.width()) * best.height())
            best = shape.box;
    return best;
}

Violation LayoutRules::check_enclosure(int cut_layer, const Box& cut, const Box& below, const Box& above, int net,
                                       const std::vector<GroupShape>& group) const {
    const LayerInfo& info = layers_[cut_layer];
    int dbu = tech_->dbu;
    const CutLayer* layer = info.cut;
    int below_layer = layer_id(layer->below), above_layer = layer_id(layer->above);

    for (const DeckRecord* record : deck_.find("cut_inside", info.name))
        if (!contains(below, cut) || !contains(above, cut))
            return fail(record->rule, where(cut, dbu));
    if (!contains(below, cut) || !contains(above, cut))
        return fail("cut outside its landing", info.name + " " + where(cut, dbu));

    Box metal_below = merged_metal(below_layer, below, net, group);
    Box metal_above = merged_metal(above_layer, above, net, group);

    // technology enclosure by cut class
    std::int64_t short_cut = short_side(cut), long_cut = long_side(cut);
    std::string class_name;
    for (const CutClass& cut_class : layer->classes)
        if (cut_class.width == short_cut && cut_class.length == long_cut)
            class_name = cut_class.name;
    for (const Enclosure& enclosure : layer->enclosures) {
        if (enclosure.cut_class != class_name)
            continue;
        const Box& metal = enclosure.above ? metal_above : metal_below;
        std::int64_t ex = std::min(cut.x1 - metal.x1, metal.x2 - cut.x2);
        std::int64_t ey = std::min(cut.y1 - metal.y1, metal.y2 - cut.y2);
        bool long_x = cut.width() >= cut.height();
        bool ok;
        if (cut.width() == cut.height())
            ok = (ex >= enclosure.end && ey >= enclosure.side) || (ey >= enclosure.end && ex >= enclosure.side);
        else if (long_x)
            ok = ex >= enclosure.end && ey >= enclosure.side;
        else
            ok = ey >= enclosure.end && ex >= enclosure.side;
        if (!ok)
            return fail(info.name + " enclosure", "class " + class_name + (enclosure.above ? " above " : " below ") +
                                                      where(cut, dbu));
    }

    for (const DeckRecord* record : deck_.find("enclosure", info.name)) {
        const Box& metal = record->other == layer->above ? metal_above : metal_below;
        std::int64_t ex1 = cut.x1 - metal.x1, ex2 = metal.x2 - cut.x2;
        std::int64_t ey1 = cut.y1 - metal.y1, ey2 = metal.y2 - cut.y2;
        std::int64_t value = record->values[0];
        bool ok = record->values[1] == 2 ? (std::min(ex1, ex2) >= value || std::min(ey1, ey2) >= value)
                                         : std::max({ex1, ex2, ey1, ey2}) >= value;
        if (!ok)
            return fail(record->rule, where(cut, dbu));
    }

    for (const DeckRecord* record : deck_.find("cut_width", info.name)) {
        const Box& metal = record->other == layer->above ? metal_above : metal_below;
        const RoutingLayer* routing = tech_->routing_layer(record->other);
        if (!routing)
            continue;
        Span cut_across = across(cut, routing->horizontal), metal_across = across(metal, routing->horizontal);
        if (cut_across.low != metal_across.low || cut_across.high != metal_across.high)
            return fail(record->rule, where(cut, dbu));
    }
    return {};
}

bool LayoutRules::via_exists(const SupplyVia& via, int net) const {
    int cut_layer = layer_id(via.cut_layer);
    auto found = vias_at_.find({cut_layer, via.x, via.y});
    if (found == vias_at_.end())
        return false;
    for (int index : found->second) {
        const SupplyVia& other = stored_vias_[index];
        if (net_id(other.net) == net && other.rows == via.rows && other.columns == via.columns &&
            other.x_pitch == via.x_pitch && other.y_pitch == via.y_pitch && other.cut_width == via.cut_width &&
            other.cut_height == via.cut_height)
            return true;
    }
    return false;
}

Violation LayoutRules::near_supply_pin(const Box& box) const {
    for (const Box& pin : supply_pins_)
        if (box.x1 < pin.x2 && pin.x1 < box.x2 && box.y1 < pin.y2 && pin.y1 < box.y2)
            return fail("supply pin keep-out", "", Cause::shape);
    return {};
}

Violation LayoutRules::check_strap(int layer, const Box& box, int net) const {
    if (Violation violation = near_supply_pin(box))
        return violation;
    return check_metal(layer, box, net, {}, true);
}

Violation LayoutRules::check_vias(const std::vector<SupplyVia>& vias, const std::vector<std::pair<int, Box>>& straps,
                                  int net) const {
    int dbu = tech_->dbu;
    for (const SupplyVia& via : vias)
        for (const Box& box : {via.below, via.above})
            if (Violation violation = near_supply_pin(box))
                return violation;
    std::vector<GroupShape> group;
    for (const auto& [layer, box] : straps)
        group.push_back({layer, box, -1, false});

    // landing boxes and cuts
    struct Landing {
        int layer;
        Box box;
        int via;
        int owner = -1;  // strap it merges into
        bool existing = false;
    };
    std::vector<Landing> landings;
    for (std::size_t v = 0; v < vias.size(); ++v) {
        const SupplyVia& via = vias[v];
        const CutLayer* cut = tech_->cut_layer(via.cut_layer);
        if (!cut)
            return fail("unknown cut layer", via.cut_layer);
        int cut_layer = layer_id(cut->name);
        for (const Box& box : cut_boxes(via))
            group.push_back({cut_layer, box, static_cast<int>(v), true});
        landings.push_back({layer_id(cut->below), via.below, static_cast<int>(v)});
        landings.push_back({layer_id(cut->above), via.above, static_cast<int>(v)});
    }

    // a landing merges into a strap, an existing shape of its net, or a larger landing; the rest are pads
    std::vector<Landing*> pads;
    for (Landing& landing : landings) {
        if (!valid(landing.box))
            return fail("empty landing", where(landing.box, dbu));
        for (std::size_t s = 0; s < straps.size(); ++s)
            if (straps[s].first == landing.layer && contains(straps[s].second, landing.box))
                landing.owner = static_cast<int>(s);
        if (landing.owner >= 0)
            continue;
        // a landing inside its net's metal adds no coupling, but pricing counts every landing of a group
        if (own_metal_containing(landing.layer, landing.box, net) >= 0) {
            if (blockages_over_own_metal_)
                if (Violation covered = check_blockages(landing.layer, landing.box, net))
                    return covered;
            if (Violation crossing = check_crossing(landing.layer, landing.box))
                return crossing;
            landing.existing = true;
            continue;
        }
        pads.push_back(&landing);
    }
    std::vector<int> pad_owner(pads.size(), -1);
    for (std::size_t a = 0; a < pads.size(); ++a)
        for (std::size_t b = 0; b < pads.size() && pad_owner[a] < 0; ++b) {
            if (a == b || pads[a]->layer != pads[b]->layer || !contains(pads[b]->box, pads[a]->box))
                continue;
            bool same = pads[a]->box.x1 == pads[b]->box.x1 && pads[a]->box.y1 == pads[b]->box.y1 &&
                        pads[a]->box.x2 == pads[b]->box.x2 && pads[a]->box.y2 == pads[b]->box.y2;
            if (!same || b < a)
                pad_owner[a] = static_cast<int>(b);
        }
    std::vector<std::size_t> standalone;
    for (std::size_t a = 0; a < pads.size(); ++a)
        if (pad_owner[a] < 0) {
            standalone.push_back(a);
            group.push_back({pads[a]->layer, pads[a]->box, pads[a]->via, false});
        }

    // pads as metal, before the joins, so that a pad on an obstruction is named as such
    for (std::size_t a : standalone)
        if (Violation violation = check_metal(pads[a]->layer, pads[a]->box, net, group, true))
            return violation;

    // joined to the grid: union of straps, standalone pads and the existing grid
    int existing_node = static_cast<int>(straps.size() + pads.size());
    std::vector<int> parent(existing_node + 1);
    std::iota(parent.begin(), parent.end(), 0);
    auto root = [&](int node) {
        while (parent[node] != node)
            node = parent[node] = parent[parent[node]];
        return node;
    };
    auto node_of = [&](const Landing& landing) {
        if (landing.owner >= 0)
            return landing.owner;
        if (landing.existing)
            return existing_node;
        for (std::size_t a = 0; a < pads.size(); ++a)
            if (pads[a] == &landing) {
                std::size_t top = a;
                while (pad_owner[top] >= 0)
                    top = pad_owner[top];
                return static_cast<int>(straps.size() + top);
            }
        return existing_node;
    };
    // a pad needs a via onto it from below and one from it upwards
    std::vector<int> sides(pads.size() + straps.size() + 1, 0);
    for (std::size_t v = 0; v < vias.size(); ++v) {
        int lower = node_of(landings[2 * v]);
        int upper = node_of(landings[2 * v + 1]);
        parent[root(lower)] = root(upper);
        sides[upper] |= 1;
        sides[lower] |= 2;
    }
    for (std::size_t a : standalone) {
        int node = static_cast<int>(straps.size() + a);
        if (sides[node] != 3)
            return fail("dangling pad", layers_[pads[a]->layer].name + " " + where(pads[a]->box, dbu));
    }
    for (int node = 0; node < existing_node; ++node) {
        bool used = node < static_cast<int>(straps.size()) || pad_owner[node - straps.size()] < 0;
        if (used && root(node) != root(existing_node))
            return fail("not joined", "edit does not reach its own net's grid");
    }

    // cuts and their enclosure
    for (std::size_t v = 0; v < vias.size(); ++v) {
        const SupplyVia& via = vias[v];
        int cut_layer = layer_id(via.cut_layer);
        for (const Box& box : cut_boxes(via)) {
            if (Violation violation = check_cut(cut_layer, box, group))
                return violation;
            if (Violation violation = check_enclosure(cut_layer, box, via.below, via.above, net, group))
                return violation;
        }
    }
    return {};
}

Violation LayoutRules::check_group(const std::vector<Edit>& rows) const {
    if (rows.empty())
        return fail("empty group", "");
    int net = net_id(rows.front().net);
    if (net < 0)
        return fail("unknown net", rows.front().net);
    std::vector<std::pair<int, Box>> straps;
    std::vector<SupplyVia> vias;
    for (const Edit& row : rows) {
        if (row.net != rows.front().net)
            return fail("mixed nets", row.net);
        if (row.strap) {
            int layer = layer_id(row.layer);
            if (layer < 0 || !layers_[layer].routing)
                return fail("unknown routing layer", row.layer);
            straps.emplace_back(layer, row.box);
        } else {
            if (layer_id(row.layer) < 0 || layers_[layer_id(row.layer)].routing)
                return fail("unknown cut layer", row.layer);
            SupplyVia via = row.via;
            via.net = row.net;
            via.cut_layer = row.layer;
            vias.push_back(via);
        }
    }
    for (const auto& [layer, box] : straps)
        if (Violation violation = near_supply_pin(box))
            return violation;
    for (const SupplyVia& via : vias)
        for (const Box& box : {via.below, via.above})
            if (Violation violation = near_supply_pin(box))
                return violation;
    std::vector<GroupShape> group;
    for (const auto& [layer, box] : straps)
        group.push_back({layer, box, -1, false});
    for (const auto& [layer, box] : straps)
        if (Violation violation = check_metal(layer, box, net, group, true))
            return violation;
    if (vias.empty())
        return fail("not joined", "a strap with no via");
    return check_vias(vias, straps, net);
}

void LayoutRules::commit(const std::vector<Edit>& rows) {
    for (const Edit& row : rows) {
        StoredShape shape;
        shape.role = Role::edit;
        shape.net = intern_net(row.net);
        auto keep = [&](int layer, const Box& box) { journal_.emplace_back(layer, store(layer, box, shape)); };
        if (row.strap) {
            keep(layer_id(row.layer), row.box);
            continue;
        }
        const CutLayer* cut = tech_->cut_layer(row.layer);
        if (!cut)
            continue;
        SupplyVia via = row.via;
        via.net = row.net;
        via.cut_layer = row.layer;
        shape.role = Role::edit_via;
        int cut_layer = layer_id(cut->name);
        for (const Box& box : cut_boxes(via))
            keep(cut_layer, box);
        keep(layer_id(cut->below), via.below);
        keep(layer_id(cut->above), via.above);
        vias_at_[{cut_layer, via.x, via.y}].push_back(static_cast<int>(stored_vias_.size()));
        via_journal_.emplace_back(cut_layer, via.x, via.y);
        stored_vias_.push_back(via);
    }
    ++committed_;
}

void LayoutRules::rollback(const Mark& mark) {
    while (journal_.size() > mark.items) {
        indexes_[journal_.back().first].disable(journal_.back().second);
        journal_.pop_back();
    }
    while (via_journal_.size() > mark.vias) {
        auto found = vias_at_.find(via_journal_.back());
        found->second.pop_back();
        if (found->second.empty())
            vias_at_.erase(found);
        stored_vias_.pop_back();
        via_journal_.pop_back();
    }
    ++committed_;
}

}  // namespace doily
