#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>
#include <string>
#include <vector>

#include "model.h"

namespace doily {

namespace {

std::string microns(std::int64_t value, int dbu) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f", static_cast<double>(value) / dbu);
    return text;
}

std::string amperes(double value) {
    char text[32];
    std::snprintf(text, sizeof text, "%.6g", value);
    return text;
}

void check_connectivity(const Export& data, const NetModel& model, const Network& network,
                        const std::vector<int>& index) {
    Components components = find_components(network);
    std::vector<char> fed(components.count, 0);
    for (int node = 0; node < network.node_count; ++node)
        if (network.pad_conductance[node] > 0.0)
            fed[components.label[node]] = 1;
    if (std::all_of(fed.begin(), fed.end(), [](char value) { return value != 0; }))
        return;

    struct Part {
        std::int64_t x1 = std::numeric_limits<std::int64_t>::max(), y1 = std::numeric_limits<std::int64_t>::max();
        std::int64_t x2 = std::numeric_limits<std::int64_t>::min(), y2 = std::numeric_limits<std::int64_t>::min();
        double load = 0.0;
        int nodes = 0;
    };
    std::vector<Part> parts(components.count);
    for (std::size_t i = 0; i < model.nodes.size(); ++i) {
        int node = index[i];
        if (node < 0 || fed[components.label[node]])
            continue;
        Part& part = parts[components.label[node]];
        const ModelNode& point = model.nodes[i];
        part.x1 = std::min(part.x1, point.x);
        part.y1 = std::min(part.y1, point.y);
        part.x2 = std::max(part.x2, point.x);
        part.y2 = std::max(part.y2, point.y);
        part.load += network.load[node];
        ++part.nodes;
    }

    int dbu = data.dbu > 0 ? data.dbu : 1000;
    int unfed = 0;
    std::string list;
    for (int label = 0; label < components.count; ++label) {
        if (fed[label])
            continue;
        ++unfed;
        const Part& part = parts[label];
        list += "\n  part at (" + microns(part.x1, dbu) + ", " + microns(part.y1, dbu) + ") to (" +
                microns(part.x2, dbu) + ", " + microns(part.y2, dbu) + ") um, " + std::to_string(part.nodes) +
                " nodes, load " + amperes(part.load) + " A";
    }
    throw ConnectivityError("net " + model.net + " has " + std::to_string(unfed) +
                            (unfed == 1 ? " part" : " parts") + " with no supply pin:" + list);
}

std::vector<char> coarse_seeds(const Network& network) {
    std::vector<char> seeds(network.node_count, 0);
    for (int node = 0; node < network.node_count; ++node)
        if (network.pad_conductance[node] > 0.0)
            seeds[node] = 1;

    // the heaviest loads, one node in a thousand
    std::vector<int> order;
    for (int node = 0; node < network.node_count; ++node)
        if (network.load[node] > 0.0)
            order.push_back(node);
    std::size_t keep = std::min(order.size(), std::max<std::size_t>(1, network.node_count / 1000));
    if (keep > 0) {
        std::nth_element(order.begin(), order.begin() + (keep - 1), order.end(),
                         [&network](int a, int b) { return network.load[a] > network.load[b]; });
        for (std::size_t i = 0; i < keep; ++i)
            seeds[order[i]] = 1;
    }
    return seeds;
}

// nodes added since the warm start take the conductance-weighted mean of their known neighbours, which
// spares the solve the steep residual that a zero would leave at a new via or split
std::vector<double> warm_values(const NetModel& net, const std::vector<int>& index, int size,
                                const std::vector<double>& warm_start) {
    std::vector<double> start(size, 0.0);
    std::size_t known = std::min(net.nodes.size(), warm_start.size());
    for (std::size_t i = 0; i < known; ++i)
        if (index[i] >= 0)
            start[index[i]] = warm_start[i];
    if (known == net.nodes.size())
        return start;

    std::vector<char> set(net.nodes.size(), 0);
    std::fill(set.begin(), set.begin() + known, 1);
    for (std::size_t i = known; i < net.nodes.size(); ++i)
        set[i] = index[i] < 0;
    for (int sweep = 0; sweep < 4; ++sweep) {
        std::vector<double> sum(net.nodes.size(), 0.0), weight(net.nodes.size(), 0.0);
        for (const Resistor& resistor : net.resistors) {
            if (set[resistor.first] && !set[resistor.second]) {
                int node = index[resistor.first];
                sum[resistor.second] += resistor.conductance * (node >= 0 ? start[node] : 0.0);
                weight[resistor.second] += resistor.conductance;
            } else if (set[resistor.second] && !set[resistor.first]) {
                int node = index[resistor.second];
                sum[resistor.first] += resistor.conductance * (node >= 0 ? start[node] : 0.0);
                weight[resistor.first] += resistor.conductance;
            }
        }
        bool changed = false;
        for (std::size_t i = known; i < net.nodes.size(); ++i)
            if (!set[i] && weight[i] > 0.0) {
                start[index[i]] = sum[i] / weight[i];
                set[i] = 1;
                changed = true;
            }
        if (!changed)
            break;
    }
    return start;
}

}  // namespace

SolvedNet solve_net(const Export& data, NetModel model, const std::vector<double>* warm_start) {
    SolvedNet solved;
    solved.model = std::move(model);
    const NetModel& net = solved.model;

    Network network = net.network(solved.index);
    if (network.node_count == 0)
        throw ConnectivityError("net " + net.net + " has no metal outside its supply pins");
    check_connectivity(data, net, network, solved.index);

    solved.matrix = build_matrix(network);
    if (std::all_of(network.load.begin(), network.load.end(), [](double load) { return load == 0.0; })) {
        solved.result.x.assign(network.node_count, 0.0);
        solved.result.converged = true;
    } else {
        HierarchyOptions options;
        options.force_coarse = coarse_seeds(network);
        Hierarchy hierarchy = Hierarchy::build(solved.matrix, options);

        // warm start by model node
        std::vector<double> start;
        if (warm_start && !warm_start->empty())
            start = warm_values(net, solved.index, network.node_count, *warm_start);
        solved.result = solve_pcg(solved.matrix, hierarchy, network.load, start.empty() ? nullptr : &start, 1e-10);
    }
    if (!solved.result.converged)
        throw SolveError("net " + net.net + " did not converge: relative residual " +
                         amperes(solved.result.relative_residual) + " after " +
                         std::to_string(solved.result.iterations) + " iterations");

    // loads that sit on a source node draw straight from it
    double direct = 0.0;
    for (std::size_t instance = 0; instance < net.taps.size(); ++instance)
        for (const LoadTap& tap : net.taps[instance])
            if (solved.index[tap.node] < 0)
                direct += tap.share * net.instance_amperes[instance];

    solved.load_amperes = net.total_load();
    solved.pad_amperes = pad_current(network, solved.result.x) + direct;
    double error = std::abs(solved.pad_amperes - solved.load_amperes);
    double scale = std::max(std::abs(solved.load_amperes), std::numeric_limits<double>::min());
    if (error > 1e-6 * scale && error > 0.0)
        throw SolveError("net " + net.net + ": supply pins deliver " + amperes(solved.pad_amperes) +
                         " A against a load of " + amperes(solved.load_amperes) + " A");

    solved.node_drop = node_drops(net, solved.index, solved.result.x);
    solved.instance_mv = instance_drops_mv(net, solved.node_drop);
    solved.worst_mv = 0.0;
    solved.worst_instance = -1;
    for (std::size_t instance = 0; instance < solved.instance_mv.size(); ++instance) {
        double drop = solved.instance_mv[instance];
        if (!std::isnan(drop) && (solved.worst_instance < 0 || drop > solved.worst_mv)) {
            solved.worst_mv = drop;
            solved.worst_instance = static_cast<int>(instance);
        }
    }
    if (solved.worst_instance < 0)
        for (double drop : solved.node_drop)
            solved.worst_mv = std::max(solved.worst_mv, 1000.0 * drop);
    return solved;
}

}  // namespace doily
