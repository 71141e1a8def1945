#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import deque

# exit codes: 1 for a crossing not argued safe or a stale allowlist row, 2 when the check cannot run
FAILED = 1
CANNOT_RUN = 2


class CheckError(Exception):
    pass


# fine-grained storage cells, pin roles by the cell library's own definitions. "async" pins carry the
# polarity letter's index, and the asynchronous load data (AD) is treated as data
FINE_STORAGE = [
    (r"\$_FF_", {"D": "data"}),
    (r"\$_DFF_([NP])_", {"C": "clock", "D": "data"}),
    (r"\$_DFF_([NP])([NP])([01])_", {"C": "clock", "R": ("async", 1), "D": "data"}),
    (r"\$_DFFE_([NP])([NP])_", {"C": "clock", "E": "enable", "D": "data"}),
    (r"\$_DFFE_([NP])([NP])([01])([NP])_", {"C": "clock", "R": ("async", 1), "E": "enable", "D": "data"}),
    (r"\$_DFFSR_([NP])([NP])([NP])_", {"C": "clock", "S": ("async", 1), "R": ("async", 2), "D": "data"}),
    (r"\$_DFFSRE_([NP])([NP])([NP])([NP])_",
     {"C": "clock", "S": ("async", 1), "R": ("async", 2), "E": "enable", "D": "data"}),
    (r"\$_SDFF_([NP])([NP])([01])_", {"C": "clock", "R": "sync", "D": "data"}),
    (r"\$_SDFFE_([NP])([NP])([01])([NP])_", {"C": "clock", "R": "sync", "E": "enable", "D": "data"}),
    (r"\$_SDFFCE_([NP])([NP])([01])([NP])_", {"C": "clock", "R": "sync", "E": "enable", "D": "data"}),
    (r"\$_ALDFF_([NP])([NP])_", {"C": "clock", "L": ("async", 1), "AD": "data", "D": "data"}),
    (r"\$_ALDFFE_([NP])([NP])([NP])_",
     {"C": "clock", "L": ("async", 1), "AD": "data", "E": "enable", "D": "data"}),
    (r"\$_DLATCH_([NP])_", {"E": "clock", "D": "data"}),
    (r"\$_DLATCH_([NP])([NP])([01])_", {"E": "clock", "R": ("async", 1), "D": "data"}),
    (r"\$_DLATCHSR_([NP])([NP])([NP])_", {"E": "clock", "S": ("async", 1), "R": ("async", 2), "D": "data"}),
    (r"\$_SR_([NP])([NP])_", {"S": ("async", 0), "R": ("async", 1)}),
]

# coarse storage cells: per-bit ports follow Q bit for bit, the others are shared by every bit
COARSE_STORAGE = {
    "$ff": {"D": "data"},
    "$dff": {"CLK": "clock", "D": "data"},
    "$dffe": {"CLK": "clock", "EN": "enable", "D": "data"},
    "$adff": {"CLK": "clock", "ARST": ("async", "ARST_POLARITY"), "D": "data"},
    "$adffe": {"CLK": "clock", "ARST": ("async", "ARST_POLARITY"), "EN": "enable", "D": "data"},
    "$aldff": {"CLK": "clock", "ALOAD": ("async", "ALOAD_POLARITY"), "AD": "data", "D": "data"},
    "$aldffe": {"CLK": "clock", "ALOAD": ("async", "ALOAD_POLARITY"), "AD": "data", "EN": "enable",
                "D": "data"},
    "$dffsr": {"CLK": "clock", "SET": ("async", "SET_POLARITY"), "CLR": ("async", "CLR_POLARITY"),
               "D": "data"},
    "$dffsre": {"CLK": "clock", "SET": ("async", "SET_POLARITY"), "CLR": ("async", "CLR_POLARITY"),
                "EN": "enable", "D": "data"},
    "$sdff": {"CLK": "clock", "SRST": "sync", "D": "data"},
    "$sdffe": {"CLK": "clock", "SRST": "sync", "EN": "enable", "D": "data"},
    "$sdffce": {"CLK": "clock", "SRST": "sync", "EN": "enable", "D": "data"},
    "$dlatch": {"EN": "clock", "D": "data"},
    "$adlatch": {"EN": "clock", "ARST": ("async", "ARST_POLARITY"), "D": "data"},
    "$dlatchsr": {"EN": "clock", "SET": ("async", "SET_POLARITY"), "CLR": ("async", "CLR_POLARITY"),
                  "D": "data"},
    "$sr": {"SET": ("async", "SET_POLARITY"), "CLR": ("async", "CLR_POLARITY")},
}
COARSE_PER_BIT = {"D", "AD", "SET", "CLR"}

FINE_LOGIC = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
    "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_MUX4_", "$_MUX8_", "$_MUX16_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_TBUF_",
}
COARSE_LOGIC = {
    "$buf", "$pos", "$neg", "$not", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or", "$shl",
    "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge",
    "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$mux", "$pmux",
    "$bmux", "$demux", "$bwmux", "$bweqx", "$lut", "$sop", "$slice", "$concat", "$alu", "$lcu", "$fa",
    "$macc", "$macc_v2", "$tribuf",
}

# cells with no output that the walk can pass through
INERT = {"$scopeinfo", "$assert", "$assume", "$cover", "$live", "$fair", "$check", "$print"}

CONSTANTS = {"0", "1", "x", "z"}


class Storage:
    def __init__(self, cell, output_bit):
        self.cell = cell
        self.output_bit = output_bit
        self.name = None
        self.controls = []
        self.resets = set()


def parameter_bit(cell, parameter):
    value = cell.get("parameters", {}).get(parameter)
    if value is None:
        raise CheckError(f"cell {cell['_name']} ({cell['type']}) has no parameter {parameter}")
    if isinstance(value, int):
        return value & 1
    return 1 if str(value).strip()[-1:] == "1" else 0


def pin_roles(cell):
    kind = cell["type"]
    for pattern, roles in FINE_STORAGE:
        match = re.fullmatch(pattern, kind)
        if match:
            resolved = {}
            for pin, role in roles.items():
                if isinstance(role, tuple):
                    resolved[pin] = ("async", 1 if match.group(role[1] + 1) == "P" else 0)
                else:
                    resolved[pin] = role
            return resolved
    if kind in COARSE_STORAGE:
        resolved = {}
        for pin, role in COARSE_STORAGE[kind].items():
            if isinstance(role, tuple):
                resolved[pin] = ("async", parameter_bit(cell, role[1]))
            else:
                resolved[pin] = role
        return resolved
    return None


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                document = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        modules = document.get("modules") if isinstance(document, dict) else None
        if not isinstance(modules, dict):
            raise CheckError(f"{path} is not a Yosys JSON netlist (no modules)")
        if top not in modules:
            raise CheckError(f"{path} has no module {top} (modules: {', '.join(sorted(modules)) or 'none'})")
        self.modules = modules
        self.module = modules[top]
        self.top = top

        self.bit_names = {}
        self.read_names()

        self.cells = []
        self.drivers = {}
        self.loads = {}
        self.storage = []
        self.storage_pins = {}
        self.black_boxes = 0
        self.read_cells()
        if not self.storage:
            raise CheckError(f"module {top} contains no flop or latch")

        self.name_storage()

    # net names
    def read_names(self):
        ports = set(self.module.get("ports", {}))
        for name, net in self.module.get("netnames", {}).items():
            bits = net.get("bits", [])
            attributes = net.get("attributes", {})
            hidden = net.get("hide_name", 1 if name.startswith("$") else 0)
            depth = len(attributes.get("hdlname", name).split(" "))
            source_file = attributes.get("src", "").split(":")[0]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if bit in CONSTANTS:
                    continue
                if len(bits) == 1 and offset == 0:
                    bit_name = name
                else:
                    bit_name = f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]"
                self.bit_names.setdefault(bit, []).append((hidden, name in ports, source_file, depth, bit_name))

    # a register is named as declared beside its process, a reset by the block's pin where it has one
    def name_of(self, bit, near_file="", port_first=False):
        if bit in CONSTANTS:
            return f"constant {bit}"
        candidates = self.bit_names.get(bit)
        if not candidates:
            return f"net {bit}"
        best = min(candidates, key=lambda item: (item[0], item[1] != port_first, item[2] != near_file, item[3],
                                                 len(item[4]), item[4]))
        return best[4]

    # cell classes
    def read_cells(self):
        for cell_name, cell in self.module.get("cells", {}).items():
            cell["_name"] = cell_name
            kind = cell.get("type", "")
            connections = cell.get("connections", {})
            directions = cell.get("port_directions", {})
            roles = pin_roles(cell)

            if roles is not None:
                cell["_class"] = "storage"
                self.add_storage(cell, roles)
                outputs = {"Q"}
            elif kind in FINE_LOGIC or kind in COARSE_LOGIC:
                cell["_class"] = "logic"
                outputs = {"Y"} if kind in FINE_LOGIC else {
                    port for port, direction in directions.items() if direction == "output"}
                if not outputs:
                    raise CheckError(f"cell {cell_name} ({kind}) has no output port directions in the netlist")
            elif kind in INERT:
                cell["_class"] = "inert"
                outputs = set()
            elif kind.startswith("$"):
                hint = " (map memories first)" if kind.startswith("$mem") else ""
                raise CheckError(f"cell {cell_name} has type {kind}, which is neither logic nor a flop{hint}")
            else:
                cell["_class"] = "black box"
                definition = self.modules.get(kind)
                if definition is not None and not definition.get("attributes", {}).get("blackbox"):
                    raise CheckError(f"cell {cell_name} instantiates module {kind}, which is not a black box "
                                     "(the netlist must be flattened)")
                if not directions and definition is not None:
                    directions = {port: data.get("direction", "")
                                  for port, data in definition.get("ports", {}).items()}
                    cell["port_directions"] = directions
                missing = [port for port in connections if port not in directions]
                if missing:
                    raise CheckError(f"black box {cell_name} ({kind}) has no direction for port "
                                     f"{', '.join(missing)}")
                self.black_boxes += 1
                outputs = {port for port, direction in directions.items() if direction == "output"}

            cell["_outputs"] = sorted(outputs)
            self.cells.append(cell)
            for port, bits in connections.items():
                for index, bit in enumerate(bits):
                    if bit in CONSTANTS:
                        continue
                    if port in outputs:
                        self.drivers[bit] = (cell, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell, port, index))

    def add_storage(self, cell, roles):
        connections = cell.get("connections", {})
        outputs = connections.get("Q")
        if not outputs:
            raise CheckError(f"flop {cell['_name']} ({cell['type']}) has no Q connection")
        missing = [pin for pin in roles if pin not in connections]
        if missing:
            raise CheckError(f"flop {cell['_name']} ({cell['type']}) has no connection on {', '.join(missing)}")
        coarse = not cell["type"].startswith("$_")
        elements = [Storage(cell, bit) for bit in outputs]
        for pin, role in roles.items():
            for index, bit in enumerate(connections[pin]):
                if coarse and pin in COARSE_PER_BIT:
                    targets = [elements[index]]
                else:
                    targets = elements
                if isinstance(role, tuple):
                    for element in targets:
                        element.controls.append((pin, bit, role[1]))
                self.storage_pins[(id(cell), pin, index)] = (targets, role)
        self.storage.extend(elements)

    def name_storage(self):
        for element in self.storage:
            near_file = element.cell.get("attributes", {}).get("src", "").split(":")[0]
            element.name = self.name_of(element.output_bit, near_file)
            for pin, bit, level in element.controls:
                root = self.reset_root(bit, level)
                if root[0] not in CONSTANTS:
                    element.resets.add(root)

    # an async pin's net traced back through buffers and inverters, so that copies of one reset compare equal
    def reset_root(self, bit, level):
        seen = set()
        while bit not in CONSTANTS and bit not in seen:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver[0]["type"] not in ("$_BUF_", "$_NOT_"):
                break
            cell = driver[0]
            if cell["type"] == "$_NOT_":
                level ^= 1
            bit = cell["connections"]["A"][0]
        return (bit, level)

    def reset_name(self, root):
        bit, level = root
        return self.name_of(bit, port_first=True) + ("" if level == 0 else " (active high)")


def walk(netlist, source):
    start = source.output_bit
    visited = {start}
    queue = deque([start])
    sinks = []
    async_pins = set()
    while queue:
        bit = queue.popleft()
        for cell, port, index in netlist.loads.get(bit, []):
            kind = cell["_class"]
            if kind == "logic":
                for output in cell["_outputs"]:
                    for next_bit in cell["connections"].get(output, []):
                        if next_bit not in CONSTANTS and next_bit not in visited:
                            visited.add(next_bit)
                            queue.append(next_bit)
            elif kind == "storage":
                targets, role = netlist.storage_pins[(id(cell), port, index)]
                if isinstance(role, tuple):
                    async_pins.add((id(cell), port, index))
                    continue
                for target in targets:
                    sinks.append((target, port))
            elif kind == "black box":
                width = len(cell["connections"][port])
                sinks.append((cell, port if width == 1 else f"{port}[{index}]"))
    return sinks, async_pins


class Allowlist:
    def __init__(self, path):
        self.path = path
        self.rows = []
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read allowlist {path}: {error}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            where = f"{path}:{number}"
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise CheckError(f"{where}: expected three tab-separated fields (source regex, sink regex, "
                                 f"reason), found {len(fields)}")
            patterns = []
            for field in fields[:2]:
                try:
                    patterns.append(re.compile(field.strip()))
                except re.error as error:
                    raise CheckError(f"{where}: bad regular expression {field.strip()!r}: {error}")
            reason = fields[2].strip()
            if len(re.findall(r"[A-Za-z]{2,}", reason)) < 3:
                raise CheckError(f"{where}: the reason must be written out in words, found {reason!r}")
            self.rows.append({"line": number, "source": patterns[0], "sink": patterns[1], "reason": reason,
                              "matches": 0})

    def reason_for(self, source, sink):
        reason = None
        for row in self.rows:
            if row["source"].fullmatch(source) and row["sink"].fullmatch(sink):
                row["matches"] += 1
                if reason is None:
                    reason = row["reason"]
        return reason

    def stale(self):
        return [row for row in self.rows if row["matches"] == 0]


def sink_name(sink):
    return sink.name if isinstance(sink, Storage) else sink["_name"]


def run(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    allowlist = Allowlist(arguments.allowlist) if arguments.allowlist else None

    # sources and their loads
    sources = [element for element in netlist.storage if element.resets]
    entries = []
    async_pins = set()
    for source in sorted(sources, key=lambda element: element.name):
        sinks, reached = walk(netlist, source)
        async_pins |= reached
        seen = set()
        for root in sorted(source.resets):
            reset = netlist.reset_name(root)
            for sink, pin in sinks:
                if isinstance(sink, Storage) and root in sink.resets:
                    continue
                name = sink_name(sink)
                key = (root, name, pin)
                if key in seen:
                    continue
                seen.add(key)
                entries.append((source.name, reset, name, pin))

    # listing
    unsafe = 0
    safe = 0
    for source, reset, sink, pin in sorted(entries):
        reason = allowlist.reason_for(source, sink) if allowlist else None
        if reason is None:
            unsafe += 1
            verdict = "not argued safe"
        else:
            safe += 1
            verdict = f"argued safe: {reason}"
        print(f"{source}\t{reset}\t{sink}\t{pin}\t{verdict}")

    stale = allowlist.stale() if allowlist else []
    for row in stale:
        print(f"{allowlist.path}:{row['line']}: allowlist row matches no crossing "
              f"({row['source'].pattern}\t{row['sink'].pattern})", file=sys.stderr)

    # summary
    resets = sorted({netlist.reset_name(root) for source in sources for root in source.resets})
    print(f"netlist: {arguments.netlist} (top {netlist.top}), {len(netlist.cells)} cells, "
          f"{len(netlist.storage)} flop and latch bits, {netlist.black_boxes} black boxes")
    print(f"asynchronously reset or set: {len(sources)} bits, by {len(resets)} nets: {', '.join(resets) or 'none'}")
    print(f"async reset, set and load pins reached from them: {len(async_pins)} (their flops are checked as "
          "sources of their own)")
    print(f"crossings: {len(entries)}, argued safe {safe}, not argued safe {unsafe}, "
          f"stale allowlist rows {len(stale)}")
    passed = unsafe == 0 and not stale
    print("RESET CHECK PASS" if passed else "RESET CHECK FAIL")
    return 0 if passed else FAILED


def main():
    parser = argparse.ArgumentParser(
        description="List every path from an asynchronously reset or set flop, through logic, to a register "
                    "or black-box input that the same reset does not clear asynchronously.")
    parser.add_argument("netlist", help="flattened Yosys JSON netlist (write_json after synth -flatten)")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--allowlist", help="TSV of source regex, sink regex and reason; regexes match whole names")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CheckError as error:
        print(f"reset check: {error}", file=sys.stderr)
        print("RESET CHECK FAIL")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
