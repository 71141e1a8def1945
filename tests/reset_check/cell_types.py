#!/usr/bin/env python3
import importlib.util
import re
import subprocess
import sys
from pathlib import Path

# the check's cell tables compared with the simulation models of the installed yosys
sys.dont_write_bytecode = True
script = Path(sys.argv[1] if len(sys.argv) > 1 else "flow/reset_crossings.py")
spec = importlib.util.spec_from_file_location("reset_crossings", script)
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)


def yosys_help(commands):
    result = subprocess.run(["yosys", "-Q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL yosys help: {result.stderr.strip()}")
    return result.stdout


listing = yosys_help(["help -cells"])
documented = set(re.findall(r"^\s+(\$\w+)\s", listing, re.M))
fine = sorted(kind for kind in documented if kind.startswith("$_"))
coarse_storage = sorted(check.COARSE_STORAGE)
if len(fine) < 100:
    sys.exit(f"FAIL yosys documents only {len(fine)} fine-grained cell types")

models = {}
text = yosys_help([f"help {kind}+" for kind in fine + coarse_storage])
for name, body in re.findall(r"^module \\(\$\w+) \((.*?)^endmodule", text, re.M | re.S):
    models[name] = body

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# fine-grained cells: async pins are those that both wake the process and are tested in it
for kind in fine:
    body = models.get(kind)
    if body is None:
        fail(f"{kind}: yosys printed no model")
        continue
    inputs = set(re.findall(r"\w+", re.search(r"input ([^;]*);", body).group(1)))
    roles = check.pin_roles({"type": kind, "_name": kind})
    sensitivity = re.search(r"always @\(([^)]*)\)", body)
    if not re.search(r"\balways\b", body):
        if kind not in check.FINE_LOGIC:
            fail(f"{kind}: combinational in yosys, not in the check's logic cells")
        continue
    if roles is None:
        fail(f"{kind}: storage in yosys, unknown to the check")
        continue
    tested = set(re.findall(r"if \(\s*(\w+)", body))
    expected = {}
    if sensitivity:
        for edge, pin in re.findall(r"(posedge|negedge) (\w+)", sensitivity.group(1)):
            if pin in tested:
                expected[pin] = 1 if edge == "posedge" else 0
    else:
        for pin, level in re.findall(r"if \((\w+) == ([01])\)\s*Q <= [01];", body):
            expected[pin] = int(level)
    found = {pin: role[1] for pin, role in roles.items() if isinstance(role, tuple)}
    if found != expected:
        fail(f"{kind}: async pins {found} in the check, {expected} in yosys")
    if set(roles) != inputs:
        fail(f"{kind}: pins {sorted(roles)} in the check, inputs {sorted(inputs)} in yosys")

# coarse storage: ports and polarity parameters
for kind in coarse_storage:
    body = models.get(kind)
    if body is None:
        fail(f"{kind}: yosys printed no model")
        continue
    ports = set(re.findall(r"\w+", body.split(")")[0])) - {"Q"}
    roles = check.COARSE_STORAGE[kind]
    if set(roles) != ports:
        fail(f"{kind}: pins {sorted(roles)} in the check, {sorted(ports)} in yosys")
    for pin, role in roles.items():
        if isinstance(role, tuple) and f"parameter {role[1]}" not in body:
            fail(f"{kind}: no parameter {role[1]} in yosys")

# every name the check knows must be a documented cell
for kind in sorted(check.FINE_LOGIC | check.COARSE_LOGIC | check.INERT | set(check.COARSE_STORAGE)):
    if kind not in documented:
        fail(f"{kind}: not a yosys cell type")
unmatched = [pattern for pattern, _ in check.FINE_STORAGE if not any(re.fullmatch(pattern, kind) for kind in fine)]
for pattern in unmatched:
    fail(f"{pattern}: matches no yosys cell type")

print(f"cell types: {len(fine)} fine-grained and {len(coarse_storage)} coarse storage types compared, "
      f"{len(failures)} failed")
sys.exit(1 if failures else 0)
