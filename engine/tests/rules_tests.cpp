#include <cstdlib>
#include <fstream>
#include <regex>
#include <sstream>

#include "check.h"
#include "export.h"
#include "rules.h"

using check::expect;

namespace {

// Tcl word boundaries to ECMAScript ones
std::regex pattern(std::string text) {
    for (const char* bound : {"\\m", "\\M"}) {
        for (auto at = text.find(bound); at != std::string::npos; at = text.find(bound)) text.replace(at, 2, "\\b");
    }
    return std::regex(text, std::regex::ECMAScript | std::regex::icase);
}

}  // namespace

// the rule cases that the command tests replay, each group checked through LayoutRules alone.
// the runner writes the cases and names their folder in DOILY_RULE_CASES
TEST("rules.layout_rule_cases") {
    const char* folder = std::getenv("DOILY_RULE_CASES");
    expect(folder != nullptr, "DOILY_RULE_CASES is not set; the test runner writes the cases");
    std::ifstream manifest(std::string(folder) + "/cases.tsv");
    expect(manifest.good(), "no cases.tsv in ", folder);

    std::string line, faults;
    int cases = 0;
    while (std::getline(manifest, line)) {
        if (line.empty()) continue;
        std::istringstream fields(line);
        std::string name, outcome, unless;
        std::getline(fields, name, '\t');
        std::getline(fields, outcome, '\t');
        std::getline(fields, unless, '\t');
        cases++;

        std::string path = std::string(folder) + "/" + name;
        doily::Violation violation;
        try {
            doily::Export data = doily::read_export(path);
            doily::ChangeList list = doily::read_change_list(path + "/changes.tsv");
            doily::LayoutRules rules(data, doily::DeckRules{}, {});
            violation = rules.check_group(list.edits);
        } catch (const std::exception& error) {
            faults += name + ": " + error.what() + "; ";
            continue;
        }

        if (outcome == "kept") {
            if (violation) faults += name + ": refused by " + violation.text() + "; ";
        } else if (!violation) {
            faults += name + ": passed, expected a reason matching '" + outcome + "'; ";
        } else if (!std::regex_search(violation.text(), pattern(outcome)) ||
                   (!unless.empty() && std::regex_search(violation.text(), pattern(unless)))) {
            faults += name + ": refused by '" + violation.text() + "', expected a reason matching '" + outcome + "'; ";
        }
    }
    expect(cases > 0, "cases.tsv lists no case");
    expect(faults.empty(), faults);
}
