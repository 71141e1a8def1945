#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "export.h"
#include "model.h"

namespace doily {

struct PlanOptions {
    std::string policy = "greedy";  // or "baseline"
    double pitch_um = 0.0;          // baseline strap pitch
    std::vector<std::string> layers{"M5", "M6", "M7"};
    std::map<std::string, double> baseline_mv;  // worst drop of the baseline by net, if known
    std::set<int> banned_groups;
    const ChangeList* initial = nullptr;  // rows of a replayed list taken as already kept
    std::string rules_file;               // deck rules that the technology LEF lacks
    double setup_margin_ns = 0.0;
    double hold_margin_ns = 0.0;
    double planning_margin_mv = 0.0;
    int threads = 1;
    std::string version;
};

struct UnfixedHotSpot {
    std::string instance, net;
    std::int64_t x = 0, y = 0;
    double before_mv = 0.0, after_mv = 0.0;
    std::string reason;  // no_free_track, blockage or critical_route
};

struct PlanResult {
    ChangeList changes;
    std::map<std::string, SolvedNet> after;
    std::vector<UnfixedHotSpot> unfixed;
    std::vector<std::string> edit_log;
};

PlanResult plan_edits(const Export& data, const std::map<std::string, SolvedNet>& start, const PlanOptions& options);

struct DroppedRow {
    int id = 0;
    std::string reason;
};

struct ReplayResult {
    ChangeList kept;
    std::vector<DroppedRow> dropped;
    std::map<std::string, SolvedNet> after;
};

ReplayResult replay_edits(const Export& data, const ChangeList& list, const std::map<std::string, SolvedNet>& start,
                          const PlanOptions& options);

}  // namespace doily
