#pragma once

#include <cstdint>
#include <vector>

namespace doily {

// resistor network of one supply net
struct Resistor {
    int first;
    int second;
    double conductance;
};

struct Network {
    int node_count = 0;
    std::vector<Resistor> resistors;
    std::vector<double> pad_conductance;  // to the ideal supply, one per node, zero where none
    std::vector<double> load;             // amperes drawn at each node
};

// symmetric matrix, both triangles stored, rows sorted by column
struct SparseMatrix {
    int size = 0;
    std::vector<int> row_start;
    std::vector<int> column;
    std::vector<double> value;

    void multiply(const std::vector<double>& x, std::vector<double>& y) const;
    double diagonal(int row) const;
};

struct Triplet {
    int row;
    int column;
    double value;
};

// sums duplicates and drops explicit zeros
SparseMatrix assemble(int size, std::vector<Triplet> entries);

// A = L + diag(g_pad)
SparseMatrix build_matrix(const Network& network);

// connected parts through resistors; label per node, labels 0..count-1
struct Components {
    int count = 0;
    std::vector<int> label;
};
Components find_components(const Network& network);

// sum of g_pad * x over all nodes, in amperes, for a drop vector x
double pad_current(const Network& network, const std::vector<double>& drop);

class Cholesky {
public:
    // fill-reducing order is the engine's own (minimum degree); throws std::runtime_error if not positive definite
    void factor(const SparseMatrix& matrix);
    void solve(const std::vector<double>& rhs, std::vector<double>& x) const;
    int size() const { return size_; }
    std::int64_t nonzeros() const;

private:
    int size_ = 0;
    std::vector<int> permutation_;
    std::vector<int> inverse_;
    std::vector<int> column_start_;
    std::vector<int> row_index_;
    std::vector<double> factor_value_;
    std::vector<double> diagonal_;
};

struct HierarchyOptions {
    int max_levels = 12;
    int coarsest_size = 2000;      // factored directly at or below this size
    double strength = 0.25;        // a neighbour is strong if its conductance is at least this share of the row's largest
    std::vector<char> force_coarse;  // per fine node; empty means none
    int max_interpolation = 4;       // largest weights kept in a row of the interpolation
};

struct Level {
    SparseMatrix matrix;
    // interpolation from the next coarser level: row i lists (coarse index, weight), weights sum to one
    std::vector<int> interpolation_start;
    std::vector<int> interpolation_column;
    std::vector<double> interpolation_weight;
    int coarse_size = 0;
};

class Hierarchy {
public:
    // coarse nodes chosen from the matrix
    static Hierarchy build(const SparseMatrix& matrix, const HierarchyOptions& options);

    // one level below the fine grid with the given coarse nodes, coarsest factored directly
    // (coarse index q is coarse_nodes[q]; a part with no coarse node gets its lowest node appended)
    static Hierarchy build_with_coarse_nodes(const SparseMatrix& matrix, const std::vector<int>& coarse_nodes);

    // the one-pass estimate: restrict, solve coarsest, interpolate back, no smoothing
    std::vector<double> one_pass(const std::vector<double>& rhs) const;

    // one symmetric V-cycle (symmetric Gauss-Seidel pre and post), z approximates A^-1 r
    void vcycle(const std::vector<double>& residual, std::vector<double>& correction) const;

    int level_count() const { return static_cast<int>(levels_.size()); }
    const Level& level(int index) const { return levels_[index]; }

private:
    void finish();

    std::vector<Level> levels_;
    Cholesky coarsest_;
    std::vector<std::vector<double>> inverse_diagonal_;  // per level above the coarsest, for the sweeps
};

struct SolveResult {
    std::vector<double> x;
    int iterations = 0;
    double relative_residual = 0.0;  // ||b - A x||_2 / ||b||_2
    bool converged = false;
};

// preconditioned conjugate gradient with one V-cycle as preconditioner
SolveResult solve_pcg(const SparseMatrix& matrix, const Hierarchy& hierarchy,
                      const std::vector<double>& rhs, const std::vector<double>* warm_start,
                      double tolerance = 1e-10, int max_iterations = 500);

// dense LU with partial pivoting, for tests only
std::vector<double> dense_solve(const SparseMatrix& matrix, const std::vector<double>& rhs);

}  // namespace doily
