#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>
#include <set>
#include <stdexcept>
#include <string>
#include <utility>

#include "solver.h"

namespace doily {

namespace {

// a pivot this small against its own diagonal means a singular part (a net part with no pad)
constexpr double singular_pivot_ratio = 1e-12;

// approximate minimum degree on the quotient graph; the variables of each new element are exactly the
// rows of the pivot's column in the factor, so the order also gives the pattern (original numbering)
void minimum_degree_order(const SparseMatrix& matrix, std::vector<int>& order, std::vector<int>& column_start,
                          std::vector<int>& rows) {
    const int size = matrix.size;
    std::vector<std::vector<int>> variables(size);  // variable neighbours of a variable
    std::vector<std::vector<int>> elements(size);   // element neighbours of a variable
    std::vector<std::vector<int>> members(size);    // variables of an element
    for (int row = 0; row < size; ++row) {
        for (int k = matrix.row_start[row]; k < matrix.row_start[row + 1]; ++k) {
            int column = matrix.column[k];
            if (column == row)
                continue;
            variables[row].push_back(column);
            variables[column].push_back(row);
        }
    }

    std::vector<int> degree(size);
    std::set<std::pair<int, int>> queue;
    for (int node = 0; node < size; ++node) {
        auto& list = variables[node];
        std::sort(list.begin(), list.end());
        list.erase(std::unique(list.begin(), list.end()), list.end());
        degree[node] = static_cast<int>(list.size());
        queue.emplace(degree[node], node);
    }

    std::vector<char> eliminated(size, 0), absorbed(size, 0);
    std::vector<int> mark(size, -1), outside(size, 0), outside_step(size, -1);
    std::vector<int> pattern;
    order.assign(size, 0);
    column_start.assign(size + 1, 0);
    rows.clear();
    for (int step = 0; step < size; ++step) {
        int pivot = queue.begin()->second;
        queue.erase(queue.begin());
        order[step] = pivot;
        eliminated[pivot] = 1;

        // variables of the new element
        pattern.clear();
        mark[pivot] = step;
        for (int other : variables[pivot]) {
            if (!eliminated[other] && mark[other] != step) {
                mark[other] = step;
                pattern.push_back(other);
            }
        }
        for (int element : elements[pivot]) {
            if (absorbed[element])
                continue;
            for (int other : members[element]) {
                if (!eliminated[other] && mark[other] != step) {
                    mark[other] = step;
                    pattern.push_back(other);
                }
            }
            absorbed[element] = 1;
            std::vector<int>().swap(members[element]);
        }
        std::vector<int>().swap(variables[pivot]);
        std::vector<int>().swap(elements[pivot]);
        column_start[step] = static_cast<int>(rows.size());
        if (rows.size() + pattern.size() > static_cast<std::size_t>(INT_MAX))
            throw std::runtime_error("cholesky: factor of " + std::to_string(size) + " rows is too large");
        rows.insert(rows.end(), pattern.begin(), pattern.end());
        members[pivot] = pattern;

        // outside[e] counts the variables of element e that are not in the new element
        for (int node : pattern) {
            for (int element : elements[node]) {
                if (absorbed[element])
                    continue;
                if (outside_step[element] != step) {
                    outside_step[element] = step;
                    outside[element] = static_cast<int>(members[element].size());
                }
                --outside[element];
            }
        }

        // approximate external degree of each variable of the new element
        const int clique = static_cast<int>(pattern.size());
        for (int node : pattern) {
            auto& node_elements = elements[node];
            int external = clique - 1;
            std::size_t kept = 0;
            for (int element : node_elements) {
                if (absorbed[element])
                    continue;
                if (outside[element] == 0) {
                    absorbed[element] = 1;  // its variables all lie in the new element
                    std::vector<int>().swap(members[element]);
                    continue;
                }
                external += outside[element];
                node_elements[kept++] = element;
            }
            node_elements.resize(kept);
            node_elements.push_back(pivot);

            auto& node_variables = variables[node];
            kept = 0;
            for (int other : node_variables) {
                if (eliminated[other] || mark[other] == step)
                    continue;
                node_variables[kept++] = other;
            }
            node_variables.resize(kept);
            external += static_cast<int>(kept);

            int updated = std::min({size - step - 1, degree[node] + clique - 1, external});
            if (updated != degree[node]) {
                queue.erase({degree[node], node});
                degree[node] = updated;
                queue.emplace(updated, node);
            }
        }
    }
    column_start[size] = static_cast<int>(rows.size());
}

}  // namespace

void Cholesky::factor(const SparseMatrix& matrix) {
    const int size = matrix.size;
    size_ = size;
    factor_value_.clear();
    diagonal_.assign(size, 0.0);
    minimum_degree_order(matrix, permutation_, column_start_, row_index_);
    inverse_.assign(size, -1);
    for (int step = 0; step < size; ++step)
        inverse_[permutation_[step]] = step;

    for (int step = 0; step < size; ++step) {
        for (int k = column_start_[step]; k < column_start_[step + 1]; ++k)
            row_index_[k] = inverse_[row_index_[k]];
        std::sort(row_index_.begin() + column_start_[step], row_index_.begin() + column_start_[step + 1]);
    }
    factor_value_.assign(row_index_.size(), 0.0);

    // left-looking numeric factor; pending[row] lists the earlier columns whose next entry is in row
    std::vector<int> pending(size, -1);
    std::vector<int> next_pending(size, -1);
    std::vector<int> position(size, 0);
    std::vector<double> work(size, 0.0);
    for (int j = 0; j < size; ++j) {
        int original = permutation_[j];
        double own_diagonal = 0.0;
        for (int k = matrix.row_start[original]; k < matrix.row_start[original + 1]; ++k) {
            int row = inverse_[matrix.column[k]];
            if (row >= j)
                work[row] += matrix.value[k];
            if (row == j)
                own_diagonal = matrix.value[k];
        }

        for (int earlier = pending[j]; earlier != -1;) {
            int following = next_pending[earlier];
            int at = position[earlier];
            int end = column_start_[earlier + 1];
            double scale = factor_value_[at];
            for (int k = at; k < end; ++k)
                work[row_index_[k]] -= scale * factor_value_[k];
            position[earlier] = at + 1;
            if (at + 1 < end) {
                int row = row_index_[at + 1];
                next_pending[earlier] = pending[row];
                pending[row] = earlier;
            }
            earlier = following;
        }

        double pivot = work[j];
        work[j] = 0.0;
        if (!(pivot > singular_pivot_ratio * std::fabs(own_diagonal)) || !std::isfinite(pivot)) {
            char text[160];
            std::snprintf(text, sizeof text, "cholesky: matrix is not positive definite (pivot %.3g at row %d)", pivot,
                          original);
            throw std::runtime_error(text);
        }
        double root = std::sqrt(pivot);
        diagonal_[j] = root;
        for (int k = column_start_[j]; k < column_start_[j + 1]; ++k) {
            factor_value_[k] = work[row_index_[k]] / root;
            work[row_index_[k]] = 0.0;
        }

        if (column_start_[j] < column_start_[j + 1]) {
            position[j] = column_start_[j];
            int row = row_index_[column_start_[j]];
            next_pending[j] = pending[row];
            pending[row] = j;
        }
    }
}

void Cholesky::solve(const std::vector<double>& rhs, std::vector<double>& x) const {
    if (static_cast<int>(rhs.size()) != size_)
        throw std::invalid_argument("cholesky solve: right-hand side does not match the factor size");
    std::vector<double> y(size_);
    for (int j = 0; j < size_; ++j)
        y[j] = rhs[permutation_[j]];

    for (int j = 0; j < size_; ++j) {
        double value = y[j] / diagonal_[j];
        y[j] = value;
        for (int k = column_start_[j]; k < column_start_[j + 1]; ++k)
            y[row_index_[k]] -= factor_value_[k] * value;
    }

    for (int j = size_ - 1; j >= 0; --j) {
        double sum = y[j];
        for (int k = column_start_[j]; k < column_start_[j + 1]; ++k)
            sum -= factor_value_[k] * y[row_index_[k]];
        y[j] = sum / diagonal_[j];
    }

    x.resize(size_);
    for (int j = 0; j < size_; ++j)
        x[permutation_[j]] = y[j];
}

std::int64_t Cholesky::nonzeros() const {
    return static_cast<std::int64_t>(row_index_.size()) + size_;
}

}  // namespace doily
