#include <cmath>
#include <stdexcept>
#include <utility>

#include "solver.h"

namespace doily {

std::vector<double> dense_solve(const SparseMatrix& matrix, const std::vector<double>& rhs) {
    const std::size_t size = matrix.size;
    if (rhs.size() != size)
        throw std::invalid_argument("dense solve: right-hand side does not match the matrix size");

    std::vector<double> dense(size * size, 0.0);
    for (std::size_t row = 0; row < size; ++row)
        for (int k = matrix.row_start[row]; k < matrix.row_start[row + 1]; ++k)
            dense[row * size + matrix.column[k]] += matrix.value[k];
    std::vector<double> x = rhs;

    for (std::size_t pivot = 0; pivot < size; ++pivot) {
        std::size_t best = pivot;
        for (std::size_t row = pivot + 1; row < size; ++row)
            if (std::fabs(dense[row * size + pivot]) > std::fabs(dense[best * size + pivot]))
                best = row;
        if (dense[best * size + pivot] == 0.0)
            throw std::runtime_error("dense solve: matrix is singular");
        if (best != pivot) {
            for (std::size_t column = 0; column < size; ++column)
                std::swap(dense[pivot * size + column], dense[best * size + column]);
            std::swap(x[pivot], x[best]);
        }

        const double* top = &dense[pivot * size];
        for (std::size_t row = pivot + 1; row < size; ++row) {
            double* current = &dense[row * size];
            double factor = current[pivot] / top[pivot];
            if (factor == 0.0)
                continue;
            current[pivot] = 0.0;
            for (std::size_t column = pivot + 1; column < size; ++column)
                current[column] -= factor * top[column];
            x[row] -= factor * x[pivot];
        }
    }

    // back substitution
    for (std::size_t row = size; row-- > 0;) {
        double sum = x[row];
        for (std::size_t column = row + 1; column < size; ++column)
            sum -= dense[row * size + column] * x[column];
        x[row] = sum / dense[row * size + row];
    }
    return x;
}

}  // namespace doily
