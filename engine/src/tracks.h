#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "export.h"
#include "geometry.h"
#include "rules.h"

namespace doily {

struct BlockedSpan {
    Span along;
    Cause cause = Cause::shape;
};

// where a strap of a given width may run on one track
struct FreeTrack {
    int layer = -1;
    std::int64_t position = 0;  // across, the track's line
    std::int64_t width = 0;
    std::vector<Span> free;     // along; the strap body may lie anywhere inside one
};

// a via or via stack that joins a strap to one point of its net's grid
struct Connection {
    enum class Kind { crossing, rail, macro_pin };
    Kind kind = Kind::crossing;
    std::int64_t at = 0;  // along the strap
    Span reach;           // along extent the strap must cover to hold the via's landing
    std::vector<SupplyVia> vias;                 // bottom up
    double conductance = 0.0;                    // siemens, from the strap to the grid point
    int level = 0;                               // routing level of the grid point
    std::int64_t x = 0, y = 0;                   // the grid point
    bool present = false;                        // the same via stands there already
};

// a strap on a free track with every via that joins it to its net's grid
struct Candidate {
    int net = -1;     // net id of the rules
    int layer = -1;   // layer id of the rules
    std::int64_t position = 0, width = 0;
    Box strap;
    std::vector<Connection> connections;
};

// what blocks the tracks around a point, for the reason of an unfixed hot spot
class ReasonMap {
public:
    void add(bool horizontal, std::int64_t position, std::vector<BlockedSpan> spans);
    void seal();  // after the last add, before any reason
    bool empty() const { return tracks_.empty(); }

    // no_free_track, blockage or critical_route, by the track length each blocks in a square around the point
    std::string reason(std::int64_t x, std::int64_t y, std::int64_t half_window) const;

private:
    struct Track {
        bool horizontal = false;
        std::int64_t position = 0;
        std::vector<BlockedSpan> spans;
    };
    std::vector<Track> tracks_;
};

// the change-list rows of a candidate: its strap, then the vias of every connection not already in place
std::vector<Edit> candidate_rows(const Candidate& candidate, const LayoutRules& rules);

class TrackFinder {
public:
    TrackFinder(const Export& data, const LayoutRules& rules);

    // track lines of a routing layer along its preferred direction, inside the die
    std::vector<std::int64_t> positions(int layer) const;

    // free along-intervals for a strap of the width centred on the line; blocked spans with their cause if asked
    FreeTrack free_track(int layer, std::int64_t position, std::int64_t width, std::vector<BlockedSpan>* blocked) const;

    // every legal connection of a strap column on a free interval to its net's grid
    std::vector<Connection> connections(int layer, std::int64_t position, std::int64_t width, const Span& free,
                                        int net) const;

    // strap candidates on one free interval, split at the crossings of the net's grid
    std::vector<Candidate> candidates(int layer, std::int64_t position, std::int64_t width, const Span& free, int net,
                                      std::int64_t longest) const;

    // a via across a crossing, its cuts as wide as the upper metal; none where no cut class fits
    bool crossing_via(int cut_layer, const Box& lower, const Box& upper, std::int64_t x, std::int64_t y,
                      SupplyVia& via) const;

    // a stack from a strap down to a rail with pads between, the widest that fits first
    std::vector<Connection> rail_stacks(int strap_layer, std::int64_t position, std::int64_t width, const Box& rail,
                                        int net) const;

    double via_conductance(const SupplyVia& via) const;
    const Box& die() const { return die_; }

    // The connections of one strap are checked against each other as well. The planner sets this; the baseline
    // policy does not, since the owner's script is recorded as it was first run and refuses such a strap whole
    void set_joint_connections(bool on) { joint_connections_ = on; }

private:
    bool joint_connections_ = false;
    const Export* data_;
    const LayoutRules* rules_;
    Box die_;

    int layer_at_level(int level) const;
    int cut_between(int lower_level) const;
    std::int64_t enclosure_along(int cut_layer, int metal_layer, std::int64_t cut_short, std::int64_t cut_long) const;
};

// free track length of one layer for one net, or for the union of the nets; database units
struct FreeLength {
    std::int64_t free = 0, near = 0;                // layout rules only
    std::int64_t free_timing = 0, near_timing = 0;  // and the keep-outs beside critical nets
};

struct LayerFreeLength {
    std::string layer;
    bool horizontal = false;
    int tracks = 0;
    std::int64_t width = 0;         // narrowest strap width the layer allows
    std::int64_t track_length = 0;  // tracks times the die's extent along them
    std::vector<std::pair<std::string, FreeLength>> nets;  // supply nets in the grid file's order
    FreeLength all;
};

// free length on each named layer, with the part whose centre line lies within near of a supply pin box of the
// net; rules carry the planner's critical nets. Throws InputError for a layer the export does not hold.
std::vector<LayerFreeLength> free_track_lengths(const Export& data, const LayoutRules& rules,
                                                const TrackFinder& finder, const std::vector<std::string>& layers,
                                                std::int64_t near);

}  // namespace doily
