#include "tracks.h"

#include <cmath>
#include <limits>
#include <set>

#include "model.h"

namespace doily {

namespace {

constexpr std::int64_t long_run = std::numeric_limits<std::int64_t>::max() / 4;

std::int64_t round_up_even(std::int64_t value) { return value + (value & 1); }

std::int64_t ceil_div(std::int64_t a, std::int64_t b) { return (a + b - 1) / b; }

}  // namespace

std::vector<Edit> candidate_rows(const Candidate& candidate, const LayoutRules& rules) {
    std::vector<Edit> rows;
    Edit strap;
    strap.strap = true;
    strap.net = rules.net_name(candidate.net);
    strap.layer = rules.layer(candidate.layer).name;
    strap.box = candidate.strap;
    rows.push_back(strap);
    for (const Connection& connection : candidate.connections) {
        if (connection.present)
            continue;
        for (const SupplyVia& via : connection.vias) {
            Edit row;
            row.strap = false;
            row.net = strap.net;
            row.layer = via.cut_layer;
            row.via = via;
            row.via.net = strap.net;
            rows.push_back(row);
        }
    }
    return rows;
}

void ReasonMap::add(bool horizontal, std::int64_t position, std::vector<BlockedSpan> spans) {
    tracks_.push_back({horizontal, position, std::move(spans)});
}

void ReasonMap::seal() {
    std::sort(tracks_.begin(), tracks_.end(), [](const Track& a, const Track& b) {
        return a.horizontal != b.horizontal ? a.horizontal < b.horizontal : a.position < b.position;
    });
}

std::string ReasonMap::reason(std::int64_t x, std::int64_t y, std::int64_t half_window) const {
    auto union_length = [](std::vector<Span> spans) {
        std::sort(spans.begin(), spans.end(), [](const Span& a, const Span& b) { return a.low < b.low; });
        std::int64_t total = 0, cursor = std::numeric_limits<std::int64_t>::min();
        for (const Span& span : spans) {
            std::int64_t low = std::max(span.low, cursor);
            if (span.high > low)
                total += span.high - low;
            cursor = std::max(cursor, span.high);
        }
        return total;
    };
    auto before = [](const Track& track, const std::pair<bool, std::int64_t>& key) {
        return std::make_pair(track.horizontal, track.position) < key;
    };

    // track length in the window blocked by each cause; a keep-out counts only where nothing else blocks
    std::int64_t critical = 0, blockage = 0, shape = 0;
    for (bool horizontal : {false, true}) {
        std::int64_t across_point = horizontal ? y : x;
        std::int64_t along_point = horizontal ? x : y;
        Span window{along_point - half_window, along_point + half_window};
        auto track = std::lower_bound(tracks_.begin(), tracks_.end(),
                                      std::make_pair(horizontal, across_point - half_window), before);
        for (; track != tracks_.end() && track->horizontal == horizontal &&
               track->position <= across_point + half_window;
             ++track) {
            std::vector<Span> critical_spans, blockage_spans, other_spans;
            for (const BlockedSpan& span : track->spans) {
                Span clipped{std::max(span.along.low, window.low), std::min(span.along.high, window.high)};
                if (clipped.length() <= 0)
                    continue;
                if (span.cause == Cause::critical) {
                    critical_spans.push_back(clipped);
                    continue;
                }
                other_spans.push_back(clipped);
                if (span.cause == Cause::blockage)
                    blockage_spans.push_back(clipped);
            }
            std::int64_t other = union_length(other_spans);
            std::vector<Span> all = other_spans;
            all.insert(all.end(), critical_spans.begin(), critical_spans.end());
            critical += union_length(all) - other;
            std::int64_t blocked = union_length(blockage_spans);
            blockage += blocked;
            shape += other - blocked;
        }
    }
    if (critical > 0 && critical >= blockage && critical >= shape)
        return "critical_route";
    if (blockage > 0 && blockage >= shape)
        return "blockage";
    return "no_free_track";
}

TrackFinder::TrackFinder(const Export& data, const LayoutRules& rules) : data_(&data), rules_(&rules) {
    die_ = data.grid.die;
}

int TrackFinder::layer_at_level(int level) const {
    for (const RoutingLayer& layer : rules_->tech().routing)
        if (layer.level == level)
            return rules_->layer_id(layer.name);
    return -1;
}

int TrackFinder::cut_between(int lower_level) const {
    for (const CutLayer& cut : rules_->tech().cuts) {
        const RoutingLayer* below = rules_->tech().routing_layer(cut.below);
        if (below && below->level == lower_level)
            return rules_->layer_id(cut.name);
    }
    return -1;
}

std::int64_t TrackFinder::enclosure_along(int cut_layer, int metal_layer, std::int64_t cut_short,
                                          std::int64_t cut_long) const {
    const CutLayer* cut = rules_->layer(cut_layer).cut;
    const std::string& metal = rules_->layer(metal_layer).name;
    std::int64_t result = 0;
    for (const DeckRecord* record : rules_->deck().find("enclosure", cut->name))
        if (record->other == metal)
            result = std::max(result, record->values[0]);
    std::string class_name;
    for (const CutClass& cut_class : cut->classes)
        if (cut_class.width == cut_short && cut_class.length == cut_long)
            class_name = cut_class.name;
    bool above = cut->above == metal;
    for (const Enclosure& enclosure : cut->enclosures)
        if (enclosure.cut_class == class_name && enclosure.above == above)
            result = std::max({result, enclosure.end, enclosure.side});
    return result;
}

double TrackFinder::via_conductance(const SupplyVia& via) const {
    const CutLayer* cut = rules_->tech().cut_layer(via.cut_layer);
    if (!cut)
        return 0.0;
    double cuts = static_cast<double>(via.rows) * via.columns * cut->cuts_for(via.cut_width, via.cut_height);
    return cuts / std::max(cut->ohm_per_cut, 1e-9);
}

std::vector<std::int64_t> TrackFinder::positions(int layer) const {
    const LayerInfo& info = rules_->layer(layer);
    std::vector<std::int64_t> lines;
    if (!info.metal)
        return lines;
    bool horizontal = info.metal->horizontal;
    Span range = across(die_, horizontal);
    for (const TrackGrid& grid : data_->tracks) {
        if (grid.layer != info.name || grid.vertical == horizontal || grid.step <= 0)
            continue;
        for (int k = 0; k < grid.count; ++k) {
            std::int64_t line = grid.origin + k * grid.step;
            if (line > range.low && line < range.high)
                lines.push_back(line);
        }
    }
    if (lines.empty() && info.metal->pitch > 0)
        for (std::int64_t line = info.metal->offset; line < range.high; line += info.metal->pitch)
            if (line > range.low)
                lines.push_back(line);
    std::sort(lines.begin(), lines.end());
    lines.erase(std::unique(lines.begin(), lines.end()), lines.end());
    return lines;
}

FreeTrack TrackFinder::free_track(int layer, std::int64_t position, std::int64_t width,
                                  std::vector<BlockedSpan>* blocked) const {
    FreeTrack track;
    track.layer = layer;
    track.position = position;
    track.width = width;
    const LayerInfo& info = rules_->layer(layer);
    const RoutingLayer* metal = info.metal;
    if (!metal)
        return track;
    bool horizontal = metal->horizontal;
    Span column{position - width / 2, position - width / 2 + width};
    Span die_across = across(die_, horizontal), die_along = along(die_, horizontal);
    if (column.low < die_across.low || column.high > die_across.high)
        return track;

    std::int64_t eol_strap = rules_->end_of_line_space(layer, width);
    std::int64_t deck_side = rules_->side_space(layer);
    std::int64_t deck_end = rules_->end_space(layer);
    std::int64_t deck_corner = 0;
    for (const DeckRecord* record : rules_->deck().find("corner_space", info.name))
        deck_corner = std::max(deck_corner, record->values[0]);

    std::int64_t reach = rules_->max_clearance(layer) + width;
    Box area = make_box(horizontal, die_along, {column.low - reach, column.high + reach});
    std::vector<int> found;
    const BoxIndex& index = rules_->index(layer);
    index.query(area, found);

    std::vector<BlockedSpan> forbidden;
    for (int item : found) {
        const Box& other = index.box(item);
        const StoredShape& stored = rules_->shape(index.payload(item));
        Span other_along = along(other, horizontal), other_across = across(other, horizontal);
        std::int64_t gap = std::max<std::int64_t>({0, other_across.low - column.high, column.low - other_across.high});
        std::int64_t other_width = short_side(other);
        std::int64_t space = rules_->spacing(layer, width, other_width, long_run);
        Cause cause = stored.role == Role::obstruction || stored.role == Role::blockage || stored.dont_touch
                          ? Cause::blockage
                          : Cause::shape;

        // end of line of the other shape where it is a narrow line along the track
        std::int64_t eol_other = 0;
        if (other_across.length() <= other_along.length())
            eol_other = rules_->end_of_line_space(layer, other_across.length());

        // line ends beside the strap only bound where its own ends may fall, which the full check decides
        std::int64_t required = -1;
        if (gap == 0) {
            required = std::max({space, deck_end, eol_strap, eol_other});
        } else if (gap < std::max(space, deck_side)) {
            std::int64_t corner = std::max(space, deck_corner);
            std::int64_t along_gap = 0;
            if (gap < corner) {
                double rest = static_cast<double>(corner) * corner - static_cast<double>(gap) * gap;
                along_gap = static_cast<std::int64_t>(std::ceil(std::sqrt(rest)));
            }
            required = std::max<std::int64_t>(along_gap, 1);
        }
        if (required >= 0)
            forbidden.push_back({{other_along.low - required, other_along.high + required}, cause});

        if (stored.critical && (stored.role == Role::signal || stored.role == Role::pin) && gap < metal->pitch)
            forbidden.push_back({{other_along.low - metal->spacing, other_along.high + metal->spacing}, Cause::critical});
    }

    // listed nets within the extractor's reach: beside them on this layer, over and under them on the others
    Box column_box = make_box(horizontal, die_along, column);
    std::vector<std::pair<int, bool>> reach_layers = {{layer, true}};
    for (int other : rules_->crossing_layers(layer))
        reach_layers.push_back({other, false});
    for (auto [other, beside] : reach_layers) {
        const BoxIndex& crossing = beside ? rules_->beside_index(other) : rules_->crossing_index(other);
        if (crossing.size() == 0)
            continue;
        crossing.query(column_box, found);
        for (int item : found) {
            const Box& reach_box = crossing.box(item);
            Span reach_across = across(reach_box, horizontal);
            if (reach_across.low < column.high && column.low < reach_across.high)
                forbidden.push_back({along(reach_box, horizontal), Cause::critical});
        }
    }

    std::sort(forbidden.begin(), forbidden.end(),
              [](const BlockedSpan& a, const BlockedSpan& b) { return a.along.low < b.along.low; });
    std::int64_t cursor = die_along.low;
    for (const BlockedSpan& span : forbidden) {
        if (span.along.low > cursor)
            track.free.push_back({cursor, std::min(span.along.low, die_along.high)});
        cursor = std::max(cursor, span.along.high);
        if (cursor >= die_along.high)
            break;
    }
    if (cursor < die_along.high)
        track.free.push_back({cursor, die_along.high});
    track.free.erase(std::remove_if(track.free.begin(), track.free.end(), [](const Span& span) { return span.length() <= 0; }),
                     track.free.end());
    if (blocked)
        *blocked = std::move(forbidden);
    return track;
}

bool TrackFinder::crossing_via(int cut_layer, const Box& lower, const Box& upper, std::int64_t x, std::int64_t y,
                               SupplyVia& via) const {
    const CutLayer* cut = rules_->layer(cut_layer).cut;
    if (!cut)
        return false;
    int lower_layer = rules_->layer_id(cut->below), upper_layer = rules_->layer_id(cut->above);
    const RoutingLayer* lower_metal = rules_->layer(lower_layer).metal;
    const RoutingLayer* upper_metal = rules_->layer(upper_layer).metal;
    bool upper_horizontal = upper_metal->horizontal, lower_horizontal = lower_metal->horizontal;
    if (upper_horizontal == lower_horizontal)
        return false;
    std::int64_t upper_width = across(upper, upper_horizontal).length();
    std::int64_t lower_width = across(lower, lower_horizontal).length();

    // the cut spans the upper metal's width, so a class of that length is needed
    std::int64_t cut_along = 0;
    for (const CutClass& cut_class : cut->classes) {
        if (cut_class.length == upper_width)
            cut_along = cut_class.width;
    }
    if (cut_along == 0) {
        if (cut->cut_width == upper_width)
            cut_along = cut->cut_length;
        else if (cut->cut_length == upper_width)
            cut_along = cut->cut_width;
        else
            return false;
    }

    std::int64_t space = rules_->cut_space(cut_layer);
    std::int64_t count = (lower_width + space) / (cut_along + space);
    auto cut_pitch = [&](std::int64_t cuts) {
        std::int64_t pitch = cut_along + space;
        return ((cuts - 1) * pitch) % 2 != 0 ? pitch + 1 : pitch;
    };
    while (count > 1 && count * cut_along + (count - 1) * (cut_pitch(count) - cut_along) > lower_width)
        --count;
    if (count < 1)
        return false;

    std::int64_t short_cut = std::min(cut_along, upper_width), long_cut = std::max(cut_along, upper_width);
    std::int64_t lower_enclosure = enclosure_along(cut_layer, lower_layer, short_cut, long_cut);
    std::int64_t upper_enclosure = enclosure_along(cut_layer, upper_layer, short_cut, long_cut);
    auto build = [&](std::int64_t cuts) {
        std::int64_t pitch = cut_pitch(cuts);
        via = SupplyVia();
        via.cut_layer = cut->name;
        via.x = x;
        via.y = y;
        if (upper_horizontal) {
            via.rows = 1;
            via.columns = static_cast<int>(cuts);
            via.x_pitch = cuts > 1 ? pitch : 0;
            via.cut_width = cut_along;
            via.cut_height = upper_width;
        } else {
            via.columns = 1;
            via.rows = static_cast<int>(cuts);
            via.y_pitch = cuts > 1 ? pitch : 0;
            via.cut_width = upper_width;
            via.cut_height = cut_along;
        }
        std::vector<Box> boxes = LayoutRules::cut_boxes(via);
        Box array = boxes.front();
        for (const Box& box : boxes)
            array = bounding(array, box);
        via.below = lower_horizontal ? expanded(array, lower_enclosure, 0) : expanded(array, 0, lower_enclosure);
        via.above = upper_horizontal ? expanded(array, upper_enclosure, 0) : expanded(array, 0, upper_enclosure);
        return array;
    };
    Box array = build(count);

    // the flow's analysis keeps a cut node of a split array that lies off the lower wire's centre line where it
    // is and chains the wire's nodes around it, leaving out a piece of the wire; an odd count puts the middle
    // cut on the line, and the others must lie within its merge radius
    std::int64_t lower_pitch = analysis_node_pitch(*lower_metal, data_->dbu);
    std::int64_t upper_pitch = analysis_node_pitch(*upper_metal, data_->dbu);
    while (count > 1 && cut_array(via, lower_pitch, upper_pitch).split &&
           (count % 2 == 0 || (count - 1) / 2 * cut_pitch(count) > lower_pitch / 2))
        array = build(--count);
    return contains(lower, array) && contains(upper, array);
}

std::vector<Connection> TrackFinder::rail_stacks(int strap_layer, std::int64_t position, std::int64_t width,
                                                 const Box& rail, int net) const {
    std::vector<Connection> result;
    const RoutingLayer* strap_metal = rules_->layer(strap_layer).metal;
    int level = strap_metal->level;
    int pad_layer_3 = layer_at_level(level - 2), pad_layer_4 = layer_at_level(level - 1);
    int rail_layer = layer_at_level(level - 3);
    int cut_2 = cut_between(level - 3), cut_3 = cut_between(level - 2), cut_4 = cut_between(level - 1);
    if (pad_layer_3 < 0 || pad_layer_4 < 0 || rail_layer < 0 || cut_2 < 0 || cut_3 < 0 || cut_4 < 0)
        return result;
    const CutLayer* via_2 = rules_->layer(cut_2).cut;
    const CutLayer* via_3 = rules_->layer(cut_3).cut;
    const CutLayer* via_4 = rules_->layer(cut_4).cut;
    const RoutingLayer* rail_metal = rules_->layer(rail_layer).metal;
    const RoutingLayer* metal_3 = rules_->layer(pad_layer_3).metal;
    const RoutingLayer* metal_4 = rules_->layer(pad_layer_4).metal;
    bool strap_horizontal = strap_metal->horizontal;
    if (strap_horizontal || !rail_metal->horizontal || !metal_4->horizontal || metal_3->horizontal)
        return result;

    std::int64_t rail_y = center_y(rail);
    if ((rail.y1 + rail.y2) % 2 != 0)
        return result;

    // top cut spans the strap; the lower pad is as tall as it is long
    std::int64_t cut_4_along = 0;
    for (const CutClass& cut_class : via_4->classes)
        if (cut_class.length == width)
            cut_4_along = cut_class.width;
    if (cut_4_along == 0)
        return result;
    std::int64_t pad_4_height = cut_4_along;
    std::int64_t cut_3_width = 0;
    for (const CutClass& cut_class : via_3->classes)
        if (cut_class.length == pad_4_height)
            cut_3_width = cut_class.width;
    if (cut_3_width == 0) {
        if (via_3->cut_length == pad_4_height)
            cut_3_width = via_3->cut_width;
        else
            return result;
    }
    std::int64_t cut_2_size = via_2->cut_width;
    std::int64_t pad_3_width = std::max(cut_2_size, cut_3_width);

    std::int64_t enclosure_4_below = enclosure_along(cut_4, pad_layer_4, std::min(width, cut_4_along), std::max(width, cut_4_along));
    std::int64_t enclosure_4_above = enclosure_along(cut_4, strap_layer, std::min(width, cut_4_along), std::max(width, cut_4_along));
    std::int64_t enclosure_3_below = enclosure_along(cut_3, pad_layer_3, cut_3_width, pad_4_height);
    std::int64_t enclosure_3_above = enclosure_along(cut_3, pad_layer_4, cut_3_width, pad_4_height);
    std::int64_t enclosure_2_below = enclosure_along(cut_2, rail_layer, cut_2_size, cut_2_size);
    std::int64_t enclosure_2_above = enclosure_along(cut_2, pad_layer_3, cut_2_size, cut_2_size);

    std::int64_t area_3 = 0, area_4 = 0, length_4 = 0;
    for (const DeckRecord* record : rules_->deck().find("min_area", metal_3->name))
        area_3 = std::max(area_3, record->values[0]);
    for (const DeckRecord* record : rules_->deck().find("min_area", metal_4->name))
        area_4 = std::max(area_4, record->values[0]);
    for (const DeckRecord* record : rules_->deck().find("min_length", metal_4->name))
        length_4 = std::max(length_4, record->values[0]);

    std::int64_t pad_3_half = std::max({pad_4_height / 2 + enclosure_3_below, cut_2_size / 2 + enclosure_2_above,
                                        ceil_div(ceil_div(area_3, pad_3_width), 2)});
    std::int64_t space_3 = std::max({metal_3->spacing, rules_->side_space(pad_layer_3)});
    std::int64_t pitch = round_up_even(std::max({cut_3_width + rules_->cut_space(cut_3), cut_2_size + rules_->cut_space(cut_2),
                                                 pad_3_width + space_3}));
    int widest = 1;
    while ((widest + 1) / 2 * pitch <= width / 2)
        widest += 2;

    double ohm_2 = via_2->ohm_per_cut, ohm_3 = via_3->ohm_per_cut;
    double ohm_4 = via_4->ohm_per_cut / std::max(1, via_4->cuts_for(width, cut_4_along));

    for (int count = widest; count >= 1; count -= 2) {
        std::int64_t half_span = (count - 1) / 2 * pitch;
        std::int64_t pad_4_half = std::max({width / 2 + enclosure_4_below, half_span + cut_3_width / 2 + enclosure_3_above,
                                            ceil_div(ceil_div(area_4, pad_4_height), 2), ceil_div(length_4, 2)});
        Box pad_4{position - pad_4_half, rail_y - pad_4_height / 2, position + pad_4_half, rail_y - pad_4_height / 2 + pad_4_height};
        Connection connection;
        connection.kind = Connection::Kind::rail;
        connection.at = rail_y;
        connection.level = rail_metal->level;
        connection.x = position;
        connection.y = rail_y;
        for (int k = 0; k < count; ++k) {
            std::int64_t x = position - half_span + k * pitch;
            Box pad_3{x - pad_3_width / 2, rail_y - pad_3_half, x - pad_3_width / 2 + pad_3_width, rail_y + pad_3_half};
            SupplyVia lower;
            lower.net = rules_->net_name(net);
            lower.cut_layer = via_2->name;
            lower.x = x;
            lower.y = rail_y;
            lower.cut_width = lower.cut_height = cut_2_size;
            Box cut_2_box{x - cut_2_size / 2, rail_y - cut_2_size / 2, x - cut_2_size / 2 + cut_2_size,
                          rail_y - cut_2_size / 2 + cut_2_size};
            lower.below = expanded(cut_2_box, enclosure_2_below, 0);
            lower.above = pad_3;
            if (!contains(rail, lower.below))
                return result;
            connection.vias.push_back(lower);
        }
        for (int k = 0; k < count; ++k) {
            std::int64_t x = position - half_span + k * pitch;
            SupplyVia middle;
            middle.net = rules_->net_name(net);
            middle.cut_layer = via_3->name;
            middle.x = x;
            middle.y = rail_y;
            middle.cut_width = cut_3_width;
            middle.cut_height = pad_4_height;
            Box cut_3_box{x - cut_3_width / 2, pad_4.y1, x - cut_3_width / 2 + cut_3_width, pad_4.y2};
            middle.below = connection.vias[k].above;
            middle.above = expanded(cut_3_box, enclosure_3_above, 0);
            connection.vias.push_back(middle);
        }
        SupplyVia top;
        top.net = rules_->net_name(net);
        top.cut_layer = via_4->name;
        top.x = position;
        top.y = rail_y;
        top.cut_width = width;
        top.cut_height = cut_4_along;
        Box cut_4_box{position - width / 2, pad_4.y1, position - width / 2 + width, pad_4.y2};
        top.below = pad_4;
        top.above = expanded(cut_4_box, 0, enclosure_4_above);
        connection.vias.push_back(top);
        connection.reach = along(top.above, strap_horizontal);

        std::vector<std::pair<int, Box>> straps{{strap_layer, top.above}};
        if (rules_->check_vias(connection.vias, straps, net))
            continue;
        connection.conductance = 1.0 / (ohm_2 / count + ohm_3 / count + ohm_4);
        bool present = true;
        for (const SupplyVia& via : connection.vias)
            present = present && rules_->via_exists(via, net);
        connection.present = present;
        result.push_back(std::move(connection));
        break;
    }
    return result;
}

std::vector<Connection> TrackFinder::connections(int layer, std::int64_t position, std::int64_t width,
                                                 const Span& free, int net) const {
    std::vector<Connection> result;
    const RoutingLayer* metal = rules_->layer(layer).metal;
    bool horizontal = metal->horizontal;
    int level = metal->level;
    Span column_across{position - width / 2, position - width / 2 + width};
    Box column = make_box(horizontal, free, column_across);
    std::set<std::pair<std::int64_t, std::int64_t>> taken;

    for (int side : {+1, -1}) {
        int neighbour = layer_at_level(level + side);
        int cut_layer = cut_between(side > 0 ? level : level - 1);
        if (neighbour < 0 || cut_layer < 0)
            continue;
        const BoxIndex& index = rules_->index(neighbour);
        std::vector<int> found;
        index.query(column, found);
        for (int item : found) {
            const StoredShape& stored = rules_->shape(index.payload(item));
            if (stored.net != net)
                continue;
            if (stored.role != Role::supply && stored.role != Role::macro_pin && stored.role != Role::edit)
                continue;
            const Box& wire = index.box(item);
            Span wire_across = across(wire, horizontal), wire_along = along(wire, horizontal);
            if (wire_across.low > column_across.low || wire_across.high < column_across.high)
                continue;
            if (wire_along.low < free.low || wire_along.high > free.high)
                continue;
            if ((wire_along.low + wire_along.high) % 2 != 0)
                continue;
            std::int64_t at = (wire_along.low + wire_along.high) / 2;
            std::int64_t x = horizontal ? at : position, y = horizontal ? position : at;
            SupplyVia via;
            const Box& lower = side > 0 ? column : wire;
            const Box& upper = side > 0 ? wire : column;
            if (!crossing_via(cut_layer, lower, upper, x, y, via))
                continue;
            via.net = rules_->net_name(net);
            if (!taken.insert({cut_layer, horizontal ? x : y}).second)
                continue;
            if (rules_->check_vias({via}, {{layer, column}}, net))
                continue;
            Connection connection;
            connection.kind = stored.role == Role::macro_pin ? Connection::Kind::macro_pin : Connection::Kind::crossing;
            connection.at = at;
            connection.reach = along(side > 0 ? via.below : via.above, horizontal);
            connection.vias.push_back(via);
            connection.conductance = via_conductance(via);
            connection.level = level + side;
            connection.x = x;
            connection.y = y;
            connection.present = rules_->via_exists(via, net);
            result.push_back(std::move(connection));
        }
    }

    // stacks down to the rails of the lowest supply layer above the cells
    if (level - 3 >= 1 && !horizontal) {
        int rail_layer = layer_at_level(level - 3);
        if (rail_layer >= 0 && rules_->layer(rail_layer).metal->horizontal) {
            const BoxIndex& index = rules_->index(rail_layer);
            std::vector<int> found;
            index.query(column, found);
            for (int item : found) {
                const StoredShape& stored = rules_->shape(index.payload(item));
                if (stored.net != net || stored.role != Role::supply)
                    continue;
                const Box& rail = index.box(item);
                if (rail.x1 > column_across.low - width || rail.x2 < column_across.high + width)
                    continue;
                if (rail.y1 < free.low || rail.y2 > free.high)
                    continue;
                for (Connection& connection : rail_stacks(layer, position, width, rail, net)) {
                    if (connection.reach.low < free.low || connection.reach.high > free.high)
                        continue;
                    result.push_back(std::move(connection));
                }
            }
        }
    }

    std::sort(result.begin(), result.end(), [](const Connection& a, const Connection& b) { return a.at < b.at; });

    // Each connection above was checked alone, so two of them can break the spacing between each other, as bar
    // cuts onto wires on neighbouring tracks do. A connection that fails beside the ones kept before it is
    // left out, so any subset of the result passes as one group
    if (!joint_connections_)
        return result;
    std::vector<Box> reaches;
    std::vector<Connection> clear;
    for (Connection& connection : result) {
        Box reach = connection.vias.front().below;
        std::int64_t margin = 0;
        for (const SupplyVia& via : connection.vias) {
            reach = bounding(reach, bounding(via.below, via.above));
            const CutLayer* cut = rules_->tech().cut_layer(via.cut_layer);
            for (const std::string& name : {cut->name, cut->below, cut->above})
                margin = std::max(margin, rules_->max_clearance(rules_->layer_id(name)));
        }
        reach = expanded(reach, margin);
        if (!connection.present) {
            std::vector<SupplyVia> vias;
            for (std::size_t k = 0; k < clear.size(); ++k)
                if (!clear[k].present && touches(reach, reaches[k]))
                    vias.insert(vias.end(), clear[k].vias.begin(), clear[k].vias.end());
            if (!vias.empty()) {
                vias.insert(vias.end(), connection.vias.begin(), connection.vias.end());
                if (rules_->check_vias(vias, {{layer, column}}, net))
                    continue;
            }
        }
        reaches.push_back(reach);
        clear.push_back(std::move(connection));
    }
    return clear;
}

std::vector<Candidate> TrackFinder::candidates(int layer, std::int64_t position, std::int64_t width, const Span& free,
                                               int net, std::int64_t longest) const {
    std::vector<Candidate> result;
    std::vector<Connection> joins = connections(layer, position, width, free, net);
    if (joins.size() < 2)
        return result;
    const RoutingLayer* metal = rules_->layer(layer).metal;
    bool horizontal = metal->horizontal;
    std::int64_t shortest = 0;
    for (const DeckRecord* record : rules_->deck().find("min_length", metal->name))
        shortest = std::max(shortest, record->values[0]);

    // pieces run from one crossing of the grid to the next
    std::vector<std::pair<std::size_t, std::size_t>> pieces;
    std::size_t start = 0;
    for (std::size_t i = 1; i < joins.size(); ++i) {
        bool anchor = joins[i].kind == Connection::Kind::crossing;
        if (anchor || i + 1 == joins.size()) {
            pieces.emplace_back(start, i);
            start = i;
        }
    }
    std::vector<std::pair<std::size_t, std::size_t>> bounded;
    for (auto [first, last] : pieces) {
        std::size_t begin = first;
        for (std::size_t i = first + 1; i <= last; ++i) {
            if (joins[i].reach.high - joins[begin].reach.low > longest && i - 1 > begin) {
                bounded.emplace_back(begin, i - 1);
                begin = i - 1;
            }
        }
        if (last > begin)
            bounded.emplace_back(begin, last);
    }

    // a strap end that falls beside another line's end is moved out, or the end connection is let go
    std::int64_t step = std::max(rules_->end_space(layer), metal->spacing) + metal->width;
    auto fit = [&](std::size_t first, std::size_t last, Box& strap) {
        Span reach{joins[first].reach.low, joins[first].reach.high};
        for (std::size_t i = first; i <= last; ++i) {
            reach.low = std::min(reach.low, joins[i].reach.low);
            reach.high = std::max(reach.high, joins[i].reach.high);
        }
        if (reach.length() < shortest) {
            std::int64_t grow = shortest - reach.length();
            reach.low -= grow / 2;
            reach.high += grow - grow / 2;
        }
        for (int low_step = 0; low_step < 3; ++low_step)
            for (int high_step = 0; high_step < 3; ++high_step) {
                Span tried{reach.low - low_step * step, reach.high + high_step * step};
                if (tried.low < free.low || tried.high > free.high)
                    continue;
                strap = make_box(horizontal, tried, {position - width / 2, position - width / 2 + width});
                if (!rules_->check_strap(layer, strap, net))
                    return true;
            }
        return false;
    };

    for (auto [first, last] : bounded) {
        Box strap;
        std::size_t begin = first, end = last;
        bool found = fit(begin, end, strap);
        if (!found && end - begin >= 2)
            found = fit(begin + 1, end, strap) ? (++begin, true) : fit(begin, end - 1, strap) ? (--end, true) : false;
        if (!found)
            continue;
        Candidate candidate;
        candidate.net = net;
        candidate.layer = layer;
        candidate.position = position;
        candidate.width = width;
        candidate.strap = strap;
        candidate.connections.assign(joins.begin() + static_cast<std::ptrdiff_t>(begin),
                                     joins.begin() + static_cast<std::ptrdiff_t>(end) + 1);
        result.push_back(std::move(candidate));
    }
    return result;
}

}  // namespace doily
