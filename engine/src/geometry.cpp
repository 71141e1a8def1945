#include "geometry.h"

namespace doily {

BoxIndex::BoxIndex(const Box& extent, std::int64_t bin) : extent_(extent), bin_(std::max<std::int64_t>(bin, 1)) {
    columns_ = static_cast<int>(std::max<std::int64_t>(1, (extent.x2 - extent.x1 + bin_ - 1) / bin_));
    rows_ = static_cast<int>(std::max<std::int64_t>(1, (extent.y2 - extent.y1 + bin_ - 1) / bin_));
    buckets_.resize(static_cast<std::size_t>(columns_) * rows_);
}

int BoxIndex::column(std::int64_t x) const {
    std::int64_t c = (x - extent_.x1) / bin_;
    return static_cast<int>(std::clamp<std::int64_t>(c, 0, columns_ - 1));
}

int BoxIndex::row(std::int64_t y) const {
    std::int64_t r = (y - extent_.y1) / bin_;
    return static_cast<int>(std::clamp<std::int64_t>(r, 0, rows_ - 1));
}

int BoxIndex::insert(const Box& box, int payload) {
    int item = static_cast<int>(boxes_.size());
    boxes_.push_back(box);
    payloads_.push_back(payload);
    alive_.push_back(1);
    for (int r = row(box.y1); r <= row(box.y2); ++r)
        for (int c = column(box.x1); c <= column(box.x2); ++c)
            buckets_[static_cast<std::size_t>(r) * columns_ + c].push_back(item);
    return item;
}

void BoxIndex::query(const Box& area, std::vector<int>& found) const {
    found.clear();
    if (buckets_.empty())
        return;
    int c1 = column(area.x1), c2 = column(area.x2), r1 = row(area.y1), r2 = row(area.y2);
    for (int r = r1; r <= r2; ++r)
        for (int c = c1; c <= c2; ++c)
            for (int item : buckets_[static_cast<std::size_t>(r) * columns_ + c]) {
                if (!alive_[item] || !touches(boxes_[item], area))
                    continue;
                // report an item only from the first bucket that both it and the area cover
                const Box& box = boxes_[item];
                if ((c > c1 && column(box.x1) < c) || (r > r1 && row(box.y1) < r))
                    continue;
                found.push_back(item);
            }
    std::sort(found.begin(), found.end());
}

}  // namespace doily
