"""Prints the start figures of a signoff run folder: drop, slack, markers, opens, cells and utilization."""

import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
report = json.loads((folder / "report.json").read_text())
figures = report["figures"]
checks = report["checks"]


def item(check, name):
    if check not in checks:
        raise SystemExit(f"check {check} did not run in {folder}")
    for entry in checks[check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    raise SystemExit(f"no item {check}:{name} in {folder}")


def endpoint_slacks(corner, side, kinds):
    table = folder / "timing" / "func" / corner / "sta.tsv"
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] != ["slack", side] or fields[2] not in kinds:
            continue
        endpoint, slack = fields[5], float(fields[4])
        worst[endpoint] = min(slack, worst.get(endpoint, slack))
    if not worst:
        raise SystemExit(f"no {side} slack in {table}")
    return worst.values()


supply = 0.7
rows = []
for net in ("VDD", "VSS"):
    text = item("ir", f"drop/{net}")
    percent, millivolts = float(text.split(" %")[0]), float(text.split("), ")[1].split(" mV")[0])
    rows.append((f"worst drop {net}", f"{millivolts:.1f} mV ({percent:.2f}% of {supply} V)"))
for corner, name in (("SS", "slow"), ("FF", "fast")):
    setup = list(endpoint_slacks(corner, "max", {"setup", "output_setup"}))
    hold = list(endpoint_slacks(corner, "min", {"hold", "output_hold"}))
    rows.append((f"setup WNS, TNS at {name} ({corner})",
                 f"{min(setup) * 1000:.1f} ps, {sum(min(s, 0.0) for s in setup) * 1000:.1f} ps"))
    rows.append((f"hold WNS, violations at {name} ({corner})",
                 f"{min(hold) * 1000:.1f} ps, {sum(1 for s in hold if s < 0)} endpoints"))
rows.append(("router markers", str(figures["router_violations"])))
rows.append(("deck markers (judged, stock)", f"{figures['drc_violations']}, {figures['drc_stock_markers']}"))
rows.append(("open signal nets", item("routing", "opens")))
rows.append(("cells after synthesis, placed cells", f"{figures['synth_cells']}, {figures['placed_cells']}"))
rows.append(("utilization", f"{figures['utilisation_pct']:.1f}%"))
rows.append(("processing period", f"{figures['period_proc_clk_ns'] * 1000:.0f} ps"))

print("| figure | value |")
print("| --- | --- |")
for name, value in rows:
    print(f"| {name} | {value} |")
