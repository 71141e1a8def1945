#include "check.h"
#include "export.h"
#include "rules.h"

using check::expect;

namespace {

// a VDD M6 stripe at 10 um and an M5 strap across it at 10 um, 4000 database units a micron
doily::Export stripe_export() {
    doily::Export data;
    data.dbu = 4000;
    data.tech.dbu = 4000;
    data.tech.manufacturing_grid = 4;

    doily::RoutingLayer m5;
    m5.name = "M5";
    m5.level = 5;
    m5.horizontal = false;
    m5.pitch = 192;
    m5.width = 96;
    m5.min_width = 96;
    m5.max_width = 16000;
    m5.spacing = 96;
    doily::RoutingLayer m6 = m5;
    m6.name = "M6";
    m6.level = 6;
    m6.horizontal = true;
    m6.pitch = 256;
    m6.width = 128;
    m6.min_width = 128;
    m6.spacing = 128;
    data.tech.routing = {m5, m6};

    doily::CutLayer v5;
    v5.name = "V5";
    v5.level = 5;
    v5.below = "M5";
    v5.above = "M6";
    v5.cut_width = 96;
    v5.cut_length = 128;
    v5.spacing = 136;
    data.tech.cuts = {v5};

    data.grid.block = "blockage_rule";
    data.grid.die = {0, 0, 80000, 80000};
    data.grid.supplies = {{"VDD", true, 0.7}, {"VSS", false, 0.0}};
    data.grid.wires.push_back({"VDD", "M6", "STRIPE", {2000, 40000 - 576, 78000, 40000 + 576}});
    data.grid.pins.push_back({"", "VDD", "M6", {2000, 40000 - 576, 2400, 40000 + 576}});
    return data;
}

const doily::Box strap = {40000 - 240, 30000, 40000 + 240, 50000};

// two V5 bars at a crossing of the strap, their M6 landing inside the stripe where y is 40 um
doily::SupplyVia bars(std::int64_t y = 40000) {
    doily::SupplyVia via;
    via.net = "VDD";
    via.name = "v5_bars";
    via.cut_layer = "V5";
    via.x = 40000;
    via.y = y;
    via.columns = 2;
    via.x_pitch = 240;
    via.cut_width = 96;
    via.cut_height = 1152;
    via.below = {40000 - 240, y - 576, 40000 + 240, y + 576};
    via.above = via.below;
    return via;
}

void add_blockage(doily::Export& data, const doily::Box& box) {
    doily::Shape shape;
    shape.kind = doily::ShapeKind::blockage;
    shape.layer = "M6";
    shape.box = box;
    data.shapes.push_back(shape);
}

void add_obstruction(doily::Export& data, const std::string& macro, const doily::Box& box) {
    doily::Shape shape;
    shape.kind = doily::ShapeKind::obstruction;
    shape.owner = macro;
    shape.layer = "M6";
    shape.box = box;
    data.shapes.push_back(shape);
}

// the via checked as the planner and replay check it
doily::Violation replayed(const doily::Export& data, const doily::SupplyVia& via = bars()) {
    doily::LayoutRules rules(data, doily::DeckRules{}, {});
    rules.set_blockages_over_own_metal(true);
    return rules.check_vias({via}, {{rules.layer_id("M5"), strap}}, rules.net_id("VDD"));
}

// the rules as the baseline policy holds them, without the mode
doily::Violation scripted(const doily::Export& data, const doily::SupplyVia& via = bars()) {
    doily::LayoutRules rules(data, doily::DeckRules{}, {});
    return rules.check_vias({via}, {{rules.layer_id("M5"), strap}}, rules.net_id("VDD"));
}

void expect_under(const doily::Violation& violation, const std::string& rule, const std::string& what) {
    expect(violation && violation.cause == doily::Cause::blockage && violation.own_metal && violation.rule == rule,
           what, ": expected ", rule, " over its own net's metal, got '", violation.text(), "'");
}

}  // namespace

TEST("rules.landing_on_own_stripe_under_blockage") {
    doily::Export clear = stripe_export();
    expect(!replayed(clear), "the via with no blockage is refused by ", replayed(clear).text());

    doily::Export covered = stripe_export();
    add_blockage(covered, {38000, 39000, 42000, 41000});
    expect_under(replayed(covered), "routing blockage", "a routing blockage over the landing");
    doily::Violation script = scripted(covered);
    expect(!script, "the baseline policy's rules refuse the landing inside its stripe: ", script.text());
}

// the landing's right edge is at 10.06 um and the M6 spacing is 0.032 um
TEST("rules.landing_under_blockage_clearance") {
    doily::Export near = stripe_export();
    add_blockage(near, {40240 + 124, 39000, 42000, 41000});
    expect_under(replayed(near), "routing blockage", "a routing blockage 0.031 um from the landing");

    doily::Export apart = stripe_export();
    add_blockage(apart, {40240 + 128, 39000, 42000, 41000});
    expect(!replayed(apart), "a routing blockage 0.032 um from the landing refuses it: ", replayed(apart).text());
}

// the exemption holds for the macro's own obstruction and its own net's pin, and never for a routing blockage
TEST("rules.landing_on_macro_pin_under_obstruction") {
    const doily::Box pin = {36000, 40000 - 576, 44000, 40000 + 576};
    const doily::Box macro = {34000, 36000, 46000, 44000};

    doily::Export own = stripe_export();
    own.grid.macro_pins.push_back({"ram0", "VDD", "M6", pin});
    add_obstruction(own, "ram0", macro);
    expect(!replayed(own), "a landing on the macro's own VDD pin is refused by ", replayed(own).text());

    doily::Export other_macro = stripe_export();
    other_macro.grid.macro_pins.push_back({"ram1", "VDD", "M6", pin});
    add_obstruction(other_macro, "ram0", macro);
    expect_under(replayed(other_macro), "macro obstruction", "a landing on another macro's pin");

    doily::Export other_net = stripe_export();
    other_net.grid.macro_pins.push_back({"ram0", "VSS", "M6", pin});
    add_obstruction(other_net, "ram0", macro);
    expect_under(replayed(other_net), "macro obstruction", "a landing on the macro's VSS pin");

    doily::Export blocked = stripe_export();
    blocked.grid.macro_pins.push_back({"ram0", "VDD", "M6", pin});
    add_obstruction(blocked, "ram0", macro);
    add_blockage(blocked, {38000, 39000, 42000, 41000});
    expect_under(replayed(blocked), "routing blockage", "a routing blockage over the macro's own pin");
}

// a pad is not inside its net's metal, and a strap can be
TEST("rules.blockage_outside_own_metal") {
    doily::Export data = stripe_export();
    add_blockage(data, {38000, 45000, 42000, 47000});
    doily::Violation pad = replayed(data, bars(46000));
    expect(pad && pad.cause == doily::Cause::blockage && !pad.own_metal,
           "a pad under a routing blockage: expected a blockage outside its own net's metal, got '", pad.text(), "'");

    add_blockage(data, {30000, 39000, 31000, 41000});
    doily::LayoutRules rules(data, doily::DeckRules{}, {});
    int m6 = rules.layer_id("M6"), vdd = rules.net_id("VDD");
    const doily::Box inside = {28000, 40000 - 576, 34000, 40000 + 576};
    doily::Violation plan = rules.check_strap(m6, inside, vdd);
    expect(plan && plan.cause == doily::Cause::blockage && !plan.own_metal,
           "a strap inside the stripe under a blockage, without the mode: got '", plan.text(), "'");
    rules.set_blockages_over_own_metal(true);
    expect_under(rules.check_strap(m6, inside, vdd), "routing blockage", "a strap inside the stripe");
}
