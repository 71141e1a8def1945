#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <vector>

#include "export.h"

namespace doily {

inline bool valid(const Box& box) { return box.x2 > box.x1 && box.y2 > box.y1; }

// open interiors share area
inline bool overlaps(const Box& a, const Box& b) {
    return a.x1 < b.x2 && b.x1 < a.x2 && a.y1 < b.y2 && b.y1 < a.y2;
}

// closed boxes meet, edges and corners included
inline bool touches(const Box& a, const Box& b) {
    return a.x1 <= b.x2 && b.x1 <= a.x2 && a.y1 <= b.y2 && b.y1 <= a.y2;
}

inline bool contains(const Box& outer, const Box& inner) {
    return outer.x1 <= inner.x1 && outer.y1 <= inner.y1 && inner.x2 <= outer.x2 && inner.y2 <= outer.y2;
}

inline bool contains_point(const Box& box, std::int64_t x, std::int64_t y) {
    return box.x1 <= x && x <= box.x2 && box.y1 <= y && y <= box.y2;
}

inline Box expanded(const Box& box, std::int64_t dx, std::int64_t dy) {
    return {box.x1 - dx, box.y1 - dy, box.x2 + dx, box.y2 + dy};
}

inline Box expanded(const Box& box, std::int64_t margin) { return expanded(box, margin, margin); }

inline Box intersection(const Box& a, const Box& b) {
    return {std::max(a.x1, b.x1), std::max(a.y1, b.y1), std::min(a.x2, b.x2), std::min(a.y2, b.y2)};
}

inline Box bounding(const Box& a, const Box& b) {
    return {std::min(a.x1, b.x1), std::min(a.y1, b.y1), std::max(a.x2, b.x2), std::max(a.y2, b.y2)};
}

// gaps between two boxes along each axis, zero where their projections meet
inline std::int64_t gap_x(const Box& a, const Box& b) { return std::max<std::int64_t>({0, b.x1 - a.x2, a.x1 - b.x2}); }
inline std::int64_t gap_y(const Box& a, const Box& b) { return std::max<std::int64_t>({0, b.y1 - a.y2, a.y1 - b.y2}); }

// euclidean edge-to-edge distance
inline double distance(const Box& a, const Box& b) {
    double dx = static_cast<double>(gap_x(a, b));
    double dy = static_cast<double>(gap_y(a, b));
    return std::sqrt(dx * dx + dy * dy);
}

inline double distance_to_point(const Box& box, std::int64_t x, std::int64_t y) {
    double dx = static_cast<double>(std::max<std::int64_t>({0, box.x1 - x, x - box.x2}));
    double dy = static_cast<double>(std::max<std::int64_t>({0, box.y1 - y, y - box.y2}));
    return std::sqrt(dx * dx + dy * dy);
}

// length over which two boxes run side by side, negative where their projections miss
inline std::int64_t parallel_run(const Box& a, const Box& b) {
    std::int64_t run_x = std::min(a.x2, b.x2) - std::max(a.x1, b.x1);
    std::int64_t run_y = std::min(a.y2, b.y2) - std::max(a.y1, b.y1);
    if (gap_x(a, b) > 0 && gap_y(a, b) == 0)
        return run_y;
    if (gap_y(a, b) > 0 && gap_x(a, b) == 0)
        return run_x;
    return std::max(run_x, run_y);
}

inline std::int64_t short_side(const Box& box) { return std::min(box.width(), box.height()); }
inline std::int64_t long_side(const Box& box) { return std::max(box.width(), box.height()); }

inline std::int64_t center_x(const Box& box) { return (box.x1 + box.x2) / 2; }
inline std::int64_t center_y(const Box& box) { return (box.y1 + box.y2) / 2; }

// along and across coordinates of a box on a layer with the given preferred direction
struct Span {
    std::int64_t low = 0, high = 0;
    std::int64_t length() const { return high - low; }
};
inline Span along(const Box& box, bool horizontal) { return horizontal ? Span{box.x1, box.x2} : Span{box.y1, box.y2}; }
inline Span across(const Box& box, bool horizontal) { return horizontal ? Span{box.y1, box.y2} : Span{box.x1, box.x2}; }
inline Box make_box(bool horizontal, Span along_span, Span across_span) {
    return horizontal ? Box{along_span.low, across_span.low, along_span.high, across_span.high}
                      : Box{across_span.low, along_span.low, across_span.high, along_span.high};
}

// bucket grid over one layer; items are appended and can be switched off, never moved
class BoxIndex {
public:
    BoxIndex() = default;
    BoxIndex(const Box& extent, std::int64_t bin);

    int insert(const Box& box, int payload);
    void disable(int item) { alive_[item] = 0; }
    bool alive(int item) const { return alive_[item] != 0; }
    const Box& box(int item) const { return boxes_[item]; }
    int payload(int item) const { return payloads_[item]; }
    int size() const { return static_cast<int>(boxes_.size()); }

    // live items whose closed box meets the area, each once, in insertion order; safe from several threads
    void query(const Box& area, std::vector<int>& found) const;

private:
    Box extent_;
    std::int64_t bin_ = 1;
    int columns_ = 0, rows_ = 0;
    std::vector<Box> boxes_;
    std::vector<int> payloads_;
    std::vector<char> alive_;
    std::vector<std::vector<int>> buckets_;

    int column(std::int64_t x) const;
    int row(std::int64_t y) const;
};

}  // namespace doily
