# Generates a signoff working folder under build/ for one database: links to the checkout's files, and a
# signoff/pending of its own whose electrical rows name that database's own failing pins. Signoff reads its
# open items only from signoff/pending under its working folder, so a row shared by every database of a block
# would fail a database on which its pins were cleared, and hide new ones on another.
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CHECKOUT = Path(__file__).resolve().parent.parent
KINDS = {"slew": "ns", "capacitance": "fF", "fanout": ""}
SHOWN = 10


def fail(text):
    print(f"signoff_pending: {text}", file=sys.stderr)
    sys.exit(1)


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


# the checkout's top-level entries as links, and signoff/ as a folder of links but for its pending list
def make_folder(work):
    work.mkdir(parents=True, exist_ok=True)
    for entry in CHECKOUT.iterdir():
        if entry.name in (".git", "signoff"):
            continue
        link = work / entry.name
        if link.is_symlink() or link.exists():
            if link.is_symlink() and link.resolve() == entry.resolve():
                continue
            fail(f"{link} is in the way of the link to {entry}")
        link.symlink_to(entry)
    own = work / "signoff"
    own.mkdir(exist_ok=True)
    for entry in (CHECKOUT / "signoff").iterdir():
        link = own / entry.name
        if entry.name == "pending":
            continue
        if link.is_symlink():
            link.unlink()
        link.symlink_to(entry)


# signoff's electrical check with no open item, run again unless an earlier run read the same inputs
def run_electrical(work, config, jobs):
    out = work / "electrical"
    report = out / "report.json"
    if report.is_file():
        inputs = json.loads(report.read_text()).get("inputs", {})
        if inputs and all((work / path).is_file() and hashlib.sha256((work / path).read_bytes()).hexdigest() == digest
                          for path, digest in inputs.items()):
            print(f"{out}: signoff's electrical check of these inputs is there already")
            return out
        report.unlink()
    (work / "signoff" / "pending").write_text("")
    subprocess.run(["signoff", "run", config, "--only", "electrical", "-j", str(jobs), "--out", str(out)], cwd=work)
    return out


# failing items of a run's electrical check as {item: {pin: value}}, and the items' limits
def failing_pins(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is not there: signoff's electrical check did not run")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("electrical")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        fail(f"{path} holds no electrical check that ran")
    items, limits = {}, {}
    for item in check["items"]:
        kind, _, place = item["name"].partition("/")
        if kind not in KINDS:
            if item["status"] != "pass" and kind != "port_buffers":
                fail(f"{path}: the electrical item {item['name']} fails, and no pin file covers it")
            continue
        if item["status"] == "pass":
            continue
        counted = re.match(r"(\d+) pins over", item["text"])
        mode, _, corner = place.partition("/")
        rows = run / "timing" / mode / corner / f"max_{kind}.rpt"
        if not counted or not rows.is_file():
            fail(f"{path}: cannot read the pins of {item['name']} ({item['text']})")
        pins = {}
        for line in rows.read_text().splitlines():
            found = re.fullmatch(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)?\s*\(VIOLATED\)\s*", line)
            if found:
                pins[found[1]] = max(float(found[3]), pins.get(found[1], float("-inf")))
                limits[item["name"]] = float(found[2])
        if len(pins) != int(counted[1]):
            fail(f"{path}: {item['name']} counts {counted[1]} pins over, {rows} lists {len(pins)}")
        items[item["name"]] = pins
    return report["name"], items, limits


def number(value, kind):
    return f"{value:.4g}{' ' + KINDS[kind] if KINDS[kind] else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("work")
    parser.add_argument("--start")
    parser.add_argument("--electrical")
    parser.add_argument("-j", dest="jobs", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    if not (CHECKOUT / args.config).is_file():
        fail(f"{args.config} is no signoff file of the checkout")
    make_folder(work)

    run = Path(args.electrical).resolve() if args.electrical else run_electrical(work, args.config, args.jobs)
    name, items, limits = failing_pins(run)
    start_items = items
    if args.start:
        start_items = failing_pins(Path(args.start).resolve() / "electrical")[1]

    # an item gets its row only if every pin over its limit there is over it in the same item at the start;
    # a pin that is new against the start leaves its item to fail. A start is its own start
    rows, table = [], ["item\tpin\tvalue\tstart\tverdict"]
    for item, pins in sorted(items.items()):
        kind = item.split("/")[0]
        before = start_items.get(item, {})
        new = sorted(pin for pin in pins if pin not in before)
        for pin, value in sorted(pins.items(), key=lambda pair: -pair[1]):
            table.append(f"{item}\t{pin}\t{value}\t{before.get(pin, '-')}\t{'new' if pin in new else 'start'}")
        if new:
            print(f"{item}: {len(new)} of {len(pins)} pins over the limit are new against the start "
                  f"({', '.join(new[:SHOWN])}), so the item has no open row and fails")
            continue
        shown = [f"{pin} {number(value, kind)}" + (f" ({number(before[pin], kind)} at the start)" if args.start else "")
                 for pin, value in sorted(pins.items(), key=lambda pair: -pair[1])]
        more = f" and {len(shown) - SHOWN} more" if len(shown) > SHOWN else ""
        whose = "the start's own" if args.start else "the stock start's"
        count = f"{len(pins)} pin{'s' * (len(pins) != 1)}"
        rows.append(f"{name}:electrical:{item}\t{whose} {count} over the {number(limits[item], kind)} limit, "
                    f"which the tool changes no cell to mend: {', '.join(shown[:SHOWN])}{more}")
        print(f"{item}: open for the {len(pins)} pins over the limit at the start as well")

    # the committed rows, without those of this configuration's electrical check
    listed = CHECKOUT / "signoff" / "pending"
    committed = listed.read_text().splitlines() if listed.is_file() else []
    stem = Path(args.config).stem
    kept = []
    for line in committed:
        key = line.split(None, 1)[0] if line.strip() and not line.lstrip().startswith("#") else ""
        owner, check = (key.split(":") + ["", ""])[:2]
        if check == "electrical" and (matches(owner, name) or owner == stem):
            continue
        kept.append(line)
    pending = work / "signoff" / "pending"
    pending.write_text("".join(line + "\n" for line in kept + rows))
    (work / "pins.tsv").write_text("".join(line + "\n" for line in table))
    print(f"{pending}: {len(rows)} electrical rows of {name}, {len(kept)} committed lines kept")


if __name__ == "__main__":
    main()
