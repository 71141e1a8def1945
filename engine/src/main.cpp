#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#ifdef _OPENMP
#include <omp.h>
#endif

#include "export.h"
#include "model.h"
#include "planner.h"
#include "tracks.h"

namespace {

using namespace doily;

const char* const version = "2.0";

const char* const usage_text =
    "usage: doily --version\n"
    "       doily check --export DIR\n"
    "       doily solve --export DIR --out DIR\n"
    "       doily plan --export DIR --out DIR [--policy greedy|baseline] [--pitch UM] [--layers M5,M6,M7]\n"
    "                  [--baseline NET=MV,...] [--banned FILE [--previous FILE]] [--initial FILE] [--rules FILE]\n"
    "                  [--setup-margin NS] [--hold-margin NS] [--planning-margin MV] [--critical FILE]\n"
    "                  [--critical-levels N] [--critical-tracks N] [--threads N]\n"
    "       doily replay --export DIR --changes FILE --out DIR [--origin DIR] [--rules FILE] [--layers M5,M6,M7]\n"
    "                  [--setup-margin NS] [--hold-margin NS] [--planning-margin MV] [--critical FILE]\n"
    "                  [--critical-levels N] [--critical-tracks N] [--threads N]\n"
    "       doily verify --export DIR --changes FILE [--rules FILE]\n"
    "       doily digest --export DIR\n"
    "       doily network --export DIR --out DIR\n"
    "       doily tracks --export DIR --out FILE [--rules FILE] [--layers M5,M6,M7] [--near UM]\n"
    "                  [--setup-margin NS] [--hold-margin NS] [--critical FILE] [--critical-levels N]\n"
    "                  [--critical-tracks N] [--threads N]\n";

struct UsageError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

class Arguments {
public:
    Arguments(int argc, char** argv, const std::set<std::string>& required, const std::set<std::string>& optional) {
        for (int i = 2; i < argc; ++i) {
            std::string name = argv[i];
            if (name.rfind("--", 0) != 0 || (!required.count(name.substr(2)) && !optional.count(name.substr(2))))
                throw UsageError("unknown option " + name);
            if (i + 1 >= argc)
                throw UsageError("option " + name + " needs a value");
            if (!values_.emplace(name.substr(2), argv[++i]).second)
                throw UsageError("option " + name + " given twice");
        }
        for (const std::string& name : required)
            if (!values_.count(name))
                throw UsageError("option --" + name + " is required");
    }

    bool has(const std::string& name) const { return values_.count(name) != 0; }

    std::string text(const std::string& name) const {
        auto found = values_.find(name);
        if (found == values_.end())
            throw UsageError("option --" + name + " is required");
        return found->second;
    }

    double number(const std::string& name) const {
        std::string value = text(name);
        char* end = nullptr;
        double result = std::strtod(value.c_str(), &end);
        if (value.empty() || *end != '\0' || !std::isfinite(result))
            throw UsageError("option --" + name + " takes a number, not " + value);
        return result;
    }

private:
    std::map<std::string, std::string> values_;
};

// the reach of the critical list's keep-out; its defaults are the extractor's context
void read_reach(const Arguments& arguments, CrossingReach& reach) {
    if (arguments.has("critical-levels")) {
        double levels = arguments.number("critical-levels");
        if (levels < 1 || levels > 64 || levels != std::floor(levels))
            throw UsageError("--critical-levels takes a whole number of routing levels from 1 to 64");
        reach.levels = static_cast<int>(levels);
    }
    if (arguments.has("critical-tracks")) {
        double tracks = arguments.number("critical-tracks");
        if (tracks < 0 || tracks > 1000 || tracks != std::floor(tracks))
            throw UsageError("--critical-tracks takes a whole number of tracks from 0 to 1000");
        reach.tracks = static_cast<int>(tracks);
    }
}

std::vector<std::string> split(const std::string& text, char separator) {
    std::vector<std::string> parts;
    std::stringstream stream(text);
    std::string part;
    while (std::getline(stream, part, separator))
        parts.push_back(part);
    return parts;
}

std::string out_path(const std::string& folder, const std::string& name) {
    return folder.back() == '/' ? folder + name : folder + "/" + name;
}

std::map<std::string, SolvedNet> solve_all(const Export& data) {
    std::map<std::string, SolvedNet> nets;
    for (const SupplyNet& supply : data.grid.supplies)
        nets.emplace(supply.name, solve_net(data, build_net_model(data, supply.name), nullptr));
    return nets;
}

std::string summary(const Export& data, const std::map<std::string, SolvedNet>& nets) {
    std::string text = format_header("doily-summary", data.dbu);
    for (const auto& [name, solved] : nets) {
        std::string instance = "-";
        std::int64_t x = 0, y = 0;
        if (solved.worst_instance >= 0) {
            const Instance& item = data.loads.instances[solved.worst_instance];
            instance = item.name;
            x = item.box.x1 + item.box.width() / 2;
            y = item.box.y1 + item.box.height() / 2;
        }
        double error = solved.load_amperes > 0.0
                           ? std::abs(solved.pad_amperes - solved.load_amperes) / solved.load_amperes
                           : 0.0;
        text += "worst\t" + name + "\t" + format_real(solved.worst_mv) + "\t" + instance + "\t" + std::to_string(x) +
                "\t" + std::to_string(y) + "\n";
        text += "solve\t" + name + "\t" + std::to_string(solved.result.iterations) + "\t" +
                format_real(solved.result.relative_residual) + "\n";
        text += "balance\t" + name + "\t" + format_real(solved.load_amperes) + "\t" +
                format_real(solved.pad_amperes) + "\t" + format_real(error) + "\n";
    }
    return text;
}

std::map<std::string, double> worst_by_net(const std::map<std::string, SolvedNet>& nets) {
    std::map<std::string, double> worst;
    for (const auto& [name, solved] : nets)
        worst[name] = solved.worst_mv;
    return worst;
}

void make_folder(const std::string& folder) {
    std::error_code error;
    std::filesystem::create_directories(folder, error);
    if (error || !std::filesystem::is_directory(folder))
        throw InputError(folder + ": cannot create the output folder");
}

void stamp(ChangeList& list, const Export& data) {
    list.dbu = data.dbu;
    list.version = version;
    list.block = data.grid.block;
    list.tech_digest = data.tech_digest;
    list.tech_inputs_digest = data.tech_inputs_digest;
    list.start_digest = data.start_digest;
}

std::vector<std::string> layer_list(const Arguments& arguments) {
    std::vector<std::string> layers = split(arguments.text("layers"), ',');
    for (const std::string& layer : layers)
        if (layer.empty())
            throw UsageError("--layers takes a comma-separated list of layers");
    return layers;
}

PlanOptions plan_options(const Arguments& arguments) {
    PlanOptions options;
    options.version = version;
    if (arguments.has("policy")) {
        options.policy = arguments.text("policy");
        if (options.policy != "greedy" && options.policy != "baseline")
            throw UsageError("--policy takes greedy or baseline");
    }
    if (arguments.has("pitch")) {
        options.pitch_um = arguments.number("pitch");
        if (options.pitch_um <= 0.0)
            throw UsageError("--pitch must be positive");
    }
    if (options.policy == "baseline" && options.pitch_um <= 0.0)
        throw UsageError("the baseline policy needs --pitch");
    if (arguments.has("layers"))
        options.layers = layer_list(arguments);
    if (arguments.has("baseline"))
        for (const std::string& entry : split(arguments.text("baseline"), ',')) {
            std::size_t equals = entry.find('=');
            char* end = nullptr;
            double millivolts = equals == std::string::npos ? NAN : std::strtod(entry.c_str() + equals + 1, &end);
            if (equals == std::string::npos || equals == 0 || !end || *end != '\0' || !std::isfinite(millivolts) ||
                millivolts < 0.0)
                throw UsageError("--baseline takes NET=MV,..., not " + entry);
            options.baseline_mv[entry.substr(0, equals)] = millivolts;
        }
    if (arguments.has("rules"))
        options.rules_file = arguments.text("rules");
    if (arguments.has("setup-margin"))
        options.setup_margin_ns = arguments.number("setup-margin");
    if (arguments.has("hold-margin"))
        options.hold_margin_ns = arguments.number("hold-margin");
    if (arguments.has("planning-margin"))
        options.planning_margin_mv = arguments.number("planning-margin");
    if (arguments.has("critical"))
        options.critical = read_critical_list(arguments.text("critical"));
    read_reach(arguments, options.reach);
    if (arguments.has("threads")) {
        double threads = arguments.number("threads");
        if (threads < 1 || threads != std::floor(threads) || threads > 1024)
            throw UsageError("--threads takes a positive whole number");
        options.threads = static_cast<int>(threads);
    }
#ifdef _OPENMP
    omp_set_num_threads(options.threads);
#endif
    return options;
}

void report_nets(const std::map<std::string, SolvedNet>& nets, const Export& data) {
    for (const auto& [name, solved] : nets) {
        std::size_t sources = 0;
        for (const ModelNode& node : solved.model.nodes)
            sources += node.source;
        std::string instance = solved.worst_instance >= 0 ? data.loads.instances[solved.worst_instance].name : "-";
        std::printf("net %s: %zu nodes, %zu resistors, %zu source nodes, load %s A, worst %s mV at %s, "
                    "%d iterations, residual %s, balance %s A against %s A\n",
                    name.c_str(), solved.model.nodes.size(), solved.model.resistors.size(), sources,
                    format_real(solved.load_amperes).c_str(), format_real(solved.worst_mv).c_str(), instance.c_str(),
                    solved.result.iterations, format_real(solved.result.relative_residual).c_str(),
                    format_real(solved.pad_amperes).c_str(), format_real(solved.load_amperes).c_str());
    }
}

// the flow's analysis merges nodes closer than half its node pitch, and can merge every node under a short
// pin box into one outside it, so such a pin may go unused there with no warning
void warn_short_pins(const Export& data) {
    for (const PinBox& pin : data.grid.pins) {
        const RoutingLayer* layer = data.tech.routing_layer(pin.layer);
        std::int64_t node_pitch = std::min<std::int64_t>(10LL * data.dbu, 10 * layer->pitch);
        std::int64_t along = 0;
        for (const SupplyWire& wire : data.grid.wires) {
            if (wire.net != pin.net || wire.layer != pin.layer)
                continue;
            std::int64_t width = std::min(wire.box.x2, pin.box.x2) - std::max(wire.box.x1, pin.box.x1);
            std::int64_t height = std::min(wire.box.y2, pin.box.y2) - std::max(wire.box.y1, pin.box.y1);
            if (width > 0 && height > 0)
                along = std::max(along, wire.box.width() >= wire.box.height() ? width : height);
        }
        if (2 * along < 3 * node_pitch)
            std::fprintf(stderr,
                         "doily: warning: supply pin of %s on %s at (%s, %s) spans %s um of its wire, less than "
                         "1.5 node pitches (%s um) of the flow's grid analysis, which may drop it unannounced\n",
                         pin.net.c_str(), pin.layer.c_str(), format_real(double(pin.box.x1) / data.dbu).c_str(),
                         format_real(double(pin.box.y1) / data.dbu).c_str(), format_real(double(along) / data.dbu).c_str(),
                         format_real(1.5 * node_pitch / data.dbu).c_str());
    }
}

int check(const Arguments& arguments) {
    Export data = read_export(arguments.text("export"));
    std::map<std::string, SolvedNet> nets = solve_all(data);
    warn_short_pins(data);
    report_nets(nets, data);
    std::printf("export %s of block %s: %zu instances, %zu supply wires, %zu supply vias, %zu supply pins: ok\n",
                arguments.text("export").c_str(), data.grid.block.c_str(), data.loads.instances.size(),
                data.grid.wires.size(), data.grid.vias.size(), data.grid.pins.size());
    return 0;
}

int solve(const Arguments& arguments) {
    std::string folder = arguments.text("out");
    Export data = read_export(arguments.text("export"));
    std::map<std::string, SolvedNet> nets = solve_all(data);
    make_folder(folder);
    write_drop_maps(folder, "before", data, nets);
    write_file_atomic(out_path(folder, "summary.tsv"), summary(data, nets));
    report_nets(nets, data);
    return 0;
}

std::string unfixed_text(const Export& data, const std::vector<UnfixedHotSpot>& unfixed) {
    std::string text = format_header("doily-unfixed", data.dbu);
    for (const UnfixedHotSpot& spot : unfixed)
        text += "hot_spot\t" + spot.instance + "\t" + spot.net + "\t" + std::to_string(spot.x) + "\t" +
                std::to_string(spot.y) + "\t" + format_real(spot.before_mv) + "\t" + format_real(spot.after_mv) + "\t" +
                spot.reason + "\n";
    return text;
}

std::map<std::string, SolvedNet> complete(const std::map<std::string, SolvedNet>& after,
                                          const std::map<std::string, SolvedNet>& start) {
    std::map<std::string, SolvedNet> result = after;
    for (const auto& [name, solved] : start)
        if (!result.count(name))
            result.emplace(name, solved);
    return result;
}

int plan(const Arguments& arguments) {
    std::string folder = arguments.text("out");
    PlanOptions options = plan_options(arguments);
    Export data = read_export(arguments.text("export"));
    ExportDigests digests{data.dbu, data.grid.block, data.tech_digest, data.start_digest, data.tech_inputs_digest};

    ChangeList initial, previous;
    if (arguments.has("initial")) {
        initial = read_change_list(arguments.text("initial"));
        check_change_list(initial, digests, true);
        options.initial = &initial;
    }

    // the banned groups are those of the list that the last pass left in the output folder
    if (arguments.has("banned")) {
        options.banned_groups = read_banned_list(arguments.text("banned"));
        previous = read_change_list(arguments.has("previous") ? arguments.text("previous")
                                                              : out_path(folder, "changes.tsv"));
        check_change_list(previous, digests, true);
        options.previous = &previous;
    } else if (arguments.has("previous")) {
        throw UsageError("--previous goes with --banned");
    }

    std::map<std::string, SolvedNet> start = solve_all(data);
    PlanResult result = plan_edits(data, start, options);
    std::map<std::string, SolvedNet> after = complete(result.after, start);
    stamp(result.changes, data);

    make_folder(folder);
    std::map<std::string, double> scale = worst_by_net(start);
    write_drop_maps(folder, "before", data, start, scale);
    write_drop_maps(folder, "after", data, after, scale);
    write_file_atomic(out_path(folder, "unfixed.tsv"), unfixed_text(data, result.unfixed));
    std::string log;
    for (const std::string& line : result.edit_log)
        log += line + "\n";
    write_file_atomic(out_path(folder, "edits.log"), log);
    write_file_atomic(out_path(folder, "summary.tsv"), summary(data, after));
    write_change_list(out_path(folder, "changes.tsv"), result.changes);

    for (const auto& [name, solved] : start)
        std::printf("net %s: worst %s mV before, %s mV after\n", name.c_str(), format_real(solved.worst_mv).c_str(),
                    format_real(after.at(name).worst_mv).c_str());
    std::printf("%zu edits kept, %zu hot spots left\n", result.changes.edits.size(), result.unfixed.size());
    return 0;
}

std::string replay_report(const Export& data, const ReplayResult& result) {
    std::string text = format_header("doily-replay", data.dbu);
    for (const ReplayGroup& group : result.groups)
        text += "group\t" + std::to_string(group.group) + "\t" + group.net + "\t" + group.layer + "\t" + group.outcome +
                "\t" + (group.reason.empty() ? "-" : group.reason) + "\t" + std::to_string(group.rows) + "\t" +
                std::to_string(group.kept_rows) + "\t" + (group.hot_spot.empty() ? "-" : group.hot_spot) + "\t" +
                format_real(group.gain_mv) + "\n";
    for (const ReplayRow& row : result.rows)
        text += "row\t" + std::to_string(row.id) + "\t" + std::to_string(row.group) + "\t" + row.outcome + "\t" +
                (row.reason.empty() ? "-" : row.reason) + "\t" + (row.text.empty() ? "-" : row.text) + "\n";
    return text;
}

// counts by outcome and by reason, after the summary's own records
std::string replay_counts(const ReplayResult& result) {
    const std::vector<std::string> outcomes = {"kept", "trimmed", "dropped"};
    std::map<std::string, int> groups, rows, dropped_groups, dropped_rows;
    for (const ReplayGroup& group : result.groups) {
        ++groups[group.outcome];
        if (group.outcome == "dropped")
            ++dropped_groups[group.reason];
    }
    for (const ReplayRow& row : result.rows) {
        ++rows[row.outcome];
        if (row.outcome == "dropped")
            ++dropped_rows[row.reason];
    }
    std::string text = "replay_groups";
    for (const std::string& outcome : outcomes)
        text += "\t" + std::to_string(groups[outcome]);
    text += "\nreplay_rows";
    for (const std::string& outcome : outcomes)
        text += "\t" + std::to_string(rows[outcome]);
    text += "\n";
    for (const std::string& reason : replay_reasons())
        text += "replay_reason\t" + reason + "\t" + std::to_string(dropped_groups[reason]) + "\t" +
                std::to_string(dropped_rows[reason]) + "\n";
    return text;
}

int replay(const Arguments& arguments) {
    std::string folder = arguments.text("out");
    PlanOptions options = plan_options(arguments);
    Export data = read_export(arguments.text("export"));
    ChangeList list = read_change_list(arguments.text("changes"));
    ExportDigests origin;
    if (arguments.has("origin"))
        origin = read_export_digests(arguments.text("origin"));
    ExportDigests digests{data.dbu, data.grid.block, data.tech_digest, data.start_digest, data.tech_inputs_digest};
    check_replay_technology(list, digests, arguments.has("origin") ? &origin : nullptr);

    std::map<std::string, SolvedNet> start = solve_all(data);
    ReplayResult result = replay_edits(data, list, start, options);
    std::map<std::string, SolvedNet> after = complete(result.after, start);
    stamp(result.kept, data);

    make_folder(folder);
    std::map<std::string, double> scale = worst_by_net(start);
    write_drop_maps(folder, "before", data, start, scale);
    write_drop_maps(folder, "after", data, after, scale);
    std::string log;
    for (const std::string& line : result.edit_log)
        log += line + "\n";
    write_file_atomic(out_path(folder, "edits.log"), log);
    write_file_atomic(out_path(folder, "replay.tsv"), replay_report(data, result));
    write_file_atomic(out_path(folder, "summary.tsv"), summary(data, after) + replay_counts(result));
    write_change_list(out_path(folder, "changes.tsv"), result.kept);

    std::map<std::string, int> groups;
    for (const ReplayGroup& group : result.groups)
        ++groups[group.outcome];
    for (const ReplayRow& row : result.rows)
        if (row.outcome == "dropped")
            std::printf("dropped row %d of group %d: %s: %s\n", row.id, row.group, row.reason.c_str(),
                        row.text.c_str());
    for (const auto& [name, solved] : start)
        std::printf("net %s: worst %s mV at the new start, %s mV after the replay\n", name.c_str(),
                    format_real(solved.worst_mv).c_str(), format_real(after.at(name).worst_mv).c_str());
    std::printf("%d groups kept, %d trimmed, %d dropped, %zu of %zu rows kept\n", groups["kept"], groups["trimmed"],
                groups["dropped"], result.kept.edits.size(), list.edits.size());
    return 0;
}

std::string microns_text(std::int64_t length, int dbu) {
    std::int64_t thousandths = (length * 1000 + dbu / 2) / dbu;
    char text[32];
    std::snprintf(text, sizeof text, "%lld.%03lld", static_cast<long long>(thousandths / 1000),
                  static_cast<long long>(thousandths % 1000));
    return text;
}

int tracks(const Arguments& arguments) {
    PlanOptions options;
    if (arguments.has("layers"))
        options.layers = layer_list(arguments);
    if (options.layers.empty())
        throw UsageError("--layers takes a comma-separated list of layers");
    for (std::size_t i = 0; i < options.layers.size(); ++i)
        if (std::count(options.layers.begin(), options.layers.begin() + i, options.layers[i]))
            throw UsageError("--layers names " + options.layers[i] + " twice");
    if (arguments.has("rules"))
        options.rules_file = arguments.text("rules");
    if (arguments.has("setup-margin"))
        options.setup_margin_ns = arguments.number("setup-margin");
    if (arguments.has("hold-margin"))
        options.hold_margin_ns = arguments.number("hold-margin");
    if (arguments.has("critical"))
        options.critical = read_critical_list(arguments.text("critical"));
    read_reach(arguments, options.reach);
    double near_um = arguments.has("near") ? arguments.number("near") : 10.0;
    if (near_um < 0.0 || near_um > 1e6)
        throw UsageError("--near takes a distance in um from 0 to 1e6");
    if (arguments.has("threads")) {
        double threads = arguments.number("threads");
        if (threads < 1 || threads != std::floor(threads) || threads > 1024)
            throw UsageError("--threads takes a positive whole number");
#ifdef _OPENMP
        omp_set_num_threads(static_cast<int>(threads));
#endif
    }

    Export data = read_export(arguments.text("export"));
    std::int64_t near = std::llround(near_um * data.dbu);
    DeckRules deck = plan_deck_rules(data, options);
    LayoutRules rules(data, deck, critical_nets(data, options), options.critical, options.reach);
    TrackFinder finder(data, rules);
    std::vector<LayerFreeLength> layers = free_track_lengths(data, rules, finder, options.layers, near);

    auto columns = [&](const FreeLength& length) {
        return microns_text(length.free, data.dbu) + "\t" + microns_text(length.near, data.dbu) + "\t" +
               microns_text(length.free_timing, data.dbu) + "\t" + microns_text(length.near_timing, data.dbu);
    };
    std::string text = format_header("doily-free-tracks", data.dbu);
    text += "near\t" + microns_text(near, data.dbu) + "\n";
    for (const LayerFreeLength& layer : layers) {
        text += "layer\t" + layer.layer + "\t" + (layer.horizontal ? "H" : "V") + "\t" + std::to_string(layer.tracks) +
                "\t" + microns_text(layer.width, data.dbu) + "\t" + microns_text(layer.track_length, data.dbu) + "\n";
        for (const auto& [net, length] : layer.nets)
            text += "free\t" + layer.layer + "\t" + net + "\t" + columns(length) + "\n";
        text += "union\t" + layer.layer + "\t" + columns(layer.all) + "\n";
    }
    write_file_atomic(arguments.text("out"), text);

    for (const LayerFreeLength& layer : layers) {
        std::printf("%s: %d tracks of %s um, %s um free and %s um beside no critical net, of %s um\n",
                    layer.layer.c_str(), layer.tracks, microns_text(layer.width, data.dbu).c_str(),
                    microns_text(layer.all.free, data.dbu).c_str(), microns_text(layer.all.free_timing, data.dbu).c_str(),
                    microns_text(layer.track_length, data.dbu).c_str());
        for (const auto& [net, length] : layer.nets)
            std::printf("  %s within %s um of its pins: %s um free, %s um beside no critical net\n", net.c_str(),
                        microns_text(near, data.dbu).c_str(), microns_text(length.near, data.dbu).c_str(),
                        microns_text(length.near_timing, data.dbu).c_str());
    }
    return 0;
}

// each net's model as a SPICE deck, named as the flow's analysis names its nodes, so the two netlists can be
// compared node by node and solved alike
std::string network_deck(const Export& data, const SolvedNet& solved) {
    const NetModel& model = solved.model;
    std::map<int, std::string> layers;
    for (const RoutingLayer& layer : data.tech.routing)
        layers[layer.level] = layer.name;
    std::vector<std::string> names(model.nodes.size());
    for (std::size_t i = 0; i < model.nodes.size(); ++i) {
        const ModelNode& node = model.nodes[i];
        std::string prefix = node.level > 0 ? "Node_" + layers[node.level] : "Instance";
        names[i] = prefix + "_" + std::to_string(node.x) + "_" + std::to_string(node.y);
    }

    std::string text = "* doily network of " + model.net + " in block " + data.grid.block + "\n";
    for (std::size_t i = 0; i < model.resistors.size(); ++i) {
        const Resistor& resistor = model.resistors[i];
        text += "R" + std::to_string(i) + " " + names[resistor.first] + " " + names[resistor.second] + " " +
                format_real(1.0 / resistor.conductance) + "\n";
    }
    std::size_t count = 0;
    for (std::size_t i = 0; i < model.nodes.size(); ++i)
        if (model.nodes[i].source)
            text += "V" + std::to_string(count++) + " " + names[i] + " 0 DC " + format_real(model.volts) + "\n";

    // the ground net takes its current back, so its node voltages are the drop
    count = 0;
    for (std::size_t instance = 0; instance < model.taps.size(); ++instance)
        for (const LoadTap& tap : model.taps[instance]) {
            double amperes = model.instance_amperes[instance] * tap.share;
            if (amperes <= 0.0)
                continue;
            text += "I" + std::to_string(count++) + " " + (model.power ? names[tap.node] + " 0" : "0 " + names[tap.node]) +
                    " DC " + format_real(amperes) + "\n";
        }
    text += "* worst " + format_real(solved.worst_mv) + " mV\n.op\n.end\n";
    return text;
}

int network(const Arguments& arguments) {
    std::string folder = arguments.text("out");
    Export data = read_export(arguments.text("export"));
    std::map<std::string, SolvedNet> nets = solve_all(data);
    make_folder(folder);
    for (const auto& [name, solved] : nets)
        write_file_atomic(out_path(folder, name + ".sp"), network_deck(data, solved));
    report_nets(nets, data);
    return 0;
}

int verify(const Arguments& arguments) {
    ExportDigests digests = read_export_digests(arguments.text("export"));
    ChangeList list = read_change_list(arguments.text("changes"));
    check_change_list(list, digests, true);
    std::printf("change list of %zu rows matches block %s, technology and start\n", list.edits.size(),
                digests.block.c_str());
    if (!arguments.has("rules"))
        return 0;

    // every group against the export and the groups before it, as the plan laid them
    Export data = read_export(arguments.text("export"));
    LayoutRules rules(data, read_deck_rules(arguments.text("rules"), data.dbu), {});
    rules.set_blockages_over_own_metal(true);
    int failed = 0;
    std::map<int, std::vector<Edit>> groups = groups_of(list);
    for (const auto& [group, rows] : groups) {
        if (Violation violation = rules.check_group(rows)) {
            std::printf("group %d (rows %d to %d) fails the edit check: %s\n", group, rows.front().id, rows.back().id,
                        violation.text().c_str());
            ++failed;
        }
        rules.commit(rows);
    }
    if (failed > 0)
        throw InputError(std::to_string(failed) + " of " + std::to_string(groups.size()) +
                         " groups fail the edit check");
    std::printf("every one of %zu groups passes the edit check\n", groups.size());
    return 0;
}

int digest(const Arguments& arguments) {
    ExportDigests digests = read_export_digests(arguments.text("export"));
    std::printf("tech\t%s\nstart\t%s\n", digests.tech_digest.c_str(), digests.start_digest.c_str());
    if (!digests.tech_inputs_digest.empty())
        std::printf("tech_inputs\t%s\n", digests.tech_inputs_digest.c_str());
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    struct Command {
        std::set<std::string> required, optional;
        int (*run)(const Arguments&);
    };
    const std::set<std::string> planning = {"rules", "layers", "setup-margin", "hold-margin", "planning-margin",
                                            "critical", "critical-levels", "critical-tracks", "threads"};
    std::set<std::string> plan_names = planning;
    plan_names.insert({"policy", "pitch", "baseline", "banned", "previous", "initial"});
    std::set<std::string> replay_names = planning;
    replay_names.insert("origin");
    const std::map<std::string, Command> commands = {
        {"check", {{"export"}, {}, check}},
        {"solve", {{"export", "out"}, {}, solve}},
        {"plan", {{"export", "out"}, plan_names, plan}},
        {"replay", {{"export", "changes", "out"}, replay_names, replay}},
        {"verify", {{"export", "changes"}, {"rules"}, verify}},
        {"digest", {{"export"}, {}, digest}},
        {"network", {{"export", "out"}, {}, network}},
        {"tracks", {{"export", "out"}, {"rules", "layers", "near", "setup-margin", "hold-margin", "critical", "critical-levels",
                               "critical-tracks", "threads"}, tracks}},
    };

#ifdef _OPENMP
    // four threads unless OMP_NUM_THREADS says otherwise, since small nets lose more to thread start-up than
    // they gain
    if (!std::getenv("OMP_NUM_THREADS"))
        omp_set_num_threads(std::min(4, omp_get_max_threads()));
#endif

    try {
        if (argc < 2)
            throw UsageError("no command");
        if (argc == 2 && std::string(argv[1]) == "--version") {
            std::printf("doily %s\n", version);
            return 0;
        }
        auto command = commands.find(argv[1]);
        if (command == commands.end())
            throw UsageError(std::string("unknown command ") + argv[1]);
        Arguments arguments(argc, argv, command->second.required, command->second.optional);
        return command->second.run(arguments);
    } catch (const UsageError& error) {
        std::fprintf(stderr, "doily: %s\n%s", error.what(), usage_text);
        return 1;
    } catch (const InputError& error) {
        std::fprintf(stderr, "doily: bad input: %s\n", error.what());
        return 2;
    } catch (const ConnectivityError& error) {
        std::fprintf(stderr, "doily: connectivity: %s\n", error.what());
        return 3;
    } catch (const SolveError& error) {
        std::fprintf(stderr, "doily: solve: %s\n", error.what());
        return 4;
    } catch (const std::exception& error) {
        // a solver fault such as a failed factorization
        std::fprintf(stderr, "doily: error: %s\n", error.what());
        return 4;
    }
}
