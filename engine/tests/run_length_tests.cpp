#include "check.h"
#include "export.h"
#include "rules.h"

using check::expect;

namespace {

// ASAP7's M4 at 1000 database units a micron: horizontal, 48 nm pitch, 24 nm wires. A signal wire of net
// sig runs from 2 to 3 um on the track at 1 um
doily::Export wire_export() {
    doily::Export data;
    data.dbu = 1000;
    data.tech.dbu = 1000;
    data.tech.manufacturing_grid = 1;

    doily::RoutingLayer m4;
    m4.name = "M4";
    m4.level = 4;
    m4.horizontal = true;
    m4.pitch = 48;
    m4.width = m4.min_width = 24;
    m4.max_width = 480;
    m4.spacing = 24;
    data.tech.routing = {m4};

    data.grid.block = "run_length";
    data.grid.die = {0, 0, 8000, 4000};
    data.grid.supplies = {{"VDD", true, 0.7}, {"VSS", false, 0.0}};
    data.grid.wires.push_back({"VDD", "M4", "STRIPE", {0, 3000, 8000, 3024}});

    doily::Shape wire;
    wire.owner = "sig";
    wire.layer = "M4";
    wire.box = {2000, 1000, 3000, 1024};
    data.shapes.push_back(wire);
    return data;
}

doily::DeckRules m4_rules() {
    doily::DeckRules rules;
    rules.records.push_back({"run_length", "M4", "", {25, 44}, "M4.S.5"});
    return rules;
}

// a VDD strap on the given track row, from x1 to 6 um
doily::Violation strap_from(std::int64_t x1, std::int64_t y1) {
    doily::Export data = wire_export();
    doily::DeckRules table = m4_rules();
    doily::LayoutRules rules(data, table, {});
    return rules.check_strap(rules.layer_id("M4"), {x1, y1, 6000, y1 + 24}, rules.net_id("VDD"));
}

}  // namespace

TEST("rules.run_length_short_beside_wire") {
    doily::Violation violation = strap_from(2960, 1048);
    expect(violation && violation.rule == "M4.S.5", "a strap on the next track that runs 40 nm beside the wire: ",
           "expected M4.S.5, got '", violation.text(), "'");
}

TEST("rules.run_length_long_enough") {
    doily::Violation violation = strap_from(2956, 1048);
    expect(!violation, "a strap that runs 44 nm beside the wire passes, got '", violation.text(), "'");
    violation = strap_from(1000, 1048);
    expect(!violation, "a strap that runs the wire's whole length passes, got '", violation.text(), "'");
}

TEST("rules.run_length_only_next_track") {
    doily::Violation violation = strap_from(2960, 1096);
    expect(!violation, "a strap two tracks away passes whatever its run, got '", violation.text(), "'");
}

TEST("rules.run_length_record_read") {
    doily::DeckRules rules = doily::read_deck_rules("engine/rules/asap7.tsv", 1000);
    int rows = 0;
    for (const char* layer : {"M4", "M5", "M6", "M7"})
        for (const doily::DeckRecord* record : rules.find("run_length", layer)) {
            expect(record->values.size() == 2 && record->values[0] == 25 && record->values[1] == 44,
                   layer, ": run_length record read as ", record->values.size(), " values");
            rows++;
        }
    expect(rows == 4, "the rules table has run_length rows for M4 to M7, read ", rows);
}
