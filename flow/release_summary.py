"""Summary table of a block's release run, set against the figures that the README gives for it."""

import json
import os
import re
import sys
from decimal import Decimal, ROUND_HALF_UP
from pathlib import Path

sys.dont_write_bytecode = True
import step_digest

if len(sys.argv) < 5:
    raise SystemExit("usage: release_summary.py VARIANT ROUNDS_DIR SIGNOFF_DIR README STEP_RECORD...")
variant = sys.argv[1]
rounds = Path(sys.argv[2])
signoff_dir = Path(sys.argv[3])
readme_path = Path(sys.argv[4])
records = sys.argv[5:]
root = os.getcwd()

# figures differ from the README's: the table is still written, and the target fails
DIFFERS = 3


def summary(name):
    path = rounds / f"{name}-{variant}" / "summary.tsv"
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
        raise SystemExit(f"release summary: {name}-{variant} gives no {stage} {figure} {where}")
    return rows[key]


def picoseconds(text):
    # the rounds record slack in ns
    return f"{float(text) * 1000.0:.6g}"


def signoff(folder):
    path = signoff_dir / folder / "report.json"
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


def cells(line):
    text = line.strip()
    if not text.startswith("|") or not text.endswith("|"):
        return None
    return [cell.strip().strip("`").strip() for cell in text[1:-1].split("|")]


# the README's table for this block: a header row "| figure | make release-<variant> |", its rule, then
# one row a figure with the label as this table prints it
def readme_figures():
    if not readme_path.exists():
        raise SystemExit(f"release summary: {readme_path} is missing")
    lines = readme_path.read_text().splitlines()
    heading = ["figure", f"make release-{variant}"]
    starts = [number for number, line in enumerate(lines) if cells(line) == heading]
    if len(starts) != 1:
        raise SystemExit(f"release summary: {readme_path} has {len(starts)} tables headed "
                         f"'| figure | make release-{variant} |', not one")
    rule = cells(lines[starts[0] + 1]) if starts[0] + 1 < len(lines) else None
    if not rule or len(rule) != 2 or not all(re.fullmatch(r":?-+:?", cell) for cell in rule):
        raise SystemExit(f"release summary: the README's table for release-{variant} has no rule below its header")
    figures = {}
    for number in range(starts[0] + 2, len(lines)):
        row = cells(lines[number])
        if row is None:
            break
        if len(row) != 2 or not row[0] or not row[1]:
            raise SystemExit(f"release summary: {readme_path} line {number + 1} is not a label and a figure")
        if row[0] in figures:
            raise SystemExit(f"release summary: {readme_path} gives '{row[0]}' twice")
        figures[row[0]] = row[1]
    return figures


NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?")


# the words must be the same, and each number of this run, rounded to the places that the README gives,
# equal to the README's
def agrees(figure, stated):
    if NUMBER.split(figure) != NUMBER.split(stated):
        return False
    for found, given in zip(NUMBER.findall(figure), NUMBER.findall(stated)):
        places = Decimal(given).as_tuple().exponent
        if Decimal(found).quantize(Decimal(1).scaleb(places), rounding=ROUND_HALF_UP) != Decimal(given):
            return False
    return True


# the steps' records: every one must hold for this checkout, and the checkout must be a commit without
# changes to what the steps read, so that the one commit named gives every step again. A step that ran on
# changes that were committed later read that commit's files as well
def commit_rows(records):
    steps = []
    for path in records:
        if not os.path.isfile(path):
            raise SystemExit(f"release summary: the step recorded in {path} has no record")
        try:
            steps.append(step_digest.read(path))
        except ValueError as error:
            raise SystemExit(f"release summary: {error}")
    stale = []
    for step in steps:
        try:
            reasons = step_digest.stale(step, root)
        except ValueError as error:
            raise SystemExit(f"release summary: {error}")
        if reasons:
            stale.append(f"{step['step']} ({'; '.join(reasons)})")
    if stale:
        raise SystemExit("release summary: these steps ran at other code or inputs than this checkout: "
                         + ", ".join(stale))
    head = step_digest.head(root)
    if head is None:
        raise SystemExit(f"release summary: {root} is not a git checkout, so no commit can be named")
    read = [row[2] for step in steps for row in step["inputs"] if row[0] == "file"]
    try:
        changed = step_digest.modified(root, read)
    except ValueError as error:
        raise SystemExit(f"release summary: {error}")
    if changed:
        raise SystemExit(f"release summary: the checkout differs from commit {head} in files that the steps read: "
                         + ", ".join(changed))
    earlier = [f"{step['step']} at {step['commit']}{' with changes since committed' if step['modified'] else ''}"
               for step in steps if step["commit"] != head or step["modified"]]
    rows = [("commit of every step", head)]
    if earlier:
        rows.append(("steps made at an earlier commit, with the same inputs", ", ".join(earlier)))
    return rows


start = summary("start")
band = summary("noise")
baseline = summary("baseline")
run = summary("run")
replay = summary("replay")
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
    rows.append((f"noise band setup WNS {corner} (ps)", picoseconds(value(band, "noise", "band", "setup_wns", corner))))
rows.append(("baseline pitch (um)", pitch))
# a pitch's own rows have the stage pitchP; its result and repair rows (pitchP/result, pitchP/repair) are not
# candidates of their own. A pitch that the baseline search left out has no verdict and says so
candidates = {match.group(1) for key in baseline for match in [re.fullmatch(r"pitch([0-9.]+)", key[0])] if match}
for candidate in sorted(candidates, key=float):
    stage = f"pitch{candidate}"
    label = f"pitch {candidate} um: owner's verdict, drop VDD / VSS (mV)"
    if (stage, "owner_pass", "-") not in baseline and baseline.get((stage, "rerouted", "-")) == "0":
        applied = [baseline.get((f"{stage}/applied", "drop_analysis", net)) for net in ("VDD", "VSS")]
        before = f", before a reroute {' / '.join(applied)}" if None not in applied else ""
        rows.append((label, f"not rerouted{before}"))
        continue
    verdict = value(baseline, "baseline", stage, "owner_pass")
    drops = " / ".join(value(baseline, "baseline", stage, "drop_analysis", net) for net in ("VDD", "VSS"))
    rows.append((label, f"{'pass' if verdict == '1' else 'fail'}, {drops}"))
for net in ("VDD", "VSS"):
    rows.append((f"baseline drop {net} (mV)", value(baseline, "baseline", "baseline", "drop_analysis", net)))
# a block that replays a list made on another database gives the replay's outcome and its drop alone
if any(record.endswith(f"replay-list-{variant}/digest.tsv") for record in records):
    listed = summary("replay-list")
    for figure, label in (("replay_groups", "groups"), ("replay_rows", "rows")):
        counts = " / ".join(value(listed, "replay-list", "replay_list", figure, outcome)
                            for outcome in ("kept", "trimmed", "dropped"))
        rows.append((f"replayed list {label} kept / trimmed / dropped", counts))
    for net in ("VDD", "VSS"):
        rows.append((f"replay alone drop {net} (mV)", value(listed, "replay-list", "applied", "drop_analysis", net)))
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
for label, folder in (("start", f"signoff-start-{variant}"),
                      (f"baseline {pitch} um", f"signoff-baseline-{variant}/pitch{pitch}"),
                      ("result", f"signoff-result-{variant}")):
    failing, drops = signoff(folder)
    rows.append((f"signoff {label}: checks not passed", failing))
    rows.append((f"signoff {label}: drop", drops))

records.append(str(signoff_dir / f"signoff-baseline-{variant}" / f"pitch{pitch}" / "digest.tsv"))
rows += commit_rows(records)

expected = readme_figures()
unknown = sorted(set(expected) - {label for label, _ in rows})
if unknown:
    raise SystemExit(f"release summary: the README gives figures that this table has no row for: {', '.join(unknown)}")

differing = []
print("| figure | this run | README | same |")
print("| --- | --- | --- | --- |")
for label, figure in rows:
    if label in expected:
        same = "yes" if agrees(figure, expected[label]) else "no"
        if same == "no":
            differing.append(label)
        print(f"| {label} | {figure} | {expected[label]} | {same} |")
    else:
        print(f"| {label} | {figure} | not given | |")
if differing:
    print(f"\n{len(differing)} of the README's {len(expected)} figures differ from this run: {', '.join(differing)}")
    sys.exit(DIFFERS)
print(f"\nEvery one of the README's {len(expected)} figures is this run's.")
