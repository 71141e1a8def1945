"""Summary table of a full-size release run, set against the figures that the README gives."""

import json
import re
import sys
from pathlib import Path

build = Path(sys.argv[1])
expected_path = Path(sys.argv[2])
rounds = build / "rounds"


def summary(name):
    path = rounds / name / "summary.tsv"
    if not path.exists():
        raise SystemExit(f"release summary: {path} is missing")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "stage\tfigure\twhere\tvalue":
        raise SystemExit(f"release summary: {path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"release summary: {path} line {number} is not four fields")
        rows[tuple(fields[:3])] = fields[3]
    return rows


def value(rows, name, stage, figure, where="-"):
    key = (stage, figure, where)
    if key not in rows:
        raise SystemExit(f"release summary: {name} gives no {stage} {figure} {where}")
    return rows[key]


def picoseconds(text):
    # the rounds record slack in ns
    return f"{float(text) * 1000.0:.6g}"


def signoff(folder):
    path = build / folder / "report.json"
    if not path.exists():
        raise SystemExit(f"release summary: {path} is missing")
    report = json.loads(path.read_text())
    failing = sorted(name for name, entry in report["checks"].items() if entry["status"] not in ("pass", "n/a"))
    drops = []
    for entry in report["checks"].get("ir", {}).get("items", []):
        if entry["name"].startswith("drop/"):
            drops.append(f"{entry['name'][5:]} {entry['text']}")
    if not drops:
        raise SystemExit(f"release summary: {path} has no drop item under ir")
    return ", ".join(failing) or "none", "; ".join(drops)


expected = {}
for line in expected_path.read_text().splitlines():
    if line and not line.startswith("#"):
        key, figure = line.split("\t")[:2]
        expected[key] = figure

start = summary("start-full")
band = summary("noise-full")
baseline = summary("baseline-full")
run = summary("run-full")
replay = summary("replay-full")
pitch = value(baseline, "baseline", "baseline", "pitch")
handback = value(run, "run", "result", "handback")
result = f"{handback}/result"

rows = []
for net in ("VDD", "VSS"):
    rows.append((f"start drop {net} (mV)", value(start, "start", "start", "drop_analysis", net)))
for corner in ("slow", "fast"):
    rows.append((f"start setup WNS {corner} (ps)", picoseconds(value(start, "start", "start", "setup_wns", corner))))
    rows.append((f"start hold WNS {corner} (ps)", picoseconds(value(start, "start", "start", "hold_wns", corner))))
for corner in ("slow", "fast"):
    rows.append((f"noise band setup WNS {corner} (ps)", picoseconds(value(band, "band", "band", "setup_wns", corner))))
rows.append(("baseline pitch (um)", pitch))
# a pitch's own rows have the stage pitchP; its result and repair rows (pitchP/result, pitchP/repair) are not
# candidates of their own
candidates = {match.group(1) for key in baseline for match in [re.fullmatch(r"pitch([0-9.]+)", key[0])] if match}
for candidate in sorted(candidates, key=float):
    stage = f"pitch{candidate}"
    verdict = value(baseline, "baseline", stage, "owner_pass")
    drops = " / ".join(value(baseline, "baseline", stage, "drop_analysis", net) for net in ("VDD", "VSS"))
    rows.append((f"pitch {candidate} um: owner's verdict, drop VDD / VSS (mV)", f"{'pass' if verdict == '1' else 'fail'}, {drops}"))
for net in ("VDD", "VSS"):
    rows.append((f"baseline drop {net} (mV)", value(baseline, "baseline", "baseline", "drop_analysis", net)))
rows.append(("handed back", handback))
if handback != "start":
    for net in ("VDD", "VSS"):
        rows.append((f"result drop {net} (mV)", value(run, "run", result, "drop_analysis", net)))
        rows.append((f"result cut {net} (%)", value(run, "run", "result", "drop_cut_pct", net)))
    for corner in ("slow", "fast"):
        rows.append((f"result setup WNS {corner} (ps)", picoseconds(value(run, "run", result, "setup_wns", corner))))
        rows.append((f"result hold WNS {corner} (ps)", picoseconds(value(run, "run", result, "hold_wns", corner))))
    rows.append(("result router violations", value(run, "run", result, "router_violations")))
rows.append(("replay: copy's DEF equals the run's", "yes" if value(replay, "replay", "replay", "same_def") == "1" else "no"))
for label, folder in (("start", "signoff-start-full"), (f"baseline {pitch} um", f"signoff-baseline-full/pitch{pitch}"),
                      ("result", "signoff-result-full")):
    failing, drops = signoff(folder)
    rows.append((f"signoff {label}: checks not passed", failing))
    rows.append((f"signoff {label}: drop", drops))

print("| figure | this run | README |")
print("| --- | --- | --- |")
for label, figure in rows:
    print(f"| {label} | {figure} | {expected.get(label, 'not given')} |")
