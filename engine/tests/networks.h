#pragma once

#include <vector>

#include "solver.h"

namespace testgrid {

// the worked example of the multigrid-like method of Kozhaya, Nassif and Najm, a 5 x 5 mesh of 10 S wires with
// 50 S pads at the corners, 0.1 A at node 12 and 0.05 A at nodes 8 and 16
doily::Network worked_example();

// a mesh of several layers, with wires along x on even layers and along y on odd ones, random vias between
// neighbouring layers, pads on the top layer and loads on the bottom one, all in one part with at least one pad
doily::Network layered_grid(int layers, int columns, int rows, unsigned seed);

// A x from the network itself, independent of SparseMatrix
std::vector<double> apply(const doily::Network& network, const std::vector<double>& x);

double norm(const std::vector<double>& v);
double total_load(const doily::Network& network);
double max_abs(const std::vector<double>& v);
double max_difference(const std::vector<double>& a, const std::vector<double>& b);

// ||b - A x|| / ||b|| computed from the network
double relative_residual(const doily::Network& network, const std::vector<double>& x);

// connected parts by breadth-first search
int part_count(const doily::Network& network);

}  // namespace testgrid
