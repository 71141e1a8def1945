#include <algorithm>
#include <cmath>
#include <map>
#include <random>
#include <stdexcept>

#include "check.h"
#include "networks.h"
#include "solver.h"

using check::expect;
using check::near;
using check::relative;

namespace {

// drops in mV of the worked example of the page "Multigrid-like power grid analysis" (section Example), to 1 uV
const double exact_table[25] = {
    0.919, 3.218, 4.250, 3.782, 1.081,
    3.218, 4.484, 5.750, 6.016, 3.782,
    4.250, 5.750, 8.250, 5.750, 4.250,
    3.782, 6.016, 5.750, 4.484, 3.218,
    1.081, 3.782, 4.250, 3.218, 0.919,
};
const double one_pass_table[25] = {
    0.900, 2.379, 3.857, 2.479, 1.100,
    2.379, 3.921, 5.464, 3.971, 2.479,
    3.857, 5.464, 7.071, 5.464, 3.857,
    2.479, 3.971, 5.464, 3.921, 2.379,
    1.100, 2.479, 3.857, 2.379, 0.900,
};

doily::HierarchyOptions deep_options() {
    doily::HierarchyOptions options;
    options.coarsest_size = 20;
    return options;
}

struct Case {
    int layers, columns, rows;
    unsigned seed;
};

const Case random_cases[] = {
    {2, 6, 6, 1}, {2, 9, 7, 2}, {3, 12, 12, 3}, {3, 12, 12, 4},
    {4, 16, 16, 5}, {3, 25, 18, 6}, {4, 20, 20, 7},
};

void expect_balance(const doily::Network& network, const std::vector<double>& drop, const std::string& what) {
    double load = testgrid::total_load(network);
    relative(doily::pad_current(network, drop), load, 1e-6, what + " pad current");

    // the same sum taken here, so a wrong pad_current cannot hide a wrong solution
    double pads = 0.0;
    for (int k = 0; k < network.node_count; ++k) pads += network.pad_conductance[k] * drop[k];
    relative(pads, load, 1e-6, what + " pad current summed in the test");
}

doily::SparseMatrix dense_to_sparse(const std::vector<std::vector<double>>& dense) {
    std::vector<doily::Triplet> entries;
    int size = static_cast<int>(dense.size());
    for (int i = 0; i < size; ++i)
        for (int j = 0; j < size; ++j)
            if (dense[i][j] != 0.0) entries.push_back({i, j, dense[i][j]});
    return doily::assemble(size, entries);
}

double entry(const doily::SparseMatrix& matrix, int row, int column) {
    for (int k = matrix.row_start[row]; k < matrix.row_start[row + 1]; ++k)
        if (matrix.column[k] == column) return matrix.value[k];
    return 0.0;
}

}  // namespace

// worked example

TEST("solver.worked_example_matrix") {
    doily::Network network = testgrid::worked_example();
    doily::SparseMatrix matrix = doily::build_matrix(network);
    expect(matrix.size == 25, "matrix size ", matrix.size);
    near(matrix.diagonal(0), 70.0, 1e-12, "corner diagonal (two wires and a pad)");
    near(matrix.diagonal(12), 40.0, 1e-12, "centre diagonal");
    near(matrix.diagonal(2), 30.0, 1e-12, "edge diagonal");
    near(entry(matrix, 12, 7), -10.0, 1e-12, "entry (12, 7)");
    near(entry(matrix, 7, 12), -10.0, 1e-12, "entry (7, 12)");
    near(entry(matrix, 12, 13), -10.0, 1e-12, "entry (12, 13)");
    near(entry(matrix, 12, 0), 0.0, 0.0, "entry (12, 0)");
    expect(static_cast<int>(matrix.value.size()) == 25 + 2 * 40, "stored entries ", matrix.value.size(), ", expected 105");
    for (int row = 0; row < matrix.size; ++row)
        for (int k = matrix.row_start[row] + 1; k < matrix.row_start[row + 1]; ++k)
            expect(matrix.column[k - 1] < matrix.column[k], "row ", row, " is not sorted by column");
}

TEST("solver.worked_example_converged") {
    doily::Network network = testgrid::worked_example();
    doily::SparseMatrix matrix = doily::build_matrix(network);
    doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, doily::HierarchyOptions{});
    doily::SolveResult result = doily::solve_pcg(matrix, hierarchy, network.load, nullptr);
    expect(result.converged, "not converged after ", result.iterations, " iterations");
    expect(result.relative_residual <= 1e-10, "reported residual ", result.relative_residual);
    expect(testgrid::relative_residual(network, result.x) <= 1e-10, "residual ", testgrid::relative_residual(network, result.x));
    for (int k = 0; k < 25; ++k) near(result.x[k] * 1e3, exact_table[k], 1e-3, check::text("node ", k, " drop in mV"));
    relative(result.x[12], 33.0 / 4000.0, 1e-9, "worst drop at the centre in V");
    expect(std::max_element(result.x.begin(), result.x.end()) - result.x.begin() == 12, "worst drop is not at node 12");
    near(doily::pad_current(network, result.x), 0.2, 0.2e-6, "total pad current in A");
}

TEST("solver.worked_example_one_pass") {
    doily::Network network = testgrid::worked_example();
    doily::SparseMatrix matrix = doily::build_matrix(network);
    doily::Hierarchy hierarchy = doily::Hierarchy::build_with_coarse_nodes(matrix, {0, 2, 4, 10, 12, 14, 20, 22, 24});
    expect(hierarchy.level_count() >= 1 && hierarchy.level(0).coarse_size == 9, "the fine level does not interpolate from 9 coarse nodes");
    std::vector<double> x = hierarchy.one_pass(network.load);
    expect(static_cast<int>(x.size()) == 25, "one-pass answer has ", x.size(), " entries");
    for (int k = 0; k < 25; ++k) near(x[k] * 1e3, one_pass_table[k], 1e-3, check::text("node ", k, " one-pass drop in mV"));
    near(x[12] * 1e3, 7.071, 1e-3, "one-pass drop at the centre in mV");
    near(doily::pad_current(network, x), 0.2, 0.2e-6, "total pad current of the one-pass answer in A");
}

// random layered grids against the dense solve

TEST("solver.random_grids_match_dense_solve") {
    for (const Case& c : random_cases) {
        std::string name = check::text(c.layers, "x", c.columns, "x", c.rows, " seed ", c.seed);
        doily::Network network = testgrid::layered_grid(c.layers, c.columns, c.rows, c.seed);
        expect(testgrid::part_count(network) == 1, name, ": generator gave a grid in several parts");
        doily::SparseMatrix matrix = doily::build_matrix(network);
        doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, deep_options());
        doily::SolveResult result = doily::solve_pcg(matrix, hierarchy, network.load, nullptr);
        std::vector<double> dense = doily::dense_solve(matrix, network.load);

        expect(testgrid::relative_residual(network, dense) <= 1e-12, name, ": dense solve residual ",
               testgrid::relative_residual(network, dense));
        expect(result.converged, name, ": PCG not converged after ", result.iterations, " iterations");
        expect(result.relative_residual <= 1e-10, name, ": reported residual ", result.relative_residual);
        double own = testgrid::relative_residual(network, result.x);
        expect(own <= 1e-10, name, ": residual from the network ", own);
        double error = testgrid::max_difference(result.x, dense) / testgrid::max_abs(dense);
        expect(error < 1e-8, name, ": relative error against the dense solve ", error);
    }
}

TEST("solver.hierarchy_is_exercised_on_random_grids") {
    for (const Case& c : random_cases) {
        std::string name = check::text(c.layers, "x", c.columns, "x", c.rows, " seed ", c.seed);
        doily::Network network = testgrid::layered_grid(c.layers, c.columns, c.rows, c.seed);
        doily::SparseMatrix matrix = doily::build_matrix(network);
        doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, deep_options());
        if (matrix.size > 4 * 20)
            expect(hierarchy.level_count() >= 1 && !hierarchy.level(0).interpolation_start.empty(), name, ": no coarse level built");

        for (int index = 0; index < hierarchy.level_count(); ++index) {
            const doily::Level& fine = hierarchy.level(index);
            if (fine.interpolation_start.empty()) continue;
            int size = fine.matrix.size;
            expect(fine.coarse_size < size, name, ": level ", index, " does not coarsen");
            expect(static_cast<int>(fine.interpolation_start.size()) == size + 1, name, ": level ", index,
                   " interpolation has ", fine.interpolation_start.size(), " row starts");

            // rows of the interpolation sum to one and are nonnegative
            for (int row = 0; row < size; ++row) {
                double sum = 0.0;
                for (int k = fine.interpolation_start[row]; k < fine.interpolation_start[row + 1]; ++k) {
                    int column = fine.interpolation_column[k];
                    double weight = fine.interpolation_weight[k];
                    expect(column >= 0 && column < fine.coarse_size, name, ": level ", index, " row ", row, " column ", column);
                    expect(weight >= 0.0, name, ": level ", index, " row ", row, " weight ", weight);
                    sum += weight;
                }
                near(sum, 1.0, 1e-12, check::text(name, ": level ", index, " interpolation row ", row, " sum"));
            }

            // the coarse operator is the Galerkin product P^T A P
            if (index + 1 >= hierarchy.level_count() || size > 2000) continue;
            const doily::Level& coarse = hierarchy.level(index + 1);
            expect(fine.coarse_size == coarse.matrix.size, name, ": level ", index, " coarse size ", fine.coarse_size,
                   " but the next level has ", coarse.matrix.size, " rows");
            std::vector<std::map<int, double>> product(fine.coarse_size);
            std::vector<std::map<int, double>> ap(size);
            for (int row = 0; row < size; ++row)
                for (int k = fine.matrix.row_start[row]; k < fine.matrix.row_start[row + 1]; ++k) {
                    int middle = fine.matrix.column[k];
                    for (int j = fine.interpolation_start[middle]; j < fine.interpolation_start[middle + 1]; ++j)
                        ap[row][fine.interpolation_column[j]] += fine.matrix.value[k] * fine.interpolation_weight[j];
                }
            for (int row = 0; row < size; ++row)
                for (int j = fine.interpolation_start[row]; j < fine.interpolation_start[row + 1]; ++j)
                    for (const auto& [column, value] : ap[row])
                        product[fine.interpolation_column[j]][column] += fine.interpolation_weight[j] * value;
            double scale = 0.0;
            for (double value : coarse.matrix.value) scale = std::max(scale, std::fabs(value));
            for (int row = 0; row < fine.coarse_size; ++row) {
                for (const auto& [column, value] : product[row])
                    near(entry(coarse.matrix, row, column), value, 1e-9 * scale,
                         check::text(name, ": level ", index + 1, " entry (", row, ", ", column, ") against P^T A P"));
                for (int k = coarse.matrix.row_start[row]; k < coarse.matrix.row_start[row + 1]; ++k)
                    expect(product[row].count(coarse.matrix.column[k]) || std::fabs(coarse.matrix.value[k]) <= 1e-9 * scale,
                           name, ": level ", index + 1, " entry (", row, ", ", coarse.matrix.column[k], ") is not in P^T A P");
            }
        }
    }
}

TEST("solver.forced_nodes_stay_coarse") {
    doily::Network network = testgrid::layered_grid(3, 12, 12, 11);
    doily::SparseMatrix matrix = doily::build_matrix(network);
    doily::HierarchyOptions options = deep_options();
    options.force_coarse.assign(matrix.size, 0);
    std::vector<int> forced = {0, 1, 2, 3, 50, 51, 200, matrix.size - 1};
    for (int node : forced) options.force_coarse[node] = 1;
    doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, options);
    const doily::Level& fine = hierarchy.level(0);
    expect(!fine.interpolation_start.empty(), "no coarse level built");
    for (int node : forced) {
        int begin = fine.interpolation_start[node], end = fine.interpolation_start[node + 1];
        expect(end - begin == 1 && std::fabs(fine.interpolation_weight[begin] - 1.0) <= 1e-15,
               "forced node ", node, " is not a coarse node (", end - begin, " interpolation entries)");
    }
}

TEST("solver.pcg_converges_to_tolerance") {
    for (const Case& c : random_cases) {
        std::string name = check::text(c.layers, "x", c.columns, "x", c.rows, " seed ", c.seed);
        doily::Network network = testgrid::layered_grid(c.layers, c.columns, c.rows, c.seed + 100);
        doily::SparseMatrix matrix = doily::build_matrix(network);
        for (bool deep : {true, false}) {
            doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, deep ? deep_options() : doily::HierarchyOptions{});
            doily::SolveResult result = doily::solve_pcg(matrix, hierarchy, network.load, nullptr);
            expect(result.converged, name, deep ? " deep" : " default", ": not converged after ", result.iterations);
            expect(result.iterations <= 100, name, ": ", result.iterations, " iterations");
            double own = testgrid::relative_residual(network, result.x);
            expect(own <= 1e-10, name, ": residual from the network ", own);
            // the reported figure may be the recurrence's, which parts from the true one near round-off
            near(result.relative_residual, own, 1e-2 * own + 1e-12, name + ": reported residual against the test's own");
        }
    }

    doily::Network network = testgrid::layered_grid(5, 60, 60, 31);
    doily::SparseMatrix matrix = doily::build_matrix(network);
    doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, doily::HierarchyOptions{});
    doily::SolveResult result = doily::solve_pcg(matrix, hierarchy, network.load, nullptr);
    expect(result.converged, "5x60x60: not converged after ", result.iterations);
    expect(testgrid::relative_residual(network, result.x) <= 1e-10, "5x60x60: residual from the network ",
           testgrid::relative_residual(network, result.x));
    expect_balance(network, result.x, "5x60x60");
}

TEST("solver.warm_start_from_solution") {
    for (const Case& c : random_cases) {
        std::string name = check::text(c.layers, "x", c.columns, "x", c.rows, " seed ", c.seed);
        doily::Network network = testgrid::layered_grid(c.layers, c.columns, c.rows, c.seed);
        doily::SparseMatrix matrix = doily::build_matrix(network);
        doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, deep_options());
        doily::SolveResult cold = doily::solve_pcg(matrix, hierarchy, network.load, nullptr);
        expect(cold.converged, name, ": cold solve not converged");
        doily::SolveResult warm = doily::solve_pcg(matrix, hierarchy, network.load, &cold.x);
        expect(warm.converged, name, ": warm solve not converged");
        expect(warm.iterations <= 2, name, ": warm start took ", warm.iterations, " iterations");
        expect(testgrid::relative_residual(network, warm.x) <= 1e-10, name, ": warm residual ",
               testgrid::relative_residual(network, warm.x));
    }
}

TEST("solver.short_solve_reports_not_converged") {
    doily::Network network = testgrid::layered_grid(4, 20, 20, 7);
    doily::SparseMatrix matrix = doily::build_matrix(network);
    doily::HierarchyOptions options = deep_options();
    doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, options);
    doily::SolveResult result = doily::solve_pcg(matrix, hierarchy, network.load, nullptr, 1e-10, 1);
    expect(!result.converged, "one iteration reported converged, residual ", result.relative_residual);
    expect(result.iterations <= 1, "ran ", result.iterations, " iterations with a limit of 1");
}

TEST("solver.vcycle_is_symmetric_positive") {
    doily::Network network = testgrid::layered_grid(3, 14, 14, 21);
    doily::SparseMatrix matrix = doily::build_matrix(network);
    doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, deep_options());
    std::mt19937 random(5);
    std::normal_distribution<double> normal;
    for (int trial = 0; trial < 5; ++trial) {
        std::vector<double> first(matrix.size), second(matrix.size);
        for (auto& value : first) value = normal(random);
        for (auto& value : second) value = normal(random);
        std::vector<double> first_out(matrix.size, 0.0), second_out(matrix.size, 0.0);
        hierarchy.vcycle(first, first_out);
        hierarchy.vcycle(second, second_out);
        double cross_one = 0.0, cross_two = 0.0, energy = 0.0;
        for (int k = 0; k < matrix.size; ++k) {
            cross_one += second[k] * first_out[k];
            cross_two += first[k] * second_out[k];
            energy += first[k] * first_out[k];
        }
        near(cross_one, cross_two, 1e-9 * (std::fabs(cross_one) + std::fabs(cross_two)), "r2 . M r1 against r1 . M r2");
        expect(energy > 0.0, "r . M r = ", energy);
    }
}

// load balance and the one-pass estimate

TEST("solver.load_balance_after_every_solve") {
    for (const Case& c : random_cases) {
        std::string name = check::text(c.layers, "x", c.columns, "x", c.rows, " seed ", c.seed);
        doily::Network network = testgrid::layered_grid(c.layers, c.columns, c.rows, c.seed + 200);
        doily::SparseMatrix matrix = doily::build_matrix(network);
        doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, deep_options());
        doily::SolveResult result = doily::solve_pcg(matrix, hierarchy, network.load, nullptr);
        expect(result.converged, name, ": not converged");
        expect_balance(network, result.x, name);
    }
}

TEST("solver.one_pass_keeps_load_and_reads_low") {
    for (const Case& c : random_cases) {
        std::string name = check::text(c.layers, "x", c.columns, "x", c.rows, " seed ", c.seed);
        doily::Network network = testgrid::layered_grid(c.layers, c.columns, c.rows, c.seed + 300);
        doily::SparseMatrix matrix = doily::build_matrix(network);
        doily::Hierarchy hierarchy = doily::Hierarchy::build(matrix, deep_options());
        std::vector<double> estimate = hierarchy.one_pass(network.load);
        std::vector<double> exact = doily::dense_solve(matrix, network.load);
        expect_balance(network, estimate, name + " one-pass");

        // the Galerkin answer never has more load-weighted drop than the exact one
        double estimate_energy = 0.0, exact_energy = 0.0;
        for (int k = 0; k < matrix.size; ++k) {
            estimate_energy += network.load[k] * estimate[k];
            exact_energy += network.load[k] * exact[k];
        }
        expect(estimate_energy <= exact_energy * (1.0 + 1e-9), name, ": b.x of the one-pass answer ", estimate_energy,
               " is above the exact ", exact_energy);
    }
}

// connected parts

TEST("solver.components_label_each_part") {
    doily::Network network;
    network.node_count = 7;
    network.resistors = {{0, 1, 1.0}, {1, 2, 1.0}, {3, 4, 2.0}, {5, 4, 2.0}};
    network.pad_conductance.assign(7, 0.0);
    network.load.assign(7, 0.0);
    doily::Components parts = doily::find_components(network);
    expect(parts.count == 3, "part count ", parts.count, ", expected 3");
    expect(static_cast<int>(parts.label.size()) == 7, "label count ", parts.label.size());
    for (int label : parts.label) expect(label >= 0 && label < parts.count, "label ", label, " out of range");
    expect(parts.label[0] == parts.label[1] && parts.label[1] == parts.label[2], "nodes 0, 1, 2 split");
    expect(parts.label[3] == parts.label[4] && parts.label[4] == parts.label[5], "nodes 3, 4, 5 split");
    expect(parts.label[0] != parts.label[3] && parts.label[6] != parts.label[0] && parts.label[6] != parts.label[3],
           "separate parts share a label");

    doily::Network grid = testgrid::layered_grid(3, 10, 10, 9);
    expect(doily::find_components(grid).count == 1, "connected grid gave ", doily::find_components(grid).count, " parts");
}

// sparse assembly and Cholesky

TEST("solver.assemble_sums_duplicates") {
    doily::SparseMatrix matrix = doily::assemble(3, {{0, 0, 1.0}, {2, 1, -1.5}, {0, 0, 2.0}, {1, 2, -1.5},
                                                     {1, 1, 4.0}, {1, 0, 0.0}, {0, 1, 0.0}, {2, 2, 5.0}});
    expect(matrix.size == 3, "size ", matrix.size);
    near(matrix.diagonal(0), 3.0, 0.0, "duplicate diagonal sum");
    expect(matrix.row_start[1] - matrix.row_start[0] == 1, "explicit zero kept in row 0");
    expect(matrix.row_start[2] - matrix.row_start[1] == 2, "row 1 has ", matrix.row_start[2] - matrix.row_start[1], " entries");
    std::vector<double> y;
    matrix.multiply({1.0, 2.0, 3.0}, y);
    near(y[0], 3.0, 1e-15, "product row 0");
    near(y[1], 8.0 - 4.5, 1e-15, "product row 1");
    near(y[2], -3.0 + 15.0, 1e-15, "product row 2");
}

TEST("solver.cholesky_matches_dense_solve") {
    std::mt19937 random(17);
    std::uniform_real_distribution<double> uniform(-1.0, 1.0);
    for (int size : {1, 5, 40, 300}) {
        for (int kind = 0; kind < 2; ++kind) {
            std::vector<std::vector<double>> dense(size, std::vector<double>(size, 0.0));
            if (kind == 0) {
                // B^T B + I with a sparse B, mixed signs
                std::vector<std::vector<double>> b(size, std::vector<double>(size, 0.0));
                for (int i = 0; i < size; ++i) {
                    b[i][i] = 1.0 + std::fabs(uniform(random));
                    for (int k = 0; k < 3; ++k) b[i][std::uniform_int_distribution<int>(0, size - 1)(random)] += uniform(random);
                }
                for (int i = 0; i < size; ++i)
                    for (int j = 0; j < size; ++j) {
                        double sum = i == j ? 1.0 : 0.0;
                        for (int k = 0; k < size; ++k) sum += b[k][i] * b[k][j];
                        dense[i][j] = sum;
                    }
            } else {
                // grid Laplacian with pads, widely spread conductances
                for (int i = 0; i + 1 < size; ++i) {
                    int j = std::uniform_int_distribution<int>(i + 1, size - 1)(random);
                    for (int pair : {i + 1, j}) {
                        double g = std::pow(10.0, 3.0 * uniform(random));
                        dense[i][i] += g;
                        dense[pair][pair] += g;
                        dense[i][pair] -= g;
                        dense[pair][i] -= g;
                    }
                }
                dense[0][0] += 10.0;
                if (size == 1) dense[0][0] = 2.0;
            }
            doily::SparseMatrix matrix = dense_to_sparse(dense);
            doily::Cholesky cholesky;
            cholesky.factor(matrix);
            expect(cholesky.size() == size, "factor size ", cholesky.size(), " for ", size);
            expect(cholesky.nonzeros() >= size, "factor reports ", cholesky.nonzeros(), " nonzeros for size ", size);
            for (int trial = 0; trial < 3; ++trial) {
                std::vector<double> rhs(size);
                for (auto& value : rhs) value = uniform(random);
                std::vector<double> x(size, 0.0);
                cholesky.solve(rhs, x);
                std::vector<double> reference = doily::dense_solve(matrix, rhs);
                double error = testgrid::max_difference(x, reference) / testgrid::max_abs(reference);
                expect(error < 1e-9, "size ", size, " kind ", kind, ": relative error ", error);
            }
        }
    }
}

TEST("solver.cholesky_rejects_indefinite_matrix") {
    auto rejects = [](const std::vector<std::vector<double>>& dense) {
        doily::Cholesky cholesky;
        try {
            cholesky.factor(dense_to_sparse(dense));
        } catch (const std::runtime_error&) {
            return true;
        }
        return false;
    };
    expect(rejects({{1.0, 2.0}, {2.0, 1.0}}), "[[1, 2], [2, 1]] was factored");
    expect(rejects({{-1.0}}), "[[-1]] was factored");

    // a grid matrix with one diagonal entry made negative
    doily::Network network = testgrid::layered_grid(2, 8, 8, 3);
    doily::SparseMatrix matrix = doily::build_matrix(network);
    std::vector<std::vector<double>> dense(matrix.size, std::vector<double>(matrix.size, 0.0));
    for (int row = 0; row < matrix.size; ++row)
        for (int k = matrix.row_start[row]; k < matrix.row_start[row + 1]; ++k) dense[row][matrix.column[k]] = matrix.value[k];
    dense[37][37] = -dense[37][37];
    expect(rejects(dense), "grid matrix with a negative diagonal entry was factored");
}
