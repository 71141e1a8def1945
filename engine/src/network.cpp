#include <algorithm>
#include <cmath>
#include <numeric>
#include <stdexcept>
#include <string>

#include "solver.h"

namespace doily {

namespace {

void check_sizes(const Network& network) {
    if (network.node_count < 0)
        throw std::invalid_argument("network: negative node count");
    std::size_t count = network.node_count;
    if (!network.pad_conductance.empty() && network.pad_conductance.size() != count)
        throw std::invalid_argument("network: pad conductance list does not match the node count");
    if (!network.load.empty() && network.load.size() != count)
        throw std::invalid_argument("network: load list does not match the node count");
}

void check_resistor(const Network& network, const Resistor& resistor) {
    if (resistor.first < 0 || resistor.first >= network.node_count || resistor.second < 0 ||
        resistor.second >= network.node_count)
        throw std::out_of_range("network: resistor between " + std::to_string(resistor.first) + " and " +
                                std::to_string(resistor.second) + " names a node outside the network");
    if (!std::isfinite(resistor.conductance) || resistor.conductance < 0.0)
        throw std::invalid_argument("network: resistor between " + std::to_string(resistor.first) + " and " +
                                    std::to_string(resistor.second) + " has conductance " +
                                    std::to_string(resistor.conductance));
}

int find_root(std::vector<int>& parent, int node) {
    while (parent[node] != node) {
        parent[node] = parent[parent[node]];
        node = parent[node];
    }
    return node;
}

}  // namespace

SparseMatrix build_matrix(const Network& network) {
    check_sizes(network);

    std::vector<Triplet> entries;
    entries.reserve(4 * network.resistors.size() + network.node_count);
    for (const Resistor& resistor : network.resistors) {
        check_resistor(network, resistor);
        if (resistor.first == resistor.second || resistor.conductance == 0.0)
            continue;
        entries.push_back({resistor.first, resistor.first, resistor.conductance});
        entries.push_back({resistor.second, resistor.second, resistor.conductance});
        entries.push_back({resistor.first, resistor.second, -resistor.conductance});
        entries.push_back({resistor.second, resistor.first, -resistor.conductance});
    }

    for (int node = 0; node < static_cast<int>(network.pad_conductance.size()); ++node) {
        double conductance = network.pad_conductance[node];
        if (!std::isfinite(conductance) || conductance < 0.0)
            throw std::invalid_argument("network: node " + std::to_string(node) + " has pad conductance " +
                                        std::to_string(conductance));
        if (conductance > 0.0)
            entries.push_back({node, node, conductance});
    }

    return assemble(network.node_count, std::move(entries));
}

Components find_components(const Network& network) {
    check_sizes(network);
    std::vector<int> parent(network.node_count);
    std::iota(parent.begin(), parent.end(), 0);

    for (const Resistor& resistor : network.resistors) {
        check_resistor(network, resistor);
        if (resistor.conductance == 0.0)
            continue;
        int first = find_root(parent, resistor.first);
        int second = find_root(parent, resistor.second);
        if (first != second)
            parent[std::max(first, second)] = std::min(first, second);
    }

    // labels in order of each part's lowest node
    Components components;
    components.label.assign(network.node_count, -1);
    for (int node = 0; node < network.node_count; ++node) {
        int root = find_root(parent, node);
        if (components.label[root] < 0)
            components.label[root] = components.count++;
        components.label[node] = components.label[root];
    }
    return components;
}

double pad_current(const Network& network, const std::vector<double>& drop) {
    check_sizes(network);
    if (drop.size() != static_cast<std::size_t>(network.node_count))
        throw std::invalid_argument("pad current: drop vector does not match the node count");
    double total = 0.0;
    for (std::size_t node = 0; node < network.pad_conductance.size(); ++node)
        total += network.pad_conductance[node] * drop[node];
    return total;
}

}  // namespace doily
