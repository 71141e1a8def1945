#pragma once

#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <unordered_map>
#include <vector>

#include "export.h"
#include "geometry.h"

namespace doily {

// one record of the deck rule table; values are in the export's database units
struct DeckRecord {
    std::string kind;
    std::string layer;
    std::string other;  // second layer or a keyword, where the record has one
    std::vector<std::int64_t> values;
    std::string rule;
};

struct DeckRules {
    std::vector<DeckRecord> records;
    std::vector<const DeckRecord*> find(const std::string& kind, const std::string& layer) const;
};

// throws InputError on any format fault; values are scaled to dbu, and must land on it exactly
DeckRules read_deck_rules(const std::string& path, int dbu);

// what stopped a shape, for the unfixed hot spots
enum class Cause { none, shape, blockage, critical };

struct Violation {
    std::string rule;  // deck rule name, or the technology rule that failed
    std::string detail;
    Cause cause = Cause::none;
    bool own_metal = false;  // a blockage or obstruction over a shape that lies inside its own net's metal
    explicit operator bool() const { return cause != Cause::none; }
    std::string text() const { return detail.empty() ? rule : rule + " (" + detail + ")"; }
};

// what a stored shape is, for the checks and for the reasons
enum class Role : unsigned char { signal, pin, supply, supply_via, macro_pin, obstruction, blockage, edit, edit_via };

struct StoredShape {
    Role role = Role::signal;
    int net = -1;       // net id of wires, pins, supply shapes and edits; -1 for obstructions and blockages
    int instance = -1;  // owner of obstructions and macro pins
    bool dont_touch = false;
    bool critical = false;
    bool clock = false;
};

struct LayerInfo {
    std::string name;
    bool routing = true;
    int level = 0;
    const RoutingLayer* metal = nullptr;
    const CutLayer* cut = nullptr;
};

// metal and cut shapes of an edit group, flattened
struct GroupShape {
    int layer = -1;
    Box box;
    int via = -1;  // the via the shape comes from, -1 for a strap
    bool cut = false;
};

// how far the keep-out of a listed net reaches: the extractor's context. OpenRCX takes up to ten tracks of
// lateral context on a wire's own layer and five levels of vertical context by default (its extract_parasitics
// -cc_model and -context_depth), so an edit inside that reach can change the net's extracted capacitance
struct CrossingReach {
    int levels = 5;  // routing levels below and above a listed wire whose edits may not overlap it in plan view
    int tracks = 10;  // tracks of the wire's own layer on either side that its edits keep clear of
};

// layout legality of edits against an export and the edits kept so far
class LayoutRules {
public:
    // critical_nets get the keep-out beside their wires; crossing_nets the keep-out of the extractor's reach:
    // over and under them within reach.levels, and reach.tracks beside them on their own layer
    LayoutRules(const Export& data, const DeckRules& deck, const std::set<std::string>& critical_nets,
                const std::set<std::string>& crossing_nets = {}, CrossingReach reach = {});

    const Tech& tech() const { return *tech_; }
    const DeckRules& deck() const { return deck_; }
    int layer_id(const std::string& name) const;
    const LayerInfo& layer(int id) const { return layers_[id]; }
    int net_id(const std::string& name) const;
    const std::string& net_name(int id) const { return net_names_[id]; }
    const BoxIndex& index(int layer) const { return indexes_[layer]; }
    const BoxIndex& crossing_index(int layer) const { return crossing_[layer]; }  // grown by the layer's pitch
    const BoxIndex& beside_index(int layer) const { return beside_[layer]; }  // grown by reach.tracks pitches
    const std::vector<int>& crossing_layers(int layer) const { return crossing_layers_[layer]; }
    const StoredShape& shape(int payload) const { return shapes_[payload]; }
    std::int64_t max_clearance(int layer) const;

    // required spacing between two metal shapes of the given widths and parallel run on a layer
    std::int64_t spacing(int layer, std::int64_t width, std::int64_t other_width, std::int64_t run) const;
    std::int64_t end_of_line_space(int layer, std::int64_t edge) const;
    std::int64_t end_space(int layer) const;   // deck spacing between facing line ends
    std::int64_t side_space(int layer) const;  // deck spacing between facing sides
    std::int64_t cut_space(int layer) const;   // largest cut spacing of the technology and the deck

    // widths the layer allows for a strap, ascending, by the width table and the deck
    std::vector<std::int64_t> strap_widths(int layer) const;
    Violation check_width(int layer, const Box& box, bool horizontal) const;

    // a strap box on its own against every stored shape; the keep-out beside critical nets included
    Violation check_strap(int layer, const Box& box, int net) const;

    // vias of a group, with the group's straps taken as already checked
    Violation check_vias(const std::vector<SupplyVia>& vias, const std::vector<std::pair<int, Box>>& straps,
                         int net) const;

    // every row of a group: straps, vias, and that the group joins its own net's grid
    Violation check_group(const std::vector<Edit>& rows) const;

    // an identical via of the net stands at the place already
    bool via_exists(const SupplyVia& via, int net) const;

    // kept rows become shapes that later edits must clear
    void commit(const std::vector<Edit>& rows);
    int committed() const { return committed_; }

    // the rows committed since a mark are taken out again by a rollback to it
    struct Mark {
        std::size_t items = 0, vias = 0;
    };
    Mark mark() const { return {journal_.size(), via_journal_.size()}; }
    void rollback(const Mark& mark);

    // cuts of a via as boxes
    static std::vector<Box> cut_boxes(const SupplyVia& via);

    // largest own-net shape at a level that contains the box, as an index item, -1 where none
    int own_metal_containing(int layer, const Box& box, int net) const;

    // the box lies on a supply pin of its own net of the macro
    bool on_own_pin(int layer, const Box& box, int net, int instance) const;

    // Via landings inside their own net's metal are held to routing blockages and macro obstructions as well,
    // and a blockage failure says whether its shape lay inside that metal. The planner and replay set this, so
    // that a list replayed on its own export keeps every row. The baseline policy does not, since the owner's
    // script is recorded as it was first run
    void set_blockages_over_own_metal(bool on) { blockages_over_own_metal_ = on; }

private:
    const Tech* tech_;
    DeckRules deck_;
    std::vector<LayerInfo> layers_;
    std::unordered_map<std::string, int> layer_ids_;
    std::unordered_map<std::string, int> net_ids_;
    std::vector<std::string> net_names_;
    std::vector<BoxIndex> indexes_;
    std::vector<BoxIndex> crossing_;  // wires and pins of the crossing nets, payload the net id
    std::vector<BoxIndex> beside_;    // the same, grown by the lateral reach, for edits on their own layer
    std::vector<std::vector<int>> crossing_layers_;  // routing layers within the vertical reach below and above
    std::vector<StoredShape> shapes_;
    std::vector<std::int64_t> clearance_;
    std::map<std::tuple<int, std::int64_t, std::int64_t>, std::vector<int>> vias_at_;  // by cut layer and origin, into stored_vias_
    std::vector<SupplyVia> stored_vias_;
    std::unordered_map<std::string, int> instance_ids_;
    std::vector<std::vector<int>> instance_pins_;  // macro pin payloads per instance
    std::unordered_map<int, std::pair<int, Box>> macro_pin_boxes_;  // payload -> layer and box
    int committed_ = 0;
    std::vector<std::pair<int, int>> journal_;  // layer and index item of every committed shape
    std::vector<std::tuple<int, std::int64_t, std::int64_t>> via_journal_;
    std::vector<Box> supply_pins_;  // block supply pin boxes grown by the keep-out
    bool blockages_over_own_metal_ = false;

    Violation near_supply_pin(const Box& box) const;
    bool stopped_by(int layer, const Box& box, int net, int item) const;
    Violation blocked(int layer, const Box& box, int net, const StoredShape& stored) const;
    Violation check_blockages(int layer, const Box& box, int net) const;

    int add_layer(const std::string& name);
    int intern_net(const std::string& name);
    int store(int layer, const Box& box, const StoredShape& shape);

    Violation check_metal(int layer, const Box& box, int net, const std::vector<GroupShape>& group,
                          bool check_body) const;
    Violation check_cut(int layer, const Box& box, const std::vector<GroupShape>& group) const;
    Violation check_crossing(int layer, const Box& box) const;
    Violation check_deck_space(int layer, const Box& box, const Box& other) const;
    Violation check_end_of_line(int layer, const Box& box, const Box& other) const;
    Violation check_enclosure(int cut_layer, const Box& cut, const Box& below, const Box& above, int net,
                              const std::vector<GroupShape>& group) const;
    Box merged_metal(int layer, const Box& landing, int net, const std::vector<GroupShape>& group) const;
};

}  // namespace doily
