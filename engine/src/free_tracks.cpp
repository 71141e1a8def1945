#include <algorithm>
#include <set>

#include "tracks.h"

namespace doily {

namespace {

using Spans = std::vector<Span>;

// sorted, with overlapping and touching spans joined and empty ones dropped
Spans merged(Spans spans) {
    std::sort(spans.begin(), spans.end(), [](const Span& a, const Span& b) { return a.low < b.low; });
    Spans result;
    for (const Span& span : spans) {
        if (span.length() <= 0)
            continue;
        if (!result.empty() && span.low <= result.back().high)
            result.back().high = std::max(result.back().high, span.high);
        else
            result.push_back(span);
    }
    return result;
}

Spans complement(const Spans& blocked, const Span& range) {
    Spans result;
    std::int64_t cursor = range.low;
    for (const Span& span : merged(blocked)) {
        if (span.low > cursor)
            result.push_back({cursor, std::min(span.low, range.high)});
        cursor = std::max(cursor, span.high);
        if (cursor >= range.high)
            break;
    }
    if (cursor < range.high)
        result.push_back({cursor, range.high});
    return merged(result);
}

// both merged
Spans intersect(const Spans& a, const Spans& b) {
    Spans result;
    std::size_t i = 0, j = 0;
    while (i < a.size() && j < b.size()) {
        Span common{std::max(a[i].low, b[j].low), std::min(a[i].high, b[j].high)};
        if (common.length() > 0)
            result.push_back(common);
        if (a[i].high < b[j].high)
            ++i;
        else
            ++j;
    }
    return result;
}

std::int64_t total(const Spans& spans) {
    std::int64_t sum = 0;
    for (const Span& span : spans)
        sum += span.length();
    return sum;
}

std::int64_t floor_to(std::int64_t value, std::int64_t step) {
    std::int64_t q = value / step;
    if (value % step != 0 && value < 0)
        --q;
    return q * step;
}

// spans a strap body can fill: inside the range, clear of the blocked spans, ends on the manufacturing grid,
// and no shorter than the shortest strap
Spans usable(const Spans& blocked, const Span& range, std::int64_t grid, std::int64_t shortest) {
    Spans result;
    for (Span span : complement(blocked, range)) {
        if (grid > 1) {
            span.low = -floor_to(-span.low, grid);
            span.high = floor_to(span.high, grid);
        }
        if (span.length() > 0 && span.length() >= shortest)
            result.push_back(span);
    }
    return result;
}

struct LineLength {
    std::int64_t free = 0, free_timing = 0;
    std::vector<std::int64_t> near, near_timing;  // by net, then the union last
};

}  // namespace

std::vector<LayerFreeLength> free_track_lengths(const Export& data, const LayoutRules& rules,
                                                const TrackFinder& finder, const std::vector<std::string>& layers,
                                                std::int64_t near) {
    std::set<std::string> used;
    for (const SupplyWire& wire : data.grid.wires)
        used.insert(wire.layer);
    for (const PinBox& pin : data.grid.pins)
        used.insert(pin.layer);
    for (const Shape& shape : data.shapes)
        used.insert(shape.layer);

    std::vector<LayerFreeLength> result;
    for (const std::string& name : layers) {
        int layer = rules.layer_id(name);
        if (layer < 0 || !rules.layer(layer).metal)
            throw InputError(name + " is not a routing layer of the export");

        // the files name no layer list, so a layer with no shape at all is taken as one the export left out
        if (!used.count(name))
            throw InputError("the export holds no shape on " + name + ", so its free tracks cannot be judged");

        const RoutingLayer* metal = rules.layer(layer).metal;
        std::vector<std::int64_t> widths = rules.strap_widths(layer);
        std::vector<std::int64_t> lines = finder.positions(layer);
        if (widths.empty())
            throw InputError("no strap width of " + name + " passes the width rules");
        if (lines.empty())
            throw InputError(name + " has no track inside the die");

        // the technology's pitch stands in only where the tracks file gives the layer no track at all
        bool listed = false;
        for (const TrackGrid& grid : data.tracks)
            listed = listed || (grid.layer == name && grid.vertical != metal->horizontal && grid.count > 0);
        if (listed) {
            Span range = across(data.grid.die, metal->horizontal);
            bool inside = false;
            for (const TrackGrid& grid : data.tracks)
                if (grid.layer == name && grid.vertical != metal->horizontal)
                    for (int k = 0; k < grid.count && !inside; ++k) {
                        std::int64_t line = grid.origin + k * grid.step;
                        inside = line > range.low && line < range.high;
                    }
            if (!inside)
                throw InputError("the tracks file gives " + name + " no track inside the die");
        }

        LayerFreeLength entry;
        entry.layer = name;
        entry.horizontal = metal->horizontal;
        entry.tracks = static_cast<int>(lines.size());
        entry.width = widths.front();
        bool horizontal = metal->horizontal;
        std::int64_t width = entry.width;
        Span die_along = along(data.grid.die, horizontal), die_across = across(data.grid.die, horizontal);
        entry.track_length = entry.tracks * die_along.length();

        std::int64_t shortest = 0, area = 0;
        for (const DeckRecord* record : rules.deck().find("min_length", name))
            shortest = std::max(shortest, record->values[0]);
        for (const DeckRecord* record : rules.deck().find("min_area", name))
            area = std::max(area, record->values[0]);
        shortest = std::max(shortest, (area + width - 1) / width);
        std::int64_t grid = std::max<std::int64_t>(1, data.tech.manufacturing_grid);

        // the rules keep every edit a micron clear of the block's supply pin boxes, but hold that keep-out
        // privately, so it is repeated here and must change with theirs
        std::vector<Box> keep_outs;
        for (const PinBox& pin : data.grid.pins)
            keep_outs.push_back(expanded(pin.box, data.dbu));

        std::size_t nets = data.grid.supplies.size();
        std::vector<std::vector<Box>> near_boxes(nets);
        for (const PinBox& pin : data.grid.pins)
            for (std::size_t n = 0; n < nets; ++n)
                if (data.grid.supplies[n].name == pin.net)
                    near_boxes[n].push_back(expanded(pin.box, near));

        std::vector<LineLength> per_line(lines.size());
#pragma omp parallel for schedule(dynamic, 8)
        for (std::size_t i = 0; i < lines.size(); ++i) {
            std::int64_t line = lines[i];
            LineLength& length = per_line[i];
            length.near.assign(nets + 1, 0);
            length.near_timing.assign(nets + 1, 0);
            Span column{line - width / 2, line - width / 2 + width};
            if (column.low < die_across.low || column.high > die_across.high || column.low % grid != 0 ||
                column.high % grid != 0)
                continue;

            std::vector<BlockedSpan> blocked;
            finder.free_track(layer, line, width, &blocked);
            Spans layout_blocked, timing_blocked;
            for (const BlockedSpan& span : blocked) {
                timing_blocked.push_back(span.along);
                if (span.cause != Cause::critical)
                    layout_blocked.push_back(span.along);
            }
            for (const Box& keep_out : keep_outs) {
                Span keep_across = across(keep_out, horizontal);
                if (keep_across.low < column.high && column.low < keep_across.high) {
                    layout_blocked.push_back(along(keep_out, horizontal));
                    timing_blocked.push_back(along(keep_out, horizontal));
                }
            }
            Spans layout_free = usable(layout_blocked, die_along, grid, shortest);
            Spans timing_free = usable(timing_blocked, die_along, grid, shortest);
            length.free = total(layout_free);
            length.free_timing = total(timing_free);

            // windows along the line within the distance of a pin box, by net and for every net together
            Spans all_windows;
            for (std::size_t n = 0; n <= nets; ++n) {
                Spans windows;
                if (n < nets) {
                    for (const Box& box : near_boxes[n]) {
                        Span box_across = across(box, horizontal);
                        if (box_across.low <= line && line <= box_across.high)
                            windows.push_back(along(box, horizontal));
                    }
                    all_windows.insert(all_windows.end(), windows.begin(), windows.end());
                } else {
                    windows = all_windows;
                }
                windows = merged(windows);
                length.near[n] = total(intersect(layout_free, windows));
                length.near_timing[n] = total(intersect(timing_free, windows));
            }
        }

        // the track search does not depend on the net, so each net and the union share the free length
        entry.nets.resize(nets);
        for (std::size_t n = 0; n < nets; ++n)
            entry.nets[n].first = data.grid.supplies[n].name;
        for (const LineLength& length : per_line) {
            for (std::size_t n = 0; n <= nets; ++n) {
                FreeLength& sum = n < nets ? entry.nets[n].second : entry.all;
                sum.free += length.free;
                sum.free_timing += length.free_timing;
                sum.near += length.near[n];
                sum.near_timing += length.near_timing[n];
            }
        }
        result.push_back(std::move(entry));
    }
    return result;
}

}  // namespace doily
