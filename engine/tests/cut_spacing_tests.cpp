#include "check.h"
#include "export.h"
#include "rules.h"
#include "tracks.h"

using check::expect;

namespace {

// ASAP7 figures at 1000 database units a micron. The technology's own cut spacing is left at zero, so that
// the deck row alone decides
struct Stack {
    std::string lower, cut, upper;
    int level;
    std::int64_t width;      // of both metals
    std::int64_t bar;        // the upper strap's width, the bar cut's length
    std::int64_t space;      // V<n>.S.1-2-3
    std::string rule;
};

const Stack v4 = {"M4", "V4", "M5", 4, 24, 216, 33, "V4.S.1-2-3"};
const Stack v6 = {"M6", "V6", "M7", 6, 32, 288, 45, "V6.S.1-2-3"};

// two wires of VDD on the lower layer, the second a gap above the first, under a strap column on the upper one
doily::Export crossing_export(const Stack& stack, std::int64_t gap) {
    doily::Export data;
    data.dbu = 1000;
    data.tech.dbu = 1000;
    data.tech.manufacturing_grid = 1;

    doily::RoutingLayer lower;
    lower.name = stack.lower;
    lower.level = stack.level;
    lower.horizontal = true;
    lower.pitch = 2 * stack.width;
    lower.width = lower.min_width = stack.width;
    lower.max_width = 20 * stack.width;
    lower.spacing = stack.width;
    doily::RoutingLayer upper = lower;
    upper.name = stack.upper;
    upper.level = stack.level + 1;
    upper.horizontal = false;
    data.tech.routing = {lower, upper};

    doily::CutLayer cut;
    cut.name = stack.cut;
    cut.level = stack.level;
    cut.below = stack.lower;
    cut.above = stack.upper;
    cut.cut_width = cut.cut_length = stack.width;
    cut.ohm_per_cut = 10.0;
    cut.classes = {{"Vx", stack.width, stack.width, 1}, {"Vx_bar", stack.width, stack.bar, 8}};
    data.tech.cuts = {cut};

    data.grid.block = "cut_spacing";
    data.grid.die = {0, 0, 4000, 4000};
    data.grid.supplies = {{"VDD", true, 0.7}, {"VSS", false, 0.0}};
    std::int64_t first = 1000;
    std::int64_t second = first + stack.width + gap;
    for (std::int64_t y : {first, second})
        data.grid.wires.push_back({"VDD", stack.lower, "STRIPE", {200, y, 3800, y + stack.width}});
    return data;
}

doily::DeckRules deck(const Stack& stack) {
    doily::DeckRules rules;
    rules.records.push_back({"cut_space", stack.cut, "any", {stack.space}, stack.rule});
    return rules;
}

// the connections that the finder offers a strap column across both wires
std::vector<doily::Connection> offered(const Stack& stack, std::int64_t gap, doily::Violation& together,
                                       bool joint = true) {
    doily::Export data = crossing_export(stack, gap);
    doily::DeckRules table = deck(stack);
    doily::LayoutRules rules(data, table, {});
    doily::TrackFinder finder(data, rules);
    finder.set_joint_connections(joint);
    int column_layer = rules.layer_id(stack.upper), net = rules.net_id("VDD");
    std::vector<doily::Connection> joins = finder.connections(column_layer, 2000, stack.bar, {200, 3800}, net);

    std::vector<doily::SupplyVia> vias;
    for (const doily::Connection& join : joins)
        vias.insert(vias.end(), join.vias.begin(), join.vias.end());
    doily::Box column = {2000 - stack.bar / 2, 200, 2000 + stack.bar / 2, 3800};
    together = rules.check_vias(vias, {{column_layer, column}}, net);
    return joins;
}

void expect_both(const Stack& stack, std::int64_t gap) {
    doily::Violation together;
    std::vector<doily::Connection> joins = offered(stack, gap, together);
    expect(joins.size() == 2, stack.cut, " bars ", gap, " apart: ", joins.size(), " connections offered, expected 2");
    expect(!together, stack.cut, " bars ", gap, " apart refused together by ", together.text());
}

void expect_one(const Stack& stack, std::int64_t gap) {
    doily::Violation together;
    std::vector<doily::Connection> joins = offered(stack, gap, together);
    expect(joins.size() == 1, stack.cut, " bars ", gap, " apart: ", joins.size(),
           " connections offered, expected one, since ", stack.rule, " needs ", stack.space);
    expect(!together, stack.cut, " bars ", gap, " apart: the offered connections break ", together.text());
}

// the two bars alone, as replay checks a group
void expect_refused(const Stack& stack, std::int64_t gap) {
    doily::Export data = crossing_export(stack, gap);
    doily::DeckRules table = deck(stack);
    doily::LayoutRules rules(data, table, {});
    doily::TrackFinder finder(data, rules);
    finder.set_joint_connections(true);
    int upper = rules.layer_id(stack.upper);
    doily::Box column = {2000 - stack.bar / 2, 200, 2000 + stack.bar / 2, 3800};
    std::vector<doily::SupplyVia> vias;
    for (const doily::SupplyWire& wire : data.grid.wires) {
        doily::SupplyVia via;
        std::int64_t y = (wire.box.y1 + wire.box.y2) / 2;
        expect(finder.crossing_via(rules.layer_id(stack.cut), wire.box, column, 2000, y, via),
               "no crossing via onto the ", stack.lower, " wire at ", y);
        via.net = "VDD";
        vias.push_back(via);
    }
    doily::Violation violation = rules.check_vias(vias, {{upper, column}}, rules.net_id("VDD"));
    expect(violation && violation.rule == stack.rule, stack.cut, " bars ", gap, " apart: expected ", stack.rule,
           ", got '", violation.text(), "'");
}

}  // namespace

// bar cuts across one strap onto wires on neighbouring tracks, 0.024 um apart on M4 in the kit's grid
TEST("rules.bar_cuts_of_one_strap_v4") {
    doily::Violation together;
    std::vector<doily::Connection> script = offered(v4, 24, together, false);
    expect(script.size() == 2 && together, "the baseline policy's finder offers ", script.size(),
           " connections 24 apart, refused together by '", together.text(), "', not both and refused");
    expect_one(v4, 24);
    expect_one(v4, 32);
    expect_both(v4, 33);
    expect_both(v4, 72);
    expect_refused(v4, 32);
}

TEST("rules.bar_cuts_of_one_strap_v6") {
    expect_one(v6, 32);
    expect_one(v6, 44);
    expect_both(v6, 45);
    expect_refused(v6, 44);
}
