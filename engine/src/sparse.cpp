#include <algorithm>
#include <stdexcept>
#include <utility>

#include "solver.h"

#ifdef _OPENMP
#define PARALLEL_FOR _Pragma("omp parallel for schedule(static)")
#else
#define PARALLEL_FOR
#endif

namespace doily {

void SparseMatrix::multiply(const std::vector<double>& x, std::vector<double>& y) const {
    if (static_cast<int>(x.size()) != size)
        throw std::invalid_argument("sparse multiply: vector length differs from matrix size");
    y.resize(size);
    const int* start = row_start.data();
    const int* index = column.data();
    const double* entry = value.data();
    const double* input = x.data();
    double* output = y.data();

    PARALLEL_FOR
    for (int row = 0; row < size; ++row) {
        double sum = 0.0;
        for (int k = start[row]; k < start[row + 1]; ++k)
            sum += entry[k] * input[index[k]];
        output[row] = sum;
    }
}

double SparseMatrix::diagonal(int row) const {
    auto first = column.begin() + row_start[row];
    auto last = column.begin() + row_start[row + 1];
    auto found = std::lower_bound(first, last, row);
    if (found == last || *found != row)
        return 0.0;
    return value[found - column.begin()];
}

namespace {

// sort each row by column, sum duplicates, drop zeros, compact in place
void compress_rows(SparseMatrix& matrix) {
    std::vector<std::pair<int, double>> row_entries;
    int written = 0;
    int begin = 0;
    for (int row = 0; row < matrix.size; ++row) {
        int end = matrix.row_start[row + 1];
        row_entries.clear();
        for (int k = begin; k < end; ++k)
            row_entries.emplace_back(matrix.column[k], matrix.value[k]);
        std::sort(row_entries.begin(), row_entries.end(),
                  [](const auto& a, const auto& b) { return a.first < b.first; });

        matrix.row_start[row] = written;
        std::size_t k = 0;
        while (k < row_entries.size()) {
            int column = row_entries[k].first;
            double sum = 0.0;
            for (; k < row_entries.size() && row_entries[k].first == column; ++k)
                sum += row_entries[k].second;
            if (sum != 0.0) {
                matrix.column[written] = column;
                matrix.value[written] = sum;
                ++written;
            }
        }
        begin = end;
    }
    matrix.row_start[matrix.size] = written;
    matrix.column.resize(written);
    matrix.value.resize(written);
    matrix.column.shrink_to_fit();
    matrix.value.shrink_to_fit();
}

}  // namespace

SparseMatrix assemble(int size, std::vector<Triplet> entries) {
    if (size < 0)
        throw std::invalid_argument("assemble: negative size");
    SparseMatrix matrix;
    matrix.size = size;
    matrix.row_start.assign(size + 1, 0);
    for (const Triplet& entry : entries) {
        if (entry.row < 0 || entry.row >= size || entry.column < 0 || entry.column >= size)
            throw std::out_of_range("assemble: entry outside the matrix");
        ++matrix.row_start[entry.row + 1];
    }
    for (int row = 0; row < size; ++row)
        matrix.row_start[row + 1] += matrix.row_start[row];

    // bucket by row
    std::vector<int> fill(matrix.row_start.begin(), matrix.row_start.end() - 1);
    matrix.column.resize(entries.size());
    matrix.value.resize(entries.size());
    for (const Triplet& entry : entries) {
        int slot = fill[entry.row]++;
        matrix.column[slot] = entry.column;
        matrix.value[slot] = entry.value;
    }
    entries.clear();
    entries.shrink_to_fit();

    compress_rows(matrix);
    return matrix;
}

}  // namespace doily
