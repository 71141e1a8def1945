"""Builds the bench of a design description with Verilator and runs each of its runs."""

import json
import subprocess
import sys
from pathlib import Path

design_file, folder = sys.argv[1], Path(sys.argv[2])
design = json.loads(Path(design_file).read_text())
bench = design["bench"]
folder.mkdir(parents=True, exist_ok=True)

build = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-j", "4", "-DBENCH_PROBES",
         "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
         *(f"-D{name}" for name in design.get("defines", [])),
         *design["files"], *bench["files"]]
done = subprocess.run(build, capture_output=True, text=True)
(folder / "build.log").write_text(done.stdout + done.stderr)
if done.returncode != 0:
    sys.exit(f"bench build failed, see {folder / 'build.log'}")

period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
passed = failed = 0
for entry in bench["plusargs"]:
    name = entry.replace("+", "").replace(" ", ",")
    try:
        run = subprocess.run([str(folder / "obj" / "bench"), *entry.split(), period],
                             capture_output=True, text=True, timeout=bench.get("seconds", 20))
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "timed out"
    (folder / f"{name}.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output:
        passed += 1
        print(f"pass {name}")
    else:
        failed += 1
        print(f"FAIL {name}: {lines[-1] if lines else 'no output'}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
