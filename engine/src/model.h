#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <utility>
#include <vector>

#include "export.h"
#include "solver.h"

namespace doily {

struct ModelNode {
    int level = 0;  // routing level of the metal the node lies on; 0 for the own node of an instance with several pin boxes
    std::int64_t x = 0, y = 0;
    bool source = false;  // covered by a supply pin box, held at zero drop
};

struct LoadTap {
    int node = 0;
    double share = 0.0;  // of the instance's current; the taps of one instance sum to one
};

// a resistor of this conductance or more (2 mOhm or less, such as the 1 mOhm link from a macro's own node
// to each pin shape) joins its two nodes into one network node, since terms thousands of times the loads in
// those rows would hold their residual above the solve tolerance by rounding alone
constexpr double near_ideal_siemens = 500.0;

// one supply net as a resistor graph, before the source nodes are eliminated
class NetModel {
public:
    std::string net;
    bool power = true;
    double volts = 0.0;

    std::vector<ModelNode> nodes;
    std::vector<Resistor> resistors;           // between model nodes
    std::vector<std::vector<LoadTap>> taps;    // per instance, in the loads file's order; empty if the instance has no pin on this net
    std::vector<double> instance_amperes;      // per instance

    // node of this net on a routing level at (x, y), on an existing wire of the net; splits the wire's
    // segment there if needed; -1 where no wire of the net covers the point
    int node_at(int level, std::int64_t x, std::int64_t y);

    // adds a strap or a via of this net; the strap joins every node of the net that it covers on its level,
    // and the bars that either touches have their nodes merged again as a build of the edited export would
    void add_strap(const Tech& tech, const std::string& layer, const Box& box);
    void add_via(const Tech& tech, const SupplyVia& via);

    // trial edits: checkpoint, then roll back everything added since
    std::size_t checkpoint() const;
    void rollback(std::size_t mark);

    // eliminates the source nodes into pad conductances and joins the nodes of every resistor at or above
    // contraction_siemens into one network node; index maps model nodes to network nodes (-1 for sources)
    Network network(std::vector<int>& index, double contraction_siemens = near_ideal_siemens) const;

    // total current of the instances that have a tap on this net, in amperes
    double total_load() const;

    // via cuts, pins and links off both centre lines of their bar that keep a node of their own after merging,
    // as bar and position along it, ascending; the flow's analysis keeps such a node where it lies and chains
    // the bar's nodes around it by nearest neighbour, which leaves out a piece of the bar
    std::vector<std::pair<int, std::int64_t>> off_centre_nodes() const;

private:
    friend class ModelBuilder;

    // one rectangle of metal, modelled along its long axis
    struct Bar {
        int level = 0;
        bool horizontal = true;
        Box box;
        std::int64_t center = 0;  // of the short side, where the nodes lie
        std::int64_t width = 0;
        std::vector<std::int64_t> positions;  // of the nodes along the long axis, ascending
        std::vector<int> nodes;
        std::vector<int> segments;  // resistor between nodes k and k + 1
        std::vector<int> taps;      // tap points, by position

        // where the flow's analysis places nodes before it merges them, ascending, with the position of the
        // node that each one is merged into; crossings with other bars are never merged away
        std::vector<std::int64_t> candidates, owners, crossings;
        std::vector<std::pair<std::int64_t, std::int64_t>> held;  // spans under supply pins
        std::vector<int> vias;   // via records with a cut on the bar
        std::vector<int> links;  // instance links ending on the bar
        std::vector<std::int64_t> extras;      // candidates that supply pins add
        std::vector<std::int64_t> off_centre;  // candidates off both centre lines, which the analysis merges last
    };

    // where one supply pin box of an instance draws its share of the current
    struct TapPoint {
        int bar = 0;
        std::int64_t at = 0;        // where the pin sits along the bar
        std::int64_t position = 0;  // of the node that it is merged into
        bool centred = true;
        int instance = 0;
        int slot = 0;  // the point owns taps[instance][slot] and [slot + 1]
        double share = 0.0;
    };

    // a via of the net, with the resistors that stand for its cuts
    struct ViaRecord {
        int below = 0, above = 0;  // routing levels
        std::int64_t x = 0, y = 0, x_pitch = 0, y_pitch = 0;
        int rows = 1, columns = 1;
        bool split = false;         // each cut is a candidate node on both bars
        double cut_siemens = 0.0;   // of one cut shape, its cut class counted
        std::vector<int> resistors;
        std::vector<int> bars;
    };

    // the resistor from a macro's own node to one of its pin boxes
    struct Link {
        int bar = 0;
        std::int64_t at = 0;
        bool centred = true;
        int resistor = 0;
    };

    struct ViaPoint {
        int bar = 0;
        std::int64_t position = 0;
        bool centred = true;
    };

    enum class ChangeKind {
        node, resistor, resistor_value, bar, bar_box, bar_node, tap, tap_position, source, merge, via, via_slots,
        filler_level
    };
    struct Change {
        explicit Change(ChangeKind value) : kind(value) {}
        ChangeKind kind;
        int first = 0, second = 0, third = 0;
        std::int64_t position = 0;
        Resistor resistor{0, 0, 0.0};
        LoadTap tap;
        Box box;
    };

    // candidates of a bar before an edit, to roll back to
    struct SavedMerge {
        int bar = 0;
        std::vector<std::int64_t> candidates, owners, crossings, off_centre;
    };

    struct PointKey {
        int level;
        std::int64_t x, y;
        bool operator==(const PointKey& other) const {
            return level == other.level && x == other.x && y == other.y;
        }
    };
    struct PointHash {
        std::size_t operator()(const PointKey& key) const;
    };

    int find_node(int level, std::int64_t x, std::int64_t y) const;
    int make_node(int level, std::int64_t x, std::int64_t y);
    int add_resistor(int first, int second, double conductance);
    void set_resistor(int index, const Resistor& value);
    int bar_at(int level, std::int64_t x, std::int64_t y) const;
    int bar_near(int level, std::int64_t x, std::int64_t y, int hint) const;
    std::vector<int> bars_touching(int level, const Box& box) const;
    int insert_on_bar(int bar, std::int64_t position);
    int add_bar(int level, const Box& box);
    void join_bars(int first, int second);
    void resolve_tap(int point, bool record);
    void index_bar(int bar, bool insert);
    std::int64_t bar_position(int bar, std::int64_t x, std::int64_t y) const;
    void bar_point(int bar, std::int64_t position, std::int64_t& x, std::int64_t& y) const;
    double sheet_resistance(int level) const;
    std::int64_t node_pitch(int level) const;
    bool in_source_box(int level, std::int64_t x, std::int64_t y) const;

    // candidates and merging
    void save_merge(int bar);
    void refresh_candidates(int bar);
    std::vector<std::int64_t> fillers(const Bar& bar) const;
    void raise_filler_level(int level);
    std::vector<ViaPoint> via_points(const ViaRecord& record) const;
    bool centred(int bar, std::int64_t x, std::int64_t y) const;
    void add_candidate(int bar, std::int64_t position, bool crossing, bool centred);
    std::vector<std::int64_t> merged_owners(const Bar& bar) const;
    std::int64_t owner_of(int bar, std::int64_t position) const;
    int owner_node(int level, std::int64_t x, std::int64_t y, int& hint);
    void remerge(const std::vector<int>& bars);
    void derive_via(int via);
    int add_via_record(const Tech& tech, const SupplyVia& via, bool build);

    std::vector<Bar> bars_;
    std::vector<TapPoint> tap_points_;
    std::vector<ViaRecord> vias_;
    std::vector<Link> links_;
    std::unordered_map<PointKey, int, PointHash> node_by_point_;
    std::unordered_map<std::uint64_t, std::vector<int>> bins_;
    std::int64_t bin_size_ = 1;
    std::vector<double> ohm_per_square_;    // by routing level, zero where the technology gives none
    std::vector<std::int64_t> node_pitch_;  // by routing level, the flow's analysis minimum node pitch
    std::vector<std::int64_t> merge_radius_;  // by routing level
    int filler_level_ = 0;                    // the net's top routing level, where the analysis adds fillers
    std::vector<std::string> level_names_;
    std::vector<char> level_horizontal_;
    std::vector<std::vector<Box>> source_boxes_;  // by routing level
    std::vector<Change> changes_;
    std::vector<SavedMerge> saved_merges_;
};

struct ModelOptions {
    // candidate nodes of a bar within this distance of a kept node are merged into it; negative takes the
    // flow's analysis radius, half its node pitch (the smaller of 10 um and 10 routing pitches), and zero
    // keeps every via cut, crossing and load at its own node
    double merge_um = -1.0;
};

// the flow's analysis's node pitch of a routing layer, the smaller of 10 um and ten routing pitches; it
// merges the nodes of a wire within half of it
std::int64_t analysis_node_pitch(const RoutingLayer& layer, int dbu);

// cut centres of a via array by column and row, ascending; split where the array spans at least the node
// pitch of one of its layers, so that the flow's analysis gives each cut nodes of its own
struct CutArray {
    std::vector<std::int64_t> x, y;
    bool split = false;
};
CutArray cut_array(const SupplyVia& via, std::int64_t below_pitch, std::int64_t above_pitch);

// throws InputError where a pin box covers no node of its own net, or a grid layer has no resistance
NetModel build_net_model(const Export& data, const std::string& net);
NetModel build_net_model(const Export& data, const std::string& net, const ModelOptions& options);

// drop at each model node in volts (zero at sources) from a network solution
std::vector<double> node_drops(const NetModel& model, const std::vector<int>& index, const std::vector<double>& solution);

// drop of each instance in millivolts, read at its own attachment; NaN where it has no pin on the net
std::vector<double> instance_drops_mv(const NetModel& model, const std::vector<double>& node_drop);

struct SolvedNet {
    NetModel model;
    std::vector<int> index;
    SparseMatrix matrix;
    SolveResult result;
    std::vector<double> node_drop;      // volts
    std::vector<double> instance_mv;
    double worst_mv = 0.0;
    int worst_instance = -1;
    double load_amperes = 0.0, pad_amperes = 0.0;
};

// checks connectivity (throws ConnectivityError listing each part without a source, with its place and load),
// solves to 1e-10, checks load balance within one part per million (throws SolveError); warm_start holds
// node drops by model node as SolvedNet::node_drop does, and nodes added since it was taken start at zero
SolvedNet solve_net(const Export& data, NetModel model, const std::vector<double>* warm_start);

struct ConnectivityError : std::runtime_error {
    using std::runtime_error::runtime_error;
};
struct SolveError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// drop_<suffix>.tsv, tiles_<suffix>.tsv and drop_<suffix>_<net>.png in folder
void write_drop_maps(const std::string& folder, const std::string& suffix, const Export& data,
                     const std::map<std::string, SolvedNet>& nets);

// the same with the pictures' full colour scale set by net, in millivolts, so maps before and after compare
void write_drop_maps(const std::string& folder, const std::string& suffix, const Export& data,
                     const std::map<std::string, SolvedNet>& nets, const std::map<std::string, double>& scale_mv);

// worst drop of each 2 um tile in millivolts, by row then column from the die's lower left corner
struct TileMap {
    int columns = 0, rows = 0;
    std::int64_t size = 0;  // database units
    std::vector<double> worst_mv;
};
TileMap drop_tiles(const Export& data, const SolvedNet& solved);

// PNG image of 8-bit RGB pixels, rows from the top, stored deflate blocks
std::string encode_png(int width, int height, const std::vector<unsigned char>& rgb);

// writes a file under a temporary name in its folder, then renames it
void write_file_atomic(const std::string& path, const std::string& content);

}  // namespace doily
