#include <algorithm>
#include <numeric>
#include <stdexcept>
#include <string>

#include "solver.h"

#ifdef _OPENMP
#define PARALLEL_FOR _Pragma("omp parallel for schedule(static)")
#else
#define PARALLEL_FOR
#endif

namespace doily {

namespace {

// a level that keeps more than this share of its nodes ends the coarsening
constexpr double stalled_share = 0.9;

constexpr int galerkin_block = 4096;

// a node that sends this share of its diagonal to the supply stays coarse, since a row of weights that
// sums to one would give it its neighbours' drop instead of a much lower one
constexpr double pad_share = 0.1;

constexpr double singular_diagonal_ratio = 1e-12;

// greedy coarse choice; returns the coarse index of each node, -1 for a fine node
std::vector<int> choose_coarse(const SparseMatrix& matrix, double strength, const std::vector<char>& forced) {
    const int size = matrix.size;
    std::vector<double> threshold(size, 0.0);
    std::vector<char> keep(size, 0);
    for (int row = 0; row < size; ++row) {
        double largest = 0.0, diagonal = 0.0, row_sum = 0.0;
        for (int k = matrix.row_start[row]; k < matrix.row_start[row + 1]; ++k) {
            row_sum += matrix.value[k];
            if (matrix.column[k] == row)
                diagonal = matrix.value[k];
            else
                largest = std::max(largest, -matrix.value[k]);
        }
        threshold[row] = strength * largest;
        keep[row] = (!forced.empty() && forced[row]) || row_sum >= pad_share * diagonal;
    }
    auto strong = [&](int row, int k) {
        return matrix.column[k] != row && -matrix.value[k] > 0.0 && -matrix.value[k] >= threshold[row];
    };

    std::vector<int> dependents(size, 0);
    for (int row = 0; row < size; ++row)
        for (int k = matrix.row_start[row]; k < matrix.row_start[row + 1]; ++k)
            if (strong(row, k))
                ++dependents[matrix.column[k]];

    // kept nodes first, then by the number of nodes that depend strongly on each, ties by index
    std::vector<int> order(size);
    std::iota(order.begin(), order.end(), 0);
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
        if (keep[a] != keep[b])
            return keep[a] > keep[b];
        return dependents[a] > dependents[b];
    });

    std::vector<char> coarse(size, 0);
    for (int node : order) {
        bool strong_coarse = false;
        if (!keep[node]) {
            for (int k = matrix.row_start[node]; k < matrix.row_start[node + 1] && !strong_coarse; ++k)
                strong_coarse = strong(node, k) && coarse[matrix.column[k]];
        }
        coarse[node] = !strong_coarse;
    }

    // two strongly joined fine nodes with no common coarse neighbour would each interpolate from one side,
    // which is injection along a rail and slows the V-cycle badly, so one of them is made coarse
    std::vector<int> stamp(size, -1);
    for (int node = 0; node < size; ++node) {
        if (coarse[node])
            continue;
        for (int k = matrix.row_start[node]; k < matrix.row_start[node + 1]; ++k)
            if (strong(node, k) && coarse[matrix.column[k]])
                stamp[matrix.column[k]] = node;
        for (int k = matrix.row_start[node]; k < matrix.row_start[node + 1]; ++k) {
            int neighbour = matrix.column[k];
            if (!strong(node, k) || coarse[neighbour])
                continue;
            bool shared = false;
            for (int m = matrix.row_start[neighbour]; m < matrix.row_start[neighbour + 1] && !shared; ++m)
                shared = strong(neighbour, m) && stamp[matrix.column[m]] == node;
            if (!shared) {
                coarse[neighbour] = 1;
                stamp[neighbour] = node;
            }
        }
    }

    std::vector<int> coarse_index(size, -1);
    int count = 0;
    for (int node = 0; node < size; ++node)
        if (coarse[node])
            coarse_index[node] = count++;
    return coarse_index;
}

// interpolation in rounds: a node next to a coarse node takes the conductance-weighted mean of its coarse
// neighbours, a node further out the weighted mean of its neighbours' rows from earlier rounds, and a part
// with no coarse node gets its lowest node made coarse; max_entries (zero for all) bounds the coarse fill
int build_interpolation(const SparseMatrix& matrix, std::vector<int>& coarse_index, int coarse_count, int max_entries,
                        Level& level) {
    const int size = matrix.size;
    std::vector<int> round(size, -1);
    std::vector<int> frontier;
    for (int node = 0; node < size; ++node) {
        if (coarse_index[node] >= 0) {
            round[node] = 0;
            frontier.push_back(node);
        }
    }

    // rows kept in the order they are made, copied to node order at the end
    std::vector<int> row_offset(size, 0), row_length(size, 0);
    std::vector<int> made_column;
    std::vector<double> made_weight;
    for (int node = 0; node < size; ++node) {
        if (coarse_index[node] >= 0) {
            row_offset[node] = static_cast<int>(made_column.size());
            row_length[node] = 1;
            made_column.push_back(coarse_index[node]);
            made_weight.push_back(1.0);
        }
    }

    std::vector<double> accumulator(size, 0.0);
    std::vector<char> touched(size, 0);
    std::vector<int> touched_list;
    std::vector<char> queued(size, 0);
    std::vector<int> candidates;
    int assigned = static_cast<int>(frontier.size());
    int next_unassigned = 0;
    for (int current = 1; assigned < size; ++current) {
        candidates.clear();
        for (int node : frontier) {
            for (int k = matrix.row_start[node]; k < matrix.row_start[node + 1]; ++k) {
                int neighbour = matrix.column[k];
                if (round[neighbour] < 0 && !queued[neighbour] && -matrix.value[k] > 0.0) {
                    queued[neighbour] = 1;
                    candidates.push_back(neighbour);
                }
            }
        }
        std::sort(candidates.begin(), candidates.end());

        frontier.clear();
        for (int node : candidates) {
            queued[node] = 0;
            double total = 0.0;
            touched_list.clear();
            for (int k = matrix.row_start[node]; k < matrix.row_start[node + 1]; ++k) {
                int neighbour = matrix.column[k];
                double conductance = -matrix.value[k];
                if (neighbour == node || conductance <= 0.0 || round[neighbour] < 0 || round[neighbour] >= current)
                    continue;
                total += conductance;
                for (int m = 0; m < row_length[neighbour]; ++m) {
                    int column = made_column[row_offset[neighbour] + m];
                    if (!touched[column]) {
                        touched[column] = 1;
                        touched_list.push_back(column);
                    }
                    accumulator[column] += conductance * made_weight[row_offset[neighbour] + m];
                }
            }
            double kept_total = total;
            if (max_entries > 0 && static_cast<int>(touched_list.size()) > max_entries) {
                std::sort(touched_list.begin(), touched_list.end(), [&](int a, int b) {
                    return accumulator[a] != accumulator[b] ? accumulator[a] > accumulator[b] : a < b;
                });
                for (std::size_t m = max_entries; m < touched_list.size(); ++m) {
                    accumulator[touched_list[m]] = 0.0;
                    touched[touched_list[m]] = 0;
                }
                touched_list.resize(max_entries);
                kept_total = 0.0;
                for (int column : touched_list)
                    kept_total += accumulator[column];
            }

            std::sort(touched_list.begin(), touched_list.end());
            row_offset[node] = static_cast<int>(made_column.size());
            row_length[node] = static_cast<int>(touched_list.size());
            for (int column : touched_list) {
                made_column.push_back(column);
                made_weight.push_back(accumulator[column] / kept_total);
                accumulator[column] = 0.0;
                touched[column] = 0;
            }
            round[node] = current;
            frontier.push_back(node);
            ++assigned;
        }

        if (frontier.empty() && assigned < size) {
            while (round[next_unassigned] >= 0)
                ++next_unassigned;
            int node = next_unassigned;
            coarse_index[node] = coarse_count++;
            round[node] = current;
            row_offset[node] = static_cast<int>(made_column.size());
            row_length[node] = 1;
            made_column.push_back(coarse_index[node]);
            made_weight.push_back(1.0);
            frontier.push_back(node);
            ++assigned;
        }
    }

    level.interpolation_start.assign(size + 1, 0);
    for (int node = 0; node < size; ++node)
        level.interpolation_start[node + 1] = level.interpolation_start[node] + row_length[node];
    level.interpolation_column.resize(level.interpolation_start[size]);
    level.interpolation_weight.resize(level.interpolation_start[size]);
    for (int node = 0; node < size; ++node) {
        std::copy_n(made_column.begin() + row_offset[node], row_length[node],
                    level.interpolation_column.begin() + level.interpolation_start[node]);
        std::copy_n(made_weight.begin() + row_offset[node], row_length[node],
                    level.interpolation_weight.begin() + level.interpolation_start[node]);
    }
    level.coarse_size = coarse_count;
    return coarse_count;
}

// coarse operator P^T A P, one coarse row at a time through the transpose of P
SparseMatrix galerkin(const SparseMatrix& matrix, const Level& level) {
    const int size = matrix.size;
    const int coarse_size = level.coarse_size;

    std::vector<int> restriction_start(coarse_size + 1, 0);
    for (int k = 0; k < level.interpolation_start[size]; ++k)
        ++restriction_start[level.interpolation_column[k] + 1];
    for (int row = 0; row < coarse_size; ++row)
        restriction_start[row + 1] += restriction_start[row];
    std::vector<int> restriction_node(restriction_start[coarse_size]);
    std::vector<double> restriction_weight(restriction_start[coarse_size]);
    {
        std::vector<int> fill(restriction_start.begin(), restriction_start.end() - 1);
        for (int node = 0; node < size; ++node) {
            for (int k = level.interpolation_start[node]; k < level.interpolation_start[node + 1]; ++k) {
                int slot = fill[level.interpolation_column[k]]++;
                restriction_node[slot] = node;
                restriction_weight[slot] = level.interpolation_weight[k];
            }
        }
    }

    // blocks of coarse rows are formed independently, so the result does not depend on the thread count
    const int block_count = (coarse_size + galerkin_block - 1) / galerkin_block;
    std::vector<std::vector<int>> block_column(block_count);
    std::vector<std::vector<double>> block_value(block_count);
    std::vector<int> row_count(coarse_size, 0);

#ifdef _OPENMP
#pragma omp parallel
#endif
    {
        std::vector<double> accumulator(coarse_size, 0.0);
        std::vector<char> touched(coarse_size, 0);
        std::vector<int> touched_list;
#ifdef _OPENMP
#pragma omp for schedule(dynamic, 1)
#endif
        for (int block = 0; block < block_count; ++block) {
            int first = block * galerkin_block;
            int last = std::min(coarse_size, first + galerkin_block);
            auto& columns = block_column[block];
            auto& values = block_value[block];
            for (int coarse_row = first; coarse_row < last; ++coarse_row) {
                touched_list.clear();
                for (int r = restriction_start[coarse_row]; r < restriction_start[coarse_row + 1]; ++r) {
                    int node = restriction_node[r];
                    double outer = restriction_weight[r];
                    for (int k = matrix.row_start[node]; k < matrix.row_start[node + 1]; ++k) {
                        int neighbour = matrix.column[k];
                        double product = outer * matrix.value[k];
                        for (int m = level.interpolation_start[neighbour]; m < level.interpolation_start[neighbour + 1];
                             ++m) {
                            int column = level.interpolation_column[m];
                            if (!touched[column]) {
                                touched[column] = 1;
                                touched_list.push_back(column);
                            }
                            accumulator[column] += product * level.interpolation_weight[m];
                        }
                    }
                }
                std::sort(touched_list.begin(), touched_list.end());
                int kept = 0;
                for (int column : touched_list) {
                    if (accumulator[column] != 0.0) {
                        columns.push_back(column);
                        values.push_back(accumulator[column]);
                        ++kept;
                    }
                    accumulator[column] = 0.0;
                    touched[column] = 0;
                }
                row_count[coarse_row] = kept;
            }
        }
    }

    SparseMatrix coarse;
    coarse.size = coarse_size;
    coarse.row_start.assign(coarse_size + 1, 0);
    for (int row = 0; row < coarse_size; ++row)
        coarse.row_start[row + 1] = coarse.row_start[row] + row_count[row];
    coarse.column.reserve(coarse.row_start[coarse_size]);
    coarse.value.reserve(coarse.row_start[coarse_size]);
    for (int block = 0; block < block_count; ++block) {
        coarse.column.insert(coarse.column.end(), block_column[block].begin(), block_column[block].end());
        coarse.value.insert(coarse.value.end(), block_value[block].begin(), block_value[block].end());
        std::vector<int>().swap(block_column[block]);
        std::vector<double>().swap(block_value[block]);
    }

    // the two triangles are summed in different orders, so they are averaged to be exactly symmetric
    for (int row = 0; row < coarse_size; ++row) {
        for (int k = coarse.row_start[row]; k < coarse.row_start[row + 1]; ++k) {
            int column = coarse.column[k];
            if (column <= row)
                continue;
            auto first = coarse.column.begin() + coarse.row_start[column];
            auto last = coarse.column.begin() + coarse.row_start[column + 1];
            auto mirror = std::lower_bound(first, last, row);
            if (mirror != last && *mirror == row) {
                double mean = 0.5 * (coarse.value[k] + coarse.value[mirror - coarse.column.begin()]);
                coarse.value[k] = mean;
                coarse.value[mirror - coarse.column.begin()] = mean;
            }
        }
    }
    return coarse;
}

void restrict_to(const Level& level, const std::vector<double>& fine, std::vector<double>& coarse) {
    coarse.assign(level.coarse_size, 0.0);
    const int size = level.matrix.size;
    for (int node = 0; node < size; ++node) {
        double value = fine[node];
        if (value == 0.0)
            continue;
        for (int k = level.interpolation_start[node]; k < level.interpolation_start[node + 1]; ++k)
            coarse[level.interpolation_column[k]] += level.interpolation_weight[k] * value;
    }
}

void interpolate_add(const Level& level, const std::vector<double>& coarse, std::vector<double>& fine) {
    const int size = level.matrix.size;
    const int* start = level.interpolation_start.data();
    const int* column = level.interpolation_column.data();
    const double* weight = level.interpolation_weight.data();
    const double* source = coarse.data();
    double* target = fine.data();

    PARALLEL_FOR
    for (int node = 0; node < size; ++node) {
        double sum = 0.0;
        for (int k = start[node]; k < start[node + 1]; ++k)
            sum += weight[k] * source[column[k]];
        target[node] += sum;
    }
}

// the sweeps add each row's residual over its diagonal, which needs no search for the diagonal entry
void forward_sweep(const SparseMatrix& matrix, const std::vector<double>& inverse_diagonal,
                   const std::vector<double>& rhs, std::vector<double>& x) {
    const int* start = matrix.row_start.data();
    const int* column = matrix.column.data();
    const double* value = matrix.value.data();
    for (int row = 0; row < matrix.size; ++row) {
        double sum = rhs[row];
        for (int k = start[row]; k < start[row + 1]; ++k)
            sum -= value[k] * x[column[k]];
        x[row] += sum * inverse_diagonal[row];
    }
}

void backward_sweep(const SparseMatrix& matrix, const std::vector<double>& inverse_diagonal,
                    const std::vector<double>& rhs, std::vector<double>& x) {
    const int* start = matrix.row_start.data();
    const int* column = matrix.column.data();
    const double* value = matrix.value.data();
    for (int row = matrix.size - 1; row >= 0; --row) {
        double sum = rhs[row];
        for (int k = start[row]; k < start[row + 1]; ++k)
            sum -= value[k] * x[column[k]];
        x[row] += sum * inverse_diagonal[row];
    }
}

std::vector<double> inverse_diagonal(const SparseMatrix& matrix) {
    std::vector<double> inverse(matrix.size);
    for (int row = 0; row < matrix.size; ++row) {
        double diagonal = matrix.diagonal(row);
        if (!(diagonal > 0.0))
            throw std::runtime_error("hierarchy: row " + std::to_string(row) + " has no positive diagonal");
        inverse[row] = 1.0 / diagonal;
    }
    return inverse;
}

// a part with no pad keeps a zero row sum on every level, and once it is down to one coarse node its
// diagonal is zero up to rounding, which is caught here against the fine diagonals behind it
void check_coarse_diagonal(const Level& level, const SparseMatrix& coarse) {
    std::vector<double> fine_diagonal(level.matrix.size), scale;
    for (int row = 0; row < level.matrix.size; ++row)
        fine_diagonal[row] = level.matrix.diagonal(row);
    restrict_to(level, fine_diagonal, scale);
    for (int row = 0; row < coarse.size; ++row)
        if (!(coarse.diagonal(row) > singular_diagonal_ratio * scale[row]))
            throw std::runtime_error("hierarchy: coarse operator is singular, so a part of the network has no pad");
}

}  // namespace

void Hierarchy::finish() {
    inverse_diagonal_.clear();
    for (int index = 0; index + 1 < level_count(); ++index)
        inverse_diagonal_.push_back(inverse_diagonal(levels_[index].matrix));
    coarsest_.factor(levels_.back().matrix);
}

Hierarchy Hierarchy::build(const SparseMatrix& matrix, const HierarchyOptions& options) {
    if (!options.force_coarse.empty() && static_cast<int>(options.force_coarse.size()) != matrix.size)
        throw std::invalid_argument("hierarchy: force_coarse does not match the matrix size");
    inverse_diagonal(matrix);  // rejects a row without a positive diagonal before any work

    Hierarchy hierarchy;
    hierarchy.levels_.emplace_back();
    hierarchy.levels_.back().matrix = matrix;
    std::vector<char> forced = options.force_coarse;
    const int max_levels = std::max(1, options.max_levels);

    while (static_cast<int>(hierarchy.levels_.size()) < max_levels &&
           hierarchy.levels_.back().matrix.size > std::max(1, options.coarsest_size)) {
        Level& level = hierarchy.levels_.back();
        const int size = level.matrix.size;
        std::vector<int> coarse_index = choose_coarse(level.matrix, options.strength, forced);
        int coarse_count = static_cast<int>(std::count_if(coarse_index.begin(), coarse_index.end(),
                                                          [](int index) { return index >= 0; }));
        if (coarse_count > stalled_share * size)
            break;
        coarse_count = build_interpolation(level.matrix, coarse_index, coarse_count, options.max_interpolation, level);
        SparseMatrix coarse = galerkin(level.matrix, level);
        check_coarse_diagonal(level, coarse);

        // forced nodes stay coarse on every level, so their loads reach the coarsest solve undivided
        std::vector<char> coarse_forced;
        if (!forced.empty()) {
            coarse_forced.assign(coarse_count, 0);
            for (int node = 0; node < size; ++node)
                if (coarse_index[node] >= 0 && forced[node])
                    coarse_forced[coarse_index[node]] = 1;
        }
        forced.swap(coarse_forced);

        hierarchy.levels_.emplace_back();
        hierarchy.levels_.back().matrix = std::move(coarse);
    }

    hierarchy.finish();
    return hierarchy;
}

Hierarchy Hierarchy::build_with_coarse_nodes(const SparseMatrix& matrix, const std::vector<int>& coarse_nodes) {
    inverse_diagonal(matrix);  // rejects a row without a positive diagonal before any work
    std::vector<int> coarse_index(matrix.size, -1);
    int coarse_count = 0;
    for (int node : coarse_nodes) {
        if (node < 0 || node >= matrix.size)
            throw std::out_of_range("hierarchy: coarse node " + std::to_string(node) + " is outside the matrix");
        if (coarse_index[node] >= 0)
            throw std::invalid_argument("hierarchy: coarse node " + std::to_string(node) + " is given twice");
        coarse_index[node] = coarse_count++;
    }

    Hierarchy hierarchy;
    hierarchy.levels_.emplace_back();
    Level& level = hierarchy.levels_.back();
    level.matrix = matrix;
    build_interpolation(level.matrix, coarse_index, coarse_count, 0, level);
    SparseMatrix coarse = galerkin(level.matrix, level);
    check_coarse_diagonal(level, coarse);
    hierarchy.levels_.emplace_back();
    hierarchy.levels_.back().matrix = std::move(coarse);
    hierarchy.finish();
    return hierarchy;
}

std::vector<double> Hierarchy::one_pass(const std::vector<double>& rhs) const {
    if (levels_.empty() || static_cast<int>(rhs.size()) != levels_.front().matrix.size)
        throw std::invalid_argument("one pass: right-hand side does not match the hierarchy");
    const int last = level_count() - 1;

    std::vector<std::vector<double>> load(level_count());
    load[0] = rhs;
    for (int index = 0; index < last; ++index)
        restrict_to(levels_[index], load[index], load[index + 1]);

    std::vector<double> drop;
    coarsest_.solve(load[last], drop);
    for (int index = last - 1; index >= 0; --index) {
        std::vector<double> fine(levels_[index].matrix.size, 0.0);
        interpolate_add(levels_[index], drop, fine);
        drop.swap(fine);
    }
    return drop;
}

void Hierarchy::vcycle(const std::vector<double>& residual, std::vector<double>& correction) const {
    if (levels_.empty() || static_cast<int>(residual.size()) != levels_.front().matrix.size)
        throw std::invalid_argument("vcycle: residual does not match the hierarchy");
    const int last = level_count() - 1;
    std::vector<std::vector<double>> rhs(level_count()), x(level_count());
    std::vector<double> remainder;

    // down: forward sweep from zero, restrict what is left
    for (int index = 0; index < last; ++index) {
        const Level& level = levels_[index];
        const std::vector<double>& own_rhs = index == 0 ? residual : rhs[index];
        x[index].assign(level.matrix.size, 0.0);
        forward_sweep(level.matrix, inverse_diagonal_[index], own_rhs, x[index]);
        level.matrix.multiply(x[index], remainder);
        for (int row = 0; row < level.matrix.size; ++row)
            remainder[row] = own_rhs[row] - remainder[row];
        restrict_to(level, remainder, rhs[index + 1]);
    }

    coarsest_.solve(last == 0 ? residual : rhs[last], x[last]);

    // up: correct, then a backward sweep
    for (int index = last - 1; index >= 0; --index) {
        const Level& level = levels_[index];
        interpolate_add(level, x[index + 1], x[index]);
        backward_sweep(level.matrix, inverse_diagonal_[index], index == 0 ? residual : rhs[index], x[index]);
    }
    correction.swap(x[0]);
}

}  // namespace doily
