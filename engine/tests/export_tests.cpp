#include <algorithm>
#include <cmath>
#include <filesystem>
#include <fstream>
#include <random>
#include <sstream>

#include "check.h"
#include "export.h"
#include "model.h"
#include "rules.h"
#include "tracks.h"

using check::expect;
using check::near;
using check::relative;

namespace {

// ohms per V5 cut, 1.18E-02 kohm in set_layer_rc -via V5 of the ORFS asap7 platform's RC settings
const double v5_ohm_per_cut = 11.8;

// V5 cut classes of the ASAP7 technology LEF (LEF58_CUTCLASS of layer V5) at 4000 database units per micron
doily::CutLayer asap7_v5() {
    doily::CutLayer v5;
    v5.name = "V5";
    v5.level = 5;
    v5.below = "M5";
    v5.above = "M6";
    v5.cut_width = 96;
    v5.cut_length = 128;
    v5.spacing = 136;
    v5.ohm_per_cut = v5_ohm_per_cut;
    v5.classes = {{"Vx", 96, 128, 1}, {"Vx_0p480", 96, 640, 4}, {"Vx_0p864", 96, 1152, 8},
                  {"Vx_1p248", 96, 1664, 12}, {"Vx_1p632", 96, 2176, 16}};
    return v5;
}

std::filesystem::path scratch_folder(const std::string& name) {
    std::random_device seed;
    auto folder = std::filesystem::temp_directory_path() / ("doily-unit-" + name + "-" + std::to_string(seed()));
    std::filesystem::create_directories(folder);
    return folder;
}

std::string read_text(const std::filesystem::path& path) {
    std::ifstream in(path, std::ios::binary);
    std::ostringstream text;
    text << in.rdbuf();
    return text.str();
}

void write_text(const std::filesystem::path& path, const std::string& text) {
    std::ofstream out(path, std::ios::binary);
    out << text;
}

// an L of one M5 wire and one M6 wire joined by one V5 via at (20 um, 10 um), VDD only
doily::Export via_export(int columns, std::int64_t cut_height) {
    doily::Export data;
    data.dbu = 4000;
    data.tech.dbu = 4000;
    data.tech.manufacturing_grid = 4;

    doily::RoutingLayer m5;
    m5.name = "M5";
    m5.level = 5;
    m5.horizontal = false;
    m5.pitch = 192;
    m5.width = 96;
    m5.min_width = 96;
    m5.max_width = 16000;
    m5.spacing = 96;
    m5.ohm_per_square = 0.46;
    doily::RoutingLayer m6 = m5;
    m6.name = "M6";
    m6.level = 6;
    m6.horizontal = true;
    m6.pitch = 256;
    m6.width = 128;
    m6.min_width = 128;
    m6.spacing = 128;
    m6.ohm_per_square = 0.38;
    data.tech.routing = {m5, m6};
    data.tech.cuts = {asap7_v5()};

    data.grid.block = "via_cut_class";
    data.grid.die = {0, 0, 160000, 80000};
    data.grid.supplies = {{"VDD", true, 0.7}};
    data.grid.wires.push_back({"VDD", "M5", "STRIPE", {80000 - 240, 8000, 80000 + 240, 40000 + 576}});
    data.grid.wires.push_back({"VDD", "M6", "STRIPE", {80000 - 240, 40000 - 576, 120000, 40000 + 576}});

    doily::SupplyVia via;
    via.net = "VDD";
    via.name = "stock_via56";
    via.cut_layer = "V5";
    via.x = 80000;
    via.y = 40000;
    via.rows = 1;
    via.columns = columns;
    via.x_pitch = 240;
    via.y_pitch = 0;
    via.cut_width = 96;
    via.cut_height = cut_height;
    via.below = {80000 - 240, 40000 - 576, 80000 + 240, 40000 + 576};
    via.above = via.below;
    data.grid.vias.push_back(via);
    data.grid.pins.push_back({"", "VDD", "M6", {120000 - 400, 40000 - 576, 120000, 40000 + 576}});

    data.loads.corner = "typical";
    data.loads.volts = 0.7;
    data.loads.annotated_pins = 1;
    data.loads.total_pins = 1;
    doily::Instance load;
    load.name = "load0";
    load.master = "TAPCELL_ASAP7_75t_R";
    load.box = {80000 - 400, 8000, 80000 + 400, 8000 + 1080};
    load.amperes = 0.01;
    load.supply_pins.push_back({"", "VDD", "M5", {80000 - 240, 8000 - 48, 80000 + 240, 8000 + 48}});
    data.loads.instances.push_back(load);
    return data;
}

double via_conductance(const doily::NetModel& model, std::int64_t x, std::int64_t y) {
    double sum = 0.0;
    for (const auto& resistor : model.resistors) {
        const auto& first = model.nodes[resistor.first];
        const auto& second = model.nodes[resistor.second];
        bool at_site = first.x == x && first.y == y && second.x == x && second.y == y;
        bool across = (first.level == 5 && second.level == 6) || (first.level == 6 && second.level == 5);
        if (at_site && across) sum += resistor.conductance;
    }
    return sum;
}

}  // namespace

// cut classes

TEST("export.cut_class_counts_cuts") {
    doily::CutLayer v5 = asap7_v5();
    expect(v5.cuts_for(96, 1152) == 8, "Vx_0p864 bar 0.024 x 0.288 um counts ", v5.cuts_for(96, 1152), " cuts, not 8");
    expect(v5.cuts_for(1152, 96) == 8, "Vx_0p864 bar turned across counts ", v5.cuts_for(1152, 96), " cuts, not 8");
    expect(v5.cuts_for(96, 128) == 1, "Vx cut counts ", v5.cuts_for(96, 128));
    expect(v5.cuts_for(96, 2176) == 16, "Vx_1p632 bar counts ", v5.cuts_for(96, 2176));
    expect(v5.cuts_for(100, 300) == 1, "a cut of no class counts ", v5.cuts_for(100, 300));
}

TEST("model.stock_via_resistance_by_cut_class") {
    struct Variant {
        int columns;
        std::int64_t cut_height;
        int cuts;
    };
    for (const Variant& variant : {Variant{2, 1152, 16}, Variant{1, 1152, 8}, Variant{1, 128, 1}, Variant{2, 128, 2}}) {
        doily::Export data = via_export(variant.columns, variant.cut_height);
        doily::NetModel model = doily::build_net_model(data, "VDD");
        double conductance = via_conductance(model, 80000, 40000);
        relative(conductance, variant.cuts / v5_ohm_per_cut, 1e-9,
                 check::text(variant.columns, " cut(s) of 96 x ", variant.cut_height, " dbu, via conductance in S"));
    }
}

TEST("model.pin_off_node_is_rejected") {
    doily::Export data = via_export(2, 1152);

    // the pin box sits on the middle of the M6 wire, over no via and no wire end
    data.grid.pins[0].box = {100000 - 400, 40000 - 576, 100000 + 400, 40000 + 576};
    bool rejected = false;
    try {
        doily::build_net_model(data, "VDD");
    } catch (const doily::InputError&) {
        rejected = true;
    }
    expect(rejected, "a supply pin box over no node of its net was accepted");
}

TEST("model.missing_layer_resistance_is_rejected") {
    for (int layer = 0; layer < 3; ++layer) {
        doily::Export data = via_export(2, 1152);
        if (layer < 2)
            data.tech.routing[layer].ohm_per_square = 0.0;
        else
            data.tech.cuts[0].ohm_per_cut = 0.0;
        bool rejected = false;
        try {
            doily::build_net_model(data, "VDD");
        } catch (const doily::InputError&) {
            rejected = true;
        }
        expect(rejected, layer < 2 ? data.tech.routing[layer].name : std::string("V5"), " without a resistance was accepted");
    }
}

// digests and change lists

TEST("export.sha256_known_answers") {
    expect(doily::sha256_hex("") == "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855", "digest of the empty string");
    expect(doily::sha256_hex("abc") == "ba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad", "digest of abc");
    expect(doily::sha256_hex("abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq") ==
               "248d6a61d20638b8e5c026930c3e6039a33ce45964ff2167f6ecedd419db06c1",
           "digest of the two-block message");
    expect(doily::sha256_hex(std::string(1000000, 'a')) == "cdc76e5c9914fb9281a1c7e284d73e67f1809a48a497200e046d39ccc7112cd0",
           "digest of a million a");

    auto folder = scratch_folder("sha");
    write_text(folder / "abc", "abc");
    expect(doily::sha256_file((folder / "abc").string()) == doily::sha256_hex("abc"), "file digest differs from string digest");
    std::filesystem::remove_all(folder);
}

TEST("export.change_list_round_trip_and_trailer") {
    doily::ChangeList list;
    list.dbu = 4000;
    list.version = "1";
    list.block = "round_trip";
    list.tech_digest = std::string(64, 'a');
    list.start_digest = std::string(64, 'b');
    list.target_mv = {{"VDD", 12.5}, {"VSS", 11.25}};

    doily::Edit strap;
    strap.id = 1;
    strap.group = 1;
    strap.strap = true;
    strap.net = "VDD";
    strap.layer = "M7";
    strap.box = {1000, 2000, 1512, 90000};
    strap.hot_spot = "u_core/u_alu/add_12";
    strap.gain_mv = 0.75;
    doily::Edit via;
    via.id = 2;
    via.group = 1;
    via.strap = false;
    via.net = "VDD";
    via.layer = "V6";
    via.via.net = "VDD";
    via.via.cut_layer = "V6";
    via.via.x = 1256;
    via.via.y = 3000;
    via.via.rows = 2;
    via.via.columns = 1;
    via.via.x_pitch = 0;
    via.via.y_pitch = 256;
    via.via.cut_width = 128;
    via.via.cut_height = 128;
    via.via.below = {1000, 2700, 1512, 3300};
    via.via.above = {1000, 2700, 1512, 3300};
    via.hot_spot = strap.hot_spot;
    via.gain_mv = 0.75;
    list.edits = {strap, via};

    auto folder = scratch_folder("changes");
    auto path = (folder / "changes.tsv").string();
    doily::write_change_list(path, list);
    expect(std::filesystem::directory_iterator(folder)->path().filename() == "changes.tsv" &&
               std::distance(std::filesystem::directory_iterator(folder), std::filesystem::directory_iterator()) == 1,
           "the folder holds more than the list after writing");

    doily::ChangeList back = doily::read_change_list(path);
    expect(back.block == list.block && back.tech_digest == list.tech_digest && back.start_digest == list.start_digest,
           "header fields differ after a round trip");
    expect(back.edits.size() == 2, "read ", back.edits.size(), " rows");
    expect(back.trailer_rows == 2, "trailer row count ", back.trailer_rows);
    expect(back.edits[0].strap && back.edits[0].box.x1 == 1000 && back.edits[0].box.y2 == 90000 && back.edits[0].layer == "M7",
           "strap row differs after a round trip");
    expect(!back.edits[1].strap && back.edits[1].via.rows == 2 && back.edits[1].via.y_pitch == 256 &&
               back.edits[1].via.above.y2 == 3300 && back.edits[1].layer == "V6",
           "via row differs after a round trip");
    near(back.target_mv.at("VSS"), 11.25, 1e-9, "VSS target");

    // the trailer digest is the SHA-256 of the row lines, each with its newline
    std::string text = read_text(path);
    std::istringstream lines(text);
    std::string line, rows, trailer;
    while (std::getline(lines, line)) {
        if (line.rfind("strap\t", 0) == 0 || line.rfind("via\t", 0) == 0) rows += line + "\n";
        if (line.rfind("end\t", 0) == 0) trailer = line;
    }
    expect(trailer == "end\t2\t" + doily::sha256_hex(rows), "trailer '", trailer, "' is not the row count and digest");

    // an altered row and a missing trailer are refused
    std::string altered = text;
    altered.replace(altered.find("90000"), 5, "90004");
    write_text(folder / "altered.tsv", altered);
    bool refused = false;
    try {
        doily::read_change_list((folder / "altered.tsv").string());
    } catch (const doily::InputError&) {
        refused = true;
    }
    expect(refused, "a list with an altered row was read");

    std::string cut = text.substr(0, text.find("end\t"));
    write_text(folder / "cut.tsv", cut);
    refused = false;
    try {
        doily::read_change_list((folder / "cut.tsv").string());
    } catch (const doily::InputError&) {
        refused = true;
    }
    expect(refused, "a list without its end line was read");
    std::filesystem::remove_all(folder);
}

// a crossing that an edit adds under a supply pin box leaves the sources of a fresh build

TEST("model.crossing_under_pin_matches_rebuild") {
    doily::Export data = via_export(2, 1152);
    data.grid.pins[0].box = {110000, 40000 - 576, 120000, 40000 + 576};
    doily::Box strap{115100 - 64, 40000 - 2000, 115100 + 64, 40000 + 2000};

    doily::NetModel edited = doily::build_net_model(data, "VDD");
    edited.add_strap(data.tech, "M6", strap);

    doily::Export rebuilt_data = data;
    rebuilt_data.grid.wires.push_back({"VDD", "M6", "STRIPE", strap});
    doily::NetModel rebuilt = doily::build_net_model(rebuilt_data, "VDD");

    int edited_sources = 0, rebuilt_sources = 0;
    for (const auto& node : edited.nodes) edited_sources += node.source ? 1 : 0;
    for (const auto& node : rebuilt.nodes) rebuilt_sources += node.source ? 1 : 0;
    expect(edited_sources == rebuilt_sources, "the edit leaves ", edited_sources, " source nodes, a fresh build ",
           rebuilt_sources);
    double edited_mv = doily::solve_net(data, edited, nullptr).worst_mv;
    double rebuilt_mv = doily::solve_net(rebuilt_data, rebuilt, nullptr).worst_mv;
    relative(edited_mv, rebuilt_mv, 1e-9, "worst drop after a crossing under the pin box, in mV");
}

// a wide M6 strap over a 0.12 um M5 stripe fits two V5 bars, neither on the stripe's centre line, and the
// flow's analysis chains the stripe around their node

TEST("model.split_crossing_via_keeps_a_cut_on_the_centre_line") {
    doily::Export data = via_export(2, 1152);
    doily::Box stripe = data.grid.wires[0].box;
    doily::Box strap{70000, 20000 - 1088, 90000, 20000 + 1088};

    doily::LayoutRules rules(data, doily::DeckRules{}, {});
    doily::TrackFinder finder(data, rules);
    doily::SupplyVia via;
    expect(finder.crossing_via(rules.layer_id("V5"), stripe, strap, 80000, 20000, via), "no via across the crossing");
    expect(via.columns == 1 && via.rows == 1 && via.x == 80000,
           "the split via has ", via.columns, " columns at x ", via.x, ", not one cut on the stripe's centre line");

    for (int columns : {1, 2}) {
        doily::SupplyVia placed = via;
        placed.net = "VDD";
        placed.columns = columns;
        placed.x_pitch = columns > 1 ? 232 : 0;
        placed.below = {80000 - 164, strap.y1, 80000 + 164, strap.y2};
        placed.above = placed.below;
        doily::NetModel model = doily::build_net_model(data, "VDD");
        model.add_strap(data.tech, "M6", strap);
        model.add_via(data.tech, placed);
        std::size_t off_centre = model.off_centre_nodes().size();
        expect(off_centre == (columns == 2 ? 1u : 0u), columns, " column(s) leave ", off_centre, " nodes off the centre lines");
    }
}

// the flow's analysis puts its filler nodes on the net's top layer only, so an M7 strap takes them off the
// M6 stripe and leaves each M6 pin box with the nodes of its own centre and of what lies under it

TEST("model.strap_above_the_pins_moves_the_fillers") {
    doily::Export data = via_export(1, 128);
    doily::RoutingLayer m7 = data.tech.routing[0];
    m7.name = "M7";
    m7.level = 7;
    m7.pitch = 320;
    m7.ohm_per_square = 0.4;
    data.tech.routing.push_back(m7);
    doily::CutLayer v6 = asap7_v5();
    v6.name = "V6";
    v6.level = 6;
    v6.below = "M6";
    v6.above = "M7";
    v6.ohm_per_cut = 8.2;
    data.tech.cuts.push_back(v6);
    data.grid.pins[0].box = {116000, 40000 - 576, 120000, 40000 + 576};

    doily::Box strap{100000 - 256, 36000, 100000 + 256, 44000};
    doily::SupplyVia via = data.grid.vias[0];
    via.name = "strap_via67";
    via.cut_layer = "V6";
    via.x = 100000;
    via.below = {100000 - 256, 40000 - 576, 100000 + 256, 40000 + 576};
    via.above = via.below;

    auto sources = [](const doily::NetModel& model) {
        std::vector<std::int64_t> found;
        for (const auto& node : model.nodes)
            if (node.source)
                found.push_back(node.x);
        std::sort(found.begin(), found.end());
        return found;
    };
    doily::NetModel edited = doily::build_net_model(data, "VDD");
    std::vector<std::int64_t> before = sources(edited);
    double before_mv = doily::solve_net(data, edited, nullptr).worst_mv;
    expect(before == std::vector<std::int64_t>{116880, 119440}, "the M6 fillers at 116880 and 119440 are not the sources");

    std::size_t mark = edited.checkpoint();
    edited.add_strap(data.tech, "M7", strap);
    edited.add_via(data.tech, via);
    doily::Export rebuilt_data = data;
    rebuilt_data.grid.wires.push_back({"VDD", "M7", "STRIPE", strap});
    rebuilt_data.grid.vias.push_back(via);
    doily::NetModel rebuilt = doily::build_net_model(rebuilt_data, "VDD");
    expect(sources(rebuilt) == std::vector<std::int64_t>{118000, 120000},
           "a fresh build with the strap does not feed the pin at its centre and wire end");
    expect(sources(edited) == sources(rebuilt), "the edit leaves other sources than a fresh build");
    relative(doily::solve_net(rebuilt_data, edited, nullptr).worst_mv,
             doily::solve_net(rebuilt_data, rebuilt, nullptr).worst_mv, 1e-9, "worst drop after the M7 strap, in mV");

    edited.rollback(mark);
    expect(sources(edited) == before, "the rollback does not give the M6 fillers their sources back");
    relative(doily::solve_net(data, edited, nullptr).worst_mv, before_mv, 1e-12, "worst drop after the rollback, in mV");
}
