#include <algorithm>
#include <cmath>
#include <stdexcept>

#include "solver.h"

#ifdef _OPENMP
#define PARALLEL_FOR _Pragma("omp parallel for schedule(static)")
#else
#define PARALLEL_FOR
#endif

namespace doily {

namespace {

// a true residual that fails the tolerance restarts the iteration, at most this many times without a gain
// of two, so a residual held up by rounding ends the solve early
constexpr int stalled_restarts = 3;

constexpr int dot_chunk = 16384;

// partial sums over fixed chunks, added in order, so the result does not depend on the thread count
double dot(const std::vector<double>& a, const std::vector<double>& b) {
    const long size = static_cast<long>(a.size());
    const long chunks = (size + dot_chunk - 1) / dot_chunk;
    std::vector<double> partial(chunks, 0.0);
    const double* left = a.data();
    const double* right = b.data();

    PARALLEL_FOR
    for (long chunk = 0; chunk < chunks; ++chunk) {
        long first = chunk * dot_chunk;
        long last = std::min(size, first + dot_chunk);
        double sum = 0.0;
        for (long i = first; i < last; ++i)
            sum += left[i] * right[i];
        partial[chunk] = sum;
    }

    double total = 0.0;
    for (double sum : partial)
        total += sum;
    return total;
}

// each row is summed with error-free products and sums and rounded once, because its terms can be far larger
// than its load, and a plain sum can then report a residual under the tolerance while the true one is over it
void true_residual(const SparseMatrix& matrix, const std::vector<double>& rhs, const std::vector<double>& x,
                   std::vector<double>& residual) {
    const int size = matrix.size;
    residual.resize(size);
    const int* start = matrix.row_start.data();
    const int* column = matrix.column.data();
    const double* entry = matrix.value.data();
    const double* input = x.data();

    PARALLEL_FOR
    for (int row = 0; row < size; ++row) {
        double sum = rhs[row], error = 0.0;
        for (int k = start[row]; k < start[row + 1]; ++k) {
            double product = -entry[k] * input[column[k]];
            double product_error = std::fma(-entry[k], input[column[k]], -product);
            double total = sum + product;
            double part = total - sum;
            error += (sum - (total - part)) + (product - part) + product_error;
            sum = total;
        }
        residual[row] = sum + error;
    }
}

}  // namespace

SolveResult solve_pcg(const SparseMatrix& matrix, const Hierarchy& hierarchy, const std::vector<double>& rhs,
                      const std::vector<double>* warm_start, double tolerance, int max_iterations) {
    const int size = matrix.size;
    if (static_cast<int>(rhs.size()) != size)
        throw std::invalid_argument("pcg: right-hand side does not match the matrix size");
    if (hierarchy.level_count() == 0 || hierarchy.level(0).matrix.size != size)
        throw std::invalid_argument("pcg: hierarchy size differs from the matrix size");
    if (warm_start && static_cast<int>(warm_start->size()) != size)
        throw std::invalid_argument("pcg: warm start does not match the matrix size");

    SolveResult result;
    result.x = warm_start ? *warm_start : std::vector<double>(size, 0.0);
    std::vector<double>& x = result.x;

    const double rhs_norm = std::sqrt(dot(rhs, rhs));
    if (rhs_norm == 0.0) {
        x.assign(size, 0.0);
        result.converged = true;
        return result;
    }
    const double target = tolerance * rhs_norm;

    std::vector<double> residual, search(size), product(size), preconditioned;
    true_residual(matrix, rhs, x, residual);
    double residual_norm = std::sqrt(dot(residual, residual));
    double best_true_norm = residual_norm;
    int restarts_without_gain = 0;

    while (residual_norm > target && result.iterations < max_iterations) {
        hierarchy.vcycle(residual, preconditioned);
        search = preconditioned;
        double rho = dot(residual, preconditioned);

        while (result.iterations < max_iterations) {
            matrix.multiply(search, product);
            double curvature = dot(search, product);
            if (!(curvature > 0.0) || !(rho > 0.0))
                break;
            double alpha = rho / curvature;
            PARALLEL_FOR
            for (int i = 0; i < size; ++i) {
                x[i] += alpha * search[i];
                residual[i] -= alpha * product[i];
            }
            ++result.iterations;
            residual_norm = std::sqrt(dot(residual, residual));
            if (residual_norm <= target)
                break;

            hierarchy.vcycle(residual, preconditioned);
            double next_rho = dot(residual, preconditioned);
            double beta = next_rho / rho;
            rho = next_rho;
            PARALLEL_FOR
            for (int i = 0; i < size; ++i)
                search[i] = preconditioned[i] + beta * search[i];
        }

        // the recurrence drifts from b - A x, so only the true residual decides
        true_residual(matrix, rhs, x, residual);
        residual_norm = std::sqrt(dot(residual, residual));
        if (residual_norm <= target)
            break;
        if (residual_norm < 0.5 * best_true_norm) {
            best_true_norm = residual_norm;
            restarts_without_gain = 0;
        } else if (++restarts_without_gain >= stalled_restarts) {
            break;
        }
    }

    result.relative_residual = residual_norm / rhs_norm;
    result.converged = residual_norm <= target;
    return result;
}

}  // namespace doily
