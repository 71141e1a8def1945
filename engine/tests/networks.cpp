#include "networks.h"

#include <algorithm>
#include <cmath>
#include <queue>
#include <random>

namespace testgrid {

doily::Network worked_example() {
    doily::Network network;
    network.node_count = 25;
    for (int row = 0; row < 5; ++row) {
        for (int column = 0; column < 5; ++column) {
            int node = row * 5 + column;
            if (column + 1 < 5) network.resistors.push_back({node, node + 1, 10.0});
            if (row + 1 < 5) network.resistors.push_back({node, node + 5, 10.0});
        }
    }
    network.pad_conductance.assign(25, 0.0);
    for (int corner : {0, 4, 20, 24}) network.pad_conductance[corner] = 50.0;
    network.load.assign(25, 0.0);
    network.load[12] = 0.1;
    network.load[8] = 0.05;
    network.load[16] = 0.05;
    return network;
}

namespace {

struct Parts {
    std::vector<int> label;
    int count = 0;
};

Parts label_parts(const doily::Network& network) {
    std::vector<std::vector<int>> neighbours(network.node_count);
    for (const auto& resistor : network.resistors) {
        neighbours[resistor.first].push_back(resistor.second);
        neighbours[resistor.second].push_back(resistor.first);
    }
    Parts parts;
    parts.label.assign(network.node_count, -1);
    for (int start = 0; start < network.node_count; ++start) {
        if (parts.label[start] >= 0) continue;
        std::queue<int> pending;
        pending.push(start);
        parts.label[start] = parts.count;
        while (!pending.empty()) {
            int node = pending.front();
            pending.pop();
            for (int next : neighbours[node]) {
                if (parts.label[next] >= 0) continue;
                parts.label[next] = parts.count;
                pending.push(next);
            }
        }
        parts.count++;
    }
    return parts;
}

}  // namespace

doily::Network layered_grid(int layers, int columns, int rows, unsigned seed) {
    std::mt19937 random(seed);
    auto uniform = [&](double low, double high) { return std::uniform_real_distribution<double>(low, high)(random); };
    auto node = [&](int layer, int column, int row) { return (layer * rows + row) * columns + column; };

    doily::Network network;
    network.node_count = layers * columns * rows;

    // wire conductance rises by layer, as sheet resistance falls and width grows
    for (int layer = 0; layer < layers; ++layer) {
        double base = 0.01 * std::pow(5.0, layer);
        for (int row = 0; row < rows; ++row) {
            for (int column = 0; column < columns; ++column) {
                if (layer % 2 == 0 && column + 1 < columns)
                    network.resistors.push_back({node(layer, column, row), node(layer, column + 1, row), base * uniform(0.5, 2.0)});
                if (layer % 2 == 1 && row + 1 < rows)
                    network.resistors.push_back({node(layer, column, row), node(layer, column, row + 1), base * uniform(0.5, 2.0)});
            }
        }
    }

    // vias at a random share of the crossings
    for (int layer = 0; layer + 1 < layers; ++layer)
        for (int row = 0; row < rows; ++row)
            for (int column = 0; column < columns; ++column)
                if (uniform(0.0, 1.0) < 0.4)
                    network.resistors.push_back({node(layer, column, row), node(layer + 1, column, row), uniform(0.05, 0.5)});

    // join stray parts with extra vias until the grid is one part
    for (;;) {
        Parts parts = label_parts(network);
        if (parts.count == 1) break;
        std::vector<char> joined(parts.count, 0);
        for (int layer = 0; layer < layers; ++layer) {
            for (int row = 0; row < rows; ++row) {
                for (int column = 0; column < columns; ++column) {
                    int here = node(layer, column, row);
                    int other = node(layer + 1 < layers ? layer + 1 : layer - 1, column, row);
                    if (joined[parts.label[here]] || parts.label[other] == parts.label[here]) continue;
                    network.resistors.push_back({here, other, uniform(0.05, 0.5)});
                    joined[parts.label[here]] = 1;
                    joined[parts.label[other]] = 1;
                }
            }
        }
    }

    network.pad_conductance.assign(network.node_count, 0.0);
    int pad_count = std::max(1, columns * rows / 40);
    for (int k = 0; k < pad_count; ++k) {
        int column = std::uniform_int_distribution<int>(0, columns - 1)(random);
        int row = std::uniform_int_distribution<int>(0, rows - 1)(random);
        network.pad_conductance[node(layers - 1, column, row)] = uniform(5.0, 20.0);
    }

    network.load.assign(network.node_count, 0.0);
    for (int row = 0; row < rows; ++row)
        for (int column = 0; column < columns; ++column)
            if (uniform(0.0, 1.0) < 0.7) network.load[node(0, column, row)] = uniform(0.0, 1e-3);
    return network;
}

std::vector<double> apply(const doily::Network& network, const std::vector<double>& x) {
    std::vector<double> y(network.node_count, 0.0);
    for (int k = 0; k < network.node_count; ++k) y[k] = network.pad_conductance[k] * x[k];
    for (const auto& resistor : network.resistors) {
        double current = resistor.conductance * (x[resistor.first] - x[resistor.second]);
        y[resistor.first] += current;
        y[resistor.second] -= current;
    }
    return y;
}

double norm(const std::vector<double>& v) {
    double sum = 0.0;
    for (double value : v) sum += value * value;
    return std::sqrt(sum);
}

double total_load(const doily::Network& network) {
    double sum = 0.0;
    for (double value : network.load) sum += value;
    return sum;
}

double max_abs(const std::vector<double>& v) {
    double largest = 0.0;
    for (double value : v) largest = std::max(largest, std::fabs(value));
    return largest;
}

double max_difference(const std::vector<double>& a, const std::vector<double>& b) {
    double largest = 0.0;
    for (std::size_t k = 0; k < a.size(); ++k) largest = std::max(largest, std::fabs(a[k] - b[k]));
    return largest;
}

double relative_residual(const doily::Network& network, const std::vector<double>& x) {
    std::vector<double> ax = apply(network, x);
    std::vector<double> residual(network.node_count);
    for (int k = 0; k < network.node_count; ++k) residual[k] = network.load[k] - ax[k];
    return norm(residual) / norm(network.load);
}

int part_count(const doily::Network& network) {
    return label_parts(network).count;
}

}  // namespace testgrid
