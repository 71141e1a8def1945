"""The platform's KLayout deck on a streamed block: run-time copies of the deck, black-box pins, markers by identity and their comparison."""

import argparse
import ast
import collections
import hashlib
import re
import resource
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

FINISHED = "DECK FINISHED"
SETTINGS = re.compile(r"^\s*(deep|threads\(.*\)|tiles\(.*\)|tile_borders\(.*\)|verbose\(.*\))\s*$")
SECTION = re.compile(r"^###\s+(\S+)")
OUTPUT = re.compile(r'\.output\(\s*"([^"]*)"\s*(?:,\s*)?"([^"]*)"')
METAL_SECTION = re.compile(r"^(M[1-9]|V[1-9])$")
SIGNOFF = "/opt/signoff/signoff/asap7.py"
# tile sizes by measurement (specification, Layout deck)
TILE_UM, BORDER_UM, DEVICE_TILE_UM = 20, 1, 1000
CLASSES = {
    "outside_stock": "fails",
    "via_under_strap": "counted",
    "change_list": "fails",
    "rerouted": "counted",
    "other": "fails",
}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# the deck runs several names into their text and leaves one blank, so a name is taken from both fields
def rule_name(name, text=""):
    name = name.strip() or text.strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def deck_text(path):
    root = ElementTree.parse(path).getroot()
    text = root.findtext("text")
    if not text:
        fail(f"{path} holds no deck text")
    return text


# the deck's set-up, layer inputs and helpers, then its rule sections by their headers
def split_deck(text):
    lines = text.split("\n")
    start = next((number for number, line in enumerate(lines) if line.startswith('info("DRC section")')), None)
    if start is None:
        fail("the deck has no DRC section")
    head, sections, current = lines[:start + 1], [], None
    for line in lines[start + 1:]:
        found = SECTION.match(line)
        if found or current is None:
            current = [found.group(1) if found else "", []]
            sections.append(current)
        current[1].append(line)
    return head, sections


# outputs of a section that the deck runs; the grid section stands under a switch that the deck leaves off
def section_rules(lines):
    rules, skipped = [], 0
    for line in lines:
        if re.match(r"^if OFFGRID\b", line):
            skipped = 1
        elif skipped and line.strip() == "end":
            skipped = 0
        elif not skipped and not line.lstrip().startswith("#"):
            rules += [rule_name(name, text) for name, text in OUTPUT.findall(line)]
    return rules


def generate(arguments):
    text = deck_text(arguments.deck)
    if not re.search(r"^OFFGRID = false$", text, re.M):
        fail("the deck does not switch its grid section off")
    head, sections = split_deck(text)
    replaced = [line for line in head if SETTINGS.match(line)]
    if sorted(SETTINGS.match(line).group(1).split("(")[0] for line in replaced) != ["deep", "threads", "tile_borders", "tiles", "verbose"]:
        fail(f"the deck's settings are not the five expected: {replaced}")
    # the device rules' construction layers stand before the first header and go with them
    if arguments.from_m1:
        sections = [section for section in sections if METAL_SECTION.match(section[0])]
        if not sections:
            fail("the deck has no metal or via section")
    rules = sorted({rule for _, lines in sections for rule in section_rules(lines)})
    if not rules:
        fail("the copy would run no rule")
    # a tile size of 0 runs the die in one piece, which the measurements of the tile size compare against
    def tiling(size):
        return [f"tiles({size:g}.um)", f"tile_borders({arguments.border:g}.um)"] if size > 0 else ["flat"]

    device_tile = arguments.device_tile or arguments.tile
    settings = ["threads(($threads || raise('the thread count is not given')).to_i)", "verbose(false)"]
    settings[1:1] = tiling(arguments.tile if arguments.from_m1 else device_tile)
    body = []
    for line in head:
        if SETTINGS.match(line):
            if settings:
                body += settings
                settings = []
            continue
        body.append(line)
    metal = False
    for name, lines in sections:
        if METAL_SECTION.match(name) and not metal and not arguments.from_m1 and device_tile != arguments.tile:
            body += tiling(arguments.tile)
        metal = metal or bool(METAL_SECTION.match(name))
        body += lines
    kind = "metal and via rules from M1 up" if arguments.from_m1 else "every rule"
    def pieces(size):
        return f"in tiles of {size:g} um with a {arguments.border:g} um border" if size > 0 else "in one piece"

    layout = pieces(arguments.tile) if arguments.from_m1 or device_tile == arguments.tile else \
        f"device rules {pieces(device_tile)}, metal and via rules {pieces(arguments.tile)}"
    out = ["# generated by flow/deck.py from " + str(arguments.deck) + " (sha256 " + sha256(arguments.deck) + "); do not edit",
           f"# {kind}, flat, {layout}",
           "# rules: " + " ".join(rules),
           "raise('the input or the report is not given') unless $in_gds && $report_file",
           *body,
           f'puts "{FINISHED} {len(rules)} rules"', ""]
    path = Path(arguments.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text("\n".join(out))
    temporary.rename(path)
    print(f"{path}: {len(rules)} rules ({kind})")


def write_rows(path, rows, header=None):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".tmp")
    with open(temporary, "w") as handle:
        if header:
            handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    temporary.rename(path)


def read_table(path, kind):
    lines = Path(path).read_text().splitlines()
    if not lines or not re.match(rf"^doily-{kind}\t1\tdbu\t\d+$", lines[0]):
        fail(f"{path} does not start with a doily-{kind} line")
    return int(lines[0].split("\t")[3]), [line.split("\t") for line in lines[1:] if line]


def read_layout(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail(f"{path} is not a readable layout: {str(error)[:200]}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].bbox().empty():
        fail(f"{path} has not exactly one top cell with shapes: {[cell.name for cell in tops]}")
    return layout, tops[0]


def write_layout(cell, path):
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    path = Path(path)
    temporary = path.with_name(path.stem + ".tmp.gds")
    cell.write(str(temporary), options)
    temporary.rename(path)


# metal and cut layers of the platform's DEF reader, by LEF name
def layer_map(lyt):
    text = ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map") or ""
    layers = {name: (int(number), int(datatype)) for name, number, datatype in re.findall(r"'(M\d|V\d) : (\d+)/(\d+)'", text)}
    if not {f"M{n}" for n in range(1, 10)} <= layers.keys():
        fail(f"{lyt} maps no GDS layer for some of M1 to M9")
    return layers


def scale_of(layout, dbu_per_um):
    scale = 1 / (layout.dbu * dbu_per_um)
    if abs(scale - round(scale)) > 1e-9:
        fail(f"the database unit 1/{dbu_per_um} um is no whole multiple of the GDS unit {layout.dbu} um")
    return round(scale)


def rule_layer(rule):
    return rule.split(".")[0]


# the row's layer is the rule's own, or for a cut the metal below it, on which the round finds the edits in reach
def row_layer(rule):
    layer = rule_layer(rule)
    found = re.match(r"^V([1-9])$", layer)
    return f"M{found.group(1)}" if found else layer


def um(value, layout):
    text = f"{value * layout.dbu:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def box_text(box, layout):
    return f"({um(box[0], layout)}, {um(box[1], layout)}) - ({um(box[2], layout)}, {um(box[3], layout)})"


def parse_box(text, layout):
    found = re.match(r"^\((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)$", text)
    if not found:
        fail(f"unreadable marker box {text}")
    return tuple(round(float(value) / layout.dbu) for value in found.groups())


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Boxes:
    """Boxes by layer in buckets of a fixed size, for touch queries."""

    def __init__(self, size):
        self.size, self.buckets = size, collections.defaultdict(list)

    def add(self, layer, box, owner):
        for x in range(box[0] // self.size, box[2] // self.size + 1):
            for y in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets[layer, x, y].append((box, owner))

    def touching(self, layer, box):
        found = {}
        for x in range(box[0] // self.size, box[2] // self.size + 1):
            for y in range(box[1] // self.size, box[3] // self.size + 1):
                for shape, owner in self.buckets.get((layer, x, y), ()):
                    if touches(shape, box):
                        found[shape, owner] = 1
        return list(found)


# black boxes: macros whose cell the stream left empty, with their pin shapes in GDS units
def black_box_pins(layout, pins_path):
    dbu_per_um, rows = read_table(pins_path, "deck-pins")
    scale = scale_of(layout, dbu_per_um)
    pins = []
    for row in rows:
        if len(row) != 9 or row[0] != "pin":
            fail(f"{pins_path}: unreadable line {row}")
        instance, master, pin, layer = row[1:5]
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            pins.append((instance, master, pin, layer, tuple(int(value) * scale for value in row[5:9])))
    return pins


def draw_pins(layout, top, pins, layers):
    drawn = 0
    for _, _, _, layer, box in pins:
        if layer not in layers:
            fail(f"macro pin layer {layer} has no GDS layer in the platform's map")
        number, _ = layers[layer]
        top.shapes(layout.layer(number, 0)).insert(db.Box(*box))
        drawn += 1
    return drawn


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the deck left no readable report: {error}")
    if root.findtext("top-cell") != top or root.find("items") is None:
        fail(f"{path} is no report on {top}")
    names = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name") or ""
        names[name] = rule_name(name, category.findtext("description") or "")
    markers = []
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip("'\"")
        if category not in names:
            fail(f"a marker names the category '{category}', which the report does not declare")
        rule = names[category]
        if (item.findtext("cell") or top) != top:
            fail(f"a marker of {rule} is reported in cell {item.findtext('cell')}, not placed in {top}")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)
        if not points:
            fail(f"a marker of {rule} has no place: {text[:100]}")
        xs, ys = [float(x) for x, _ in points], [float(y) for _, y in points]
        markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return sorted(set(names.values())), markers


# a tile cuts a marker at its edge, and the tiles of each operation are centred on that operation's input, so
# they move with the data; the pieces of one rule that touch are joined into one marker again
def joined(markers, size):
    by_rule = collections.defaultdict(list)
    for rule, box in markers:
        by_rule[rule].append(box)
    result = []
    for rule, boxes in by_rule.items():
        boxes = sorted(set(boxes))
        parent = list(range(len(boxes)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        index = Boxes(size)
        for number, box in enumerate(boxes):
            for _, other in index.touching(rule, box):
                parent[root(other)] = root(number)
            index.add(rule, box, number)
        groups = collections.defaultdict(list)
        for number, box in enumerate(boxes):
            groups[root(number)].append(box)
        for members in groups.values():
            result.append((rule, (min(box[0] for box in members), min(box[1] for box in members),
                                  max(box[2] for box in members), max(box[3] for box in members))))
    return result


def deck_rules(deck):
    for line in Path(deck).read_text().splitlines():
        if line.startswith("# rules: "):
            return line[len("# rules: "):].split()
    fail(f"{deck} records no rules")


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    layout, top = read_layout(arguments.gds)
    rules = deck_rules(arguments.deck)

    # black-box pins drawn into a copy
    pins = black_box_pins(layout, arguments.pins) if arguments.pins else []
    drawn = draw_pins(layout, top, pins, layer_map(arguments.lyt)) if pins else 0
    gds = Path(arguments.gds)
    if drawn:
        gds = out / "drawn.gds"
        write_layout(top, gds)
    instances = {(instance, master) for instance, master, *_ in pins}
    print(f"deck: {drawn} pin shapes of {len(instances)} black-box instances drawn "
          f"({', '.join(sorted({master for _, master in instances})) or 'none'})")

    report, log = out / "deck.lyrdb", out / "deck.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(Path(arguments.deck).resolve()), "-rd", f"in_gds={gds.resolve()}",
               "-rd", f"report_file={report.resolve()}", "-rd", f"threads={arguments.threads}"]
    begin, before = time.time(), resource.getrusage(resource.RUSAGE_CHILDREN)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["timeout", "-s", "KILL", str(arguments.timeout), *command], stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"klayout did not start: {error}")
    after = resource.getrusage(resource.RUSAGE_CHILDREN)
    wall, cpu = time.time() - begin, after.ru_utime + after.ru_stime - before.ru_utime - before.ru_stime
    text = log.read_text()
    if status != 0 or not re.search(rf"^{FINISHED} {len(rules)} rules$", text, re.M):
        fail(f"the deck stopped early (exit {status}, no finishing line); see {log}")
    declared, markers = read_report(report, top.name)
    if sorted(declared) != sorted(rules):
        fail(f"the deck ran other rules than its copy records: missing {sorted(set(rules) - set(declared))[:5]}, "
             f"extra {sorted(set(declared) - set(rules))[:5]}")
    unknown = sorted({rule for rule, _ in markers} - set(rules))
    if unknown:
        fail(f"markers of rules that the copy does not run: {unknown[:5]}")

    # markers by identity; those on a black box's pins, on the pins' own layer, are the abstract's own
    on_pins = Boxes(round(2 / layout.dbu))
    for instance, _, _, layer, box in pins:
        on_pins.add(layer, (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1), instance)
    kept, discarded = {}, {}
    places = joined([(rule, tuple(round(value / layout.dbu) for value in place)) for rule, place in markers], round(2 / layout.dbu))
    for rule, box in places:
        identity = (row_layer(rule), rule, box_text(box, layout), "-")
        inside = [owner for shape, owner in on_pins.touching(rule_layer(rule), box)
                  if shape[0] <= box[0] and shape[1] <= box[1] and box[2] <= shape[2] and box[3] <= shape[3]]
        (discarded if inside else kept)[identity] = 1
    write_rows(out / "markers.tsv", sorted(kept))
    write_rows(out / "discarded.tsv", sorted(discarded))
    counts = collections.Counter(rule for _, rule, _, _ in kept)
    write_rows(out / "rules.tsv", [(rule, counts[rule]) for rule in rules], ("rule", "markers"))
    summary = [("gds", Path(arguments.gds).resolve()), ("database", Path(arguments.db).resolve() if arguments.db else "-"),
               ("deck", Path(arguments.deck).resolve()),
               ("threads", arguments.threads), ("rules", len(rules)), ("markers_reported", len(markers)), ("markers_joined", len(places)),
               ("markers", len(kept)), ("discarded_on_pins", len(discarded)), ("pin_shapes_drawn", drawn),
               ("black_boxes", len(instances)), ("wall_s", f"{wall:.1f}"), ("cpu_s", f"{cpu:.1f}")]
    write_rows(out / "summary.tsv", summary)
    print(f"deck: {len(rules)} rules, {len(kept)} markers, {len(discarded)} on black-box pins discarded, "
          f"{wall:.0f} s wall, {cpu:.0f} s cpu")


def read_markers(path, layout):
    markers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path} line {number} is no marker row")
        markers[tuple(fields)] = parse_box(fields[2], layout)
    return markers


# signoff's stock class, read from its own source so that the two never part
def stock_rules(path):
    try:
        tree = ast.parse(Path(path).read_text())
        for node in tree.body:
            if isinstance(node, ast.Assign) and any(isinstance(target, ast.Name) and target.id == "STOCK" for target in node.targets):
                value = eval(compile(ast.Expression(node.value), path, "eval"), {"__builtins__": {"range": range}})
                if isinstance(value, set) and value and all(isinstance(rule, str) for rule in value):
                    return value
    except (OSError, SyntaxError, NameError, TypeError, ValueError) as error:
        fail(f"signoff's stock class cannot be read from {path}: {error}")
    fail(f"{path} holds no STOCK set of rule names")


def cut_metals(cut):
    found = re.match(r"^V([1-9])$", cut)
    if not found:
        fail(f"cut layer {cut} is not one of V1 to V9")
    return f"M{found.group(1)}", f"M{int(found.group(1)) + 1}"


# change-list shapes in GDS units: straps, and each via's cut array and its two landing boxes
def change_shapes(path, layout):
    lines = Path(path).read_text().splitlines()
    found = re.match(r"^doily-changes\t1\tdbu\t(\d+)$", lines[0]) if lines else None
    if not found:
        fail(f"{path} is no change list")
    scale = scale_of(layout, int(found.group(1)))
    shapes, vias, rows, end = [], [], 0, None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if fields[0] == "strap" and len(fields) == 11:
                shapes.append((fields[4], tuple(int(value) * scale for value in fields[5:9]), f"strap {fields[1]}"))
                rows += 1
            elif fields[0] == "via" and len(fields) == 23:
                x, y, lines_, columns, x_pitch, y_pitch, width, height = (int(value) for value in fields[5:13])
                x1 = 2 * x - (columns - 1) * x_pitch - width
                y1 = 2 * y - (lines_ - 1) * y_pitch - height
                x2 = 2 * x + (columns - 1) * x_pitch + width
                y2 = 2 * y + (lines_ - 1) * y_pitch + height
                if x1 % 2 or y1 % 2:
                    fail(f"{path} line {number}: the cut array lies off the database grid")
                cut = tuple(value // 2 * scale for value in (x1, y1, x2, y2))
                below, above = cut_metals(fields[4])
                owner = f"via {fields[1]}"
                shapes += [(fields[4], cut, owner),
                           (below, tuple(int(value) * scale for value in fields[13:17]), owner),
                           (above, tuple(int(value) * scale for value in fields[17:21]), owner)]
                vias.append((fields[4], cut, owner))
                rows += 1
            elif fields[0] == "end" and len(fields) == 3:
                end = int(fields[1])
            elif fields[0] not in ("tool", "block", "tech", "tech_inputs", "start", "target"):
                fail(f"{path} line {number}: unknown record {fields[0]}")
        except ValueError:
            fail(f"{path} line {number}: a field does not parse")
    if end != rows:
        fail(f"{path}: the last line gives {end} rows, the list holds {rows}")
    return shapes, vias


def net_shapes(path, layout):
    dbu_per_um, rows = read_table(path, "deck-nets")
    scale = scale_of(layout, dbu_per_um)
    shapes = []
    for row in rows:
        if len(row) != 7 or row[0] != "shape":
            fail(f"{path}: unreadable line {row}")
        shapes.append((row[2], tuple(int(value) * scale for value in row[3:7]), row[1]))
    return shapes


# a rule that outputs edges keeps only one side of a pair, so a marker is grown by the reach of its layer's
# rules before it is tested against shapes: 136 nm on M1 to M7 (a 40 nm tip rule between two ends that are
# each extended by 48 nm), 1 um on M8 and M9
def reach(rule, layout):
    return round((1.0 if re.match(r"^[MV][89]$", rule_layer(rule)) else 0.136) / layout.dbu)


def grown(box, size):
    return (box[0] - size, box[1] - size, box[2] + size, box[3] + size)


# layers whose shapes a marker of the rule can touch: its own, and for a cut its two metals
def touched_layers(rule):
    layer = rule_layer(rule)
    return [layer, *cut_metals(layer)] if re.match(r"^V[1-9]$", layer) else [layer]


# the via under a strap: its cut array lies inside metal of the layer above that reaches beyond the array, so
# that the rule, which wants the cut as wide as that metal, fails on it (for V5 the deck measures along M6)
def under_wider_strap(top, layout, layers, via):
    cut, box, _ = via
    _, above = cut_metals(cut)
    number, datatype = layers[above]
    index = layout.find_layer(number, datatype)
    if index is None:
        return False
    probe = db.Box(*box)
    metal = db.Region(top.begin_shapes_rec_touching(index, probe)).merged()
    if not (db.Region(probe) - metal).is_empty():
        return False
    for polygon in metal.interacting(db.Region(probe)).each():
        outline = polygon.bbox()
        if outline.width() > probe.width() or outline.height() > probe.height():
            return True
    return False


def compare(arguments):
    layout, top = read_layout(arguments.result_gds)
    layers = layer_map(arguments.lyt)
    stock = stock_rules(arguments.signoff)
    before = read_markers(Path(arguments.start) / "markers.tsv", layout)
    after = read_markers(Path(arguments.result) / "markers.tsv", layout)
    windows = None
    if arguments.windows:
        windows = [parse_box(line.split("\t")[1], layout) for line in Path(arguments.windows).read_text().splitlines() if line]

    def counted(markers):
        return {identity: box for identity, box in markers.items() if windows is None or any(touches(box, window) for window in windows)}

    # the cuts' rims lie outside every window, and their markers are counted but not compared
    outside = (len(before) - len(counted(before)), len(after) - len(counted(after)))
    before, after = counted(before), counted(after)
    size = round(10 / layout.dbu)
    changes, vias = change_shapes(arguments.changes, layout) if arguments.changes else ([], [])
    changed, via_index = Boxes(size), Boxes(size)
    for layer, box, owner in changes:
        changed.add(layer, box, owner)
    for via in vias:
        via_index.add(via[0], via[1], via)
    rerouted = {"start": Boxes(size), "result": Boxes(size)}
    for side, path in (("start", arguments.start_nets), ("result", arguments.result_nets)):
        for layer, box, net in net_shapes(path, layout) if path else []:
            rerouted[side].add(layer, box, net)

    def nets_touched(side, rule, box):
        box = grown(box, reach(rule, layout))
        return sorted({owner for layer in touched_layers(rule) for _, owner in rerouted[side].touching(layer, box)})

    # each new marker in exactly one class
    rows, classes = [], collections.Counter()
    for identity, box in sorted(after.items()):
        if identity in before:
            continue
        rule = identity[1]
        owners = sorted({owner for layer in touched_layers(rule) for _, owner in changed.touching(layer, grown(box, reach(rule, layout)))})
        nets = nets_touched("result", rule, box)
        if rule not in stock:
            kind = "outside_stock"
        elif (re.match(r"^V([1-9])\.M(\d)\.AUX\.2$", rule) and
              any(under_wider_strap(top, layout, layers, via) for _, via in via_index.touching(rule_layer(rule), box))):
            kind = "via_under_strap"
        elif owners:
            kind = "change_list"
        elif nets:
            kind = "rerouted"
        else:
            kind = "other"
        classes[kind, rule] += 1
        sources = " ".join([f"class:{kind}", *(f"edit:{owner.replace(' ', ':')}" for owner in owners), *(f"net:{net}" for net in nets)])
        rows.append((*identity[:3], sources, kind, CLASSES[kind]))
    write_rows(Path(arguments.out) / "new.tsv", rows)
    failing = [row[:4] for row in rows if row[5] == "fails"]
    write_rows(Path(arguments.out) / "failing.tsv", failing)

    # the router's own markers on the rerouted nets, in the start and in the result
    own = {side: sum(1 for identity, box in markers.items() if identity[1] in stock and nets_touched(side, identity[1], box))
           for side, markers in (("start", before), ("result", after))}

    rules = sorted({identity[1] for identity in before} | {identity[1] for identity in after})
    total_before = collections.Counter(identity[1] for identity in before)
    total_after = collections.Counter(identity[1] for identity in after)
    new = collections.Counter(row[1] for row in rows)
    header = ("rule", "stock", "before", "after", "new", *CLASSES)
    table = [(rule, int(rule in stock), total_before[rule], total_after[rule], new[rule], *(classes[kind, rule] for kind in CLASSES))
             for rule in rules]
    write_rows(Path(arguments.out) / "counts.tsv", table, header)
    summary = [("before", len(before)), ("after", len(after)), ("outside_windows_before", outside[0]),
               ("outside_windows_after", outside[1]), ("new", len(rows)),
               *((f"new_{kind}", sum(count for (each, _), count in classes.items() if each == kind)) for kind in CLASSES),
               ("rerouted_own_before", own["start"]), ("rerouted_own_after", own["result"]),
               ("failing", len(failing)), ("verdict", "fail" if failing else "pass")]
    write_rows(Path(arguments.out) / "summary.tsv", summary)
    for name, value in summary:
        print(f"deck compare: {name} {value}")
    print("DECK COMPARE " + ("FAIL" if failing else "PASS"))
    return 1 if failing else 0


# a database's DEF as the flow streams it: the DEF read with the database's own LEFs through the platform's
# reader settings, and every cell's layout taken from a GDS that the flow streamed from the same cells
def stream(def_path, lefs, lyt, cells_gds):
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.warn_level = 0
    layout = db.Layout()
    layout.read(str(def_path), options)
    library, library_top = read_layout(cells_gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{def_path} reads as {len(tops)} top cells")
    top = tops[0]
    if top.name != library_top.name:
        fail(f"{def_path} is block {top.name}, the start's GDS {library_top.name}")
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
        elif not source.bbox().empty():
            cell.copy_tree(source)
    if missing:
        fail(f"cells of {def_path} missing from {cells_gds}: {missing[:5]}")
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    return result, result.top_cell()


# the layers that the M1-up copy reads
def conductors(layout, layers):
    found = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None and METAL_SECTION.match(name):
            found[name] = index
    return found


# windows around every change-list shape and every rerouted wire, grown by the margin and merged
def window_region(shapes, margin):
    region = db.Region()
    for _, box, _ in shapes:
        region.insert(db.Box(*box))
    return region.sized(margin).merged()


# every shape that touches the zone, merged with what it touches and written whole
def cut(top, layers, zone, path):
    layout = top.layout()
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    for name, index in conductors(layout, layers).items():
        number, datatype = layers[name]
        cell.shapes(part.layer(number, datatype)).insert(db.Region(top.begin_shapes_rec(index)).interacting(zone))
    write_layout(cell, path)
    return part


def windows(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    layers = layer_map(arguments.lyt)
    start, start_top = read_layout(arguments.start_gds)
    result, result_top = stream(arguments.result_def, arguments.lef, arguments.lyt, arguments.start_gds)
    if result.dbu != start.dbu:
        fail(f"the result streams at {result.dbu} um, the start's GDS at {start.dbu} um")
    write_layout(result_top, out / "result.gds")

    # the cuts hold no cells, so the black boxes are chosen on the whole streams
    for side, pins_path, layout in (("start", arguments.start_pins, start), ("result", arguments.result_pins, result)):
        dbu_per_um, rows = read_table(pins_path, "deck-pins")
        kept = [row for row in rows if len(row) == 9 and (layout.cell(row[2]) is None or layout.cell(row[2]).bbox().empty())]
        write_rows(out / f"{side}_black_boxes.tsv", kept, ("doily-deck-pins", "1", "dbu", str(dbu_per_um)))
    changes, _ = change_shapes(arguments.changes, start)
    nets = [*net_shapes(arguments.start_nets, start), *net_shapes(arguments.result_nets, start)]
    region = window_region(changes + nets, round(arguments.margin / start.dbu))
    boxes = [polygon.bbox() for polygon in region.each()]
    write_rows(out / "windows.tsv", [(f"window{number}", box_text((box.left, box.bottom, box.right, box.top), start))
                                    for number, box in enumerate(boxes)])
    area = sum(box.area() for box in boxes) * start.dbu ** 2
    die = start_top.bbox().area() * start.dbu ** 2
    summary = [("windows", len(boxes)), ("window_um2", f"{area:.1f}"), ("die_um2", f"{die:.1f}"),
               ("changed_shapes", len(changes)), ("rerouted_shapes", len(nets))]
    print(f"deck windows: {len(boxes)} windows, {area:.0f} of {die:.0f} um2, {len(changes)} change-list and {len(nets)} rerouted shapes")
    # with no edit and no rerouted net nothing can differ from the start
    if not boxes:
        write_rows(out / "summary.tsv", summary)
        return
    zone = db.Region(boxes).sized(round(arguments.context / start.dbu)).merged()
    start_cut = cut(start_top, layers, zone, out / "start_windows.gds")
    result_cut = cut(result_top, layers, zone, out / "result_windows.gds")
    start_part, result_part = start_cut.top_cell(), result_cut.top_cell()

    # the two cuts must be equal but for the changed shapes, which catches a stream that lost its vias
    changed = collections.defaultdict(db.Region)
    for layer, box, _ in changes + nets:
        changed[layer].insert(db.Box(*box).enlarged(1))
    differences = []
    for name, (number, datatype) in layers.items():
        if not METAL_SECTION.match(name):
            continue
        first = db.Region(start_part.shapes(start_part.layout().layer(number, datatype)))
        second = db.Region(result_part.shapes(result_part.layout().layer(number, datatype)))
        left = (first ^ second) - changed[name]
        if not left.is_empty():
            place = left.bbox()
            differences.append(f"{name}: {left.count()} pieces within {box_text((place.left, place.bottom, place.right, place.top), start)}")
    if differences:
        fail("the result's stream differs from the start's GDS away from the changed shapes: " + "; ".join(differences[:5]))
    write_rows(out / "summary.tsv", summary)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate")
    command.add_argument("--deck", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--tile", type=float, default=TILE_UM)
    command.add_argument("--border", type=float, default=BORDER_UM)
    command.add_argument("--device-tile", type=float, default=DEVICE_TILE_UM)
    command.add_argument("--from-m1", action="store_true")
    command = commands.add_parser("run")
    command.add_argument("--deck", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--threads", type=int, required=True)
    command.add_argument("--pins")
    command.add_argument("--db")
    command.add_argument("--lyt", required=True)
    command.add_argument("--timeout", type=int, default=14400)
    command = commands.add_parser("compare")
    command.add_argument("--start", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--result-gds", required=True)
    command.add_argument("--changes")
    command.add_argument("--start-nets")
    command.add_argument("--result-nets")
    command.add_argument("--windows")
    command.add_argument("--lyt", required=True)
    command.add_argument("--signoff", default=SIGNOFF)
    command.add_argument("--out", required=True)
    command = commands.add_parser("windows")
    command.add_argument("--start-gds", required=True)
    command.add_argument("--result-def", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--start-nets", required=True)
    command.add_argument("--result-nets", required=True)
    command.add_argument("--start-pins", required=True)
    command.add_argument("--result-pins", required=True)
    command.add_argument("--margin", type=float, default=1.0)
    command.add_argument("--context", type=float, default=1.0)
    command.add_argument("--lyt", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        status = {"generate": generate, "run": run, "compare": compare, "windows": windows}[arguments.command](arguments)
    except Failure as error:
        print(f"deck: {error}", file=sys.stderr)
        sys.exit(2)
    sys.exit(status or 0)


if __name__ == "__main__":
    main()
