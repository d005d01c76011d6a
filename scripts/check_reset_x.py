#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import pathlib
import subprocess
import sys

BENCH = "tests/cases/reset_x_tb.sv"
CLOCK_GATES = "tests/cases/asap7_clock_gates.sv"
CELLS = "build/checks/cells/asap7_cells.v"
BUILD = pathlib.Path(os.environ.get("CHECK_RESULTS", "build/checks")) / "reset_x"
# Final files of each level, the base's unless make names a revision's
FINAL = {"kagu_rxe": os.environ.get("CHECK_TOP_FINAL", "build/kagu_rxe"),
         "rxe_bank": os.environ.get("CHECK_BANK_FINAL", "build/rxe_bank")}
TIME_LIMIT_S = 600


def fail(reason):
    print(f"check_reset_x: FAIL ({reason})", flush=True)
    sys.exit(1)


def final_netlists():
    """The flow's final netlists of the top and of the bank."""
    netlists = [f"{FINAL[level]}/6_final.v" for level in ("kagu_rxe", "rxe_bank")]
    missing = [path for path in netlists if not pathlib.Path(path).exists()]
    if missing:
        fail(f"{' and '.join(missing)} {'is' if len(missing) == 1 else 'are'} missing, so the final netlists cannot be simulated")
    for netlist in netlists:
        database = pathlib.Path(netlist).with_suffix(".odb")
        if not database.exists() or pathlib.Path(netlist).stat().st_mtime < database.stat().st_mtime:
            fail(f"{netlist} is older than {database} or that is missing")
    return netlists


parser = argparse.ArgumentParser()
parser.add_argument("--design", nargs="+", help="files in place of the RTL, such as the netlists of the top and the bank")
parser.add_argument("--final", action="store_true", help="the final netlists of the top and of the bank")
parser.add_argument("--name", default=None, help="name of this run's build folder")
arguments = parser.parse_args()
if arguments.final:
    arguments.design = final_netlists()
    arguments.name = arguments.name or "final"

# Collect the sources
macros = sorted(str(path) for path in pathlib.Path("rtl/macros").glob("*.sv"))
if arguments.design:
    design = list(arguments.design)
    name = arguments.name or "netlist"
    if not pathlib.Path(CELLS).exists():
        fail(f"{CELLS} is missing, build it with make {CELLS}")
    design.append(CELLS)
else:
    design = json.loads(pathlib.Path("design.json").read_text())["files"]
    name = arguments.name or "rtl"
sources = [BENCH] + design + macros + [CLOCK_GATES]
missing = [source for source in sources if not pathlib.Path(source).exists()]
if missing:
    fail(f"missing inputs: {' '.join(missing)}")
print(f"Checking outputs after reset on {' '.join(arguments.design) if arguments.design else 'the RTL'}", flush=True)

# Compile with Icarus
folder = BUILD / name
folder.mkdir(parents=True, exist_ok=True)
image = folder / "reset_x.vvp"
compile_log = folder / "compile.log"
print(f"Compiling with iverilog, log {compile_log}", flush=True)
with open(compile_log, "w") as log:
    result = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image)] + sources,
                            stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    print(compile_log.read_text()[-3000:])
    fail(f"iverilog stopped with exit code {result.returncode}")

# Simulate from the all-X start
run_log = folder / "run.log"
print(f"Simulating, log {run_log}", flush=True)
try:
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
except subprocess.TimeoutExpired:
    fail(f"simulation did not end within {TIME_LIMIT_S} s")
lines = run_log.read_text().splitlines()
for line in lines:
    print(f"  {line}", flush=True)

# Judge by the bench's own verdict
if result.returncode != 0:
    fail(f"vvp stopped with exit code {result.returncode}")
if "RESET_X PASS" in lines:
    print("check_reset_x: PASS", flush=True)
elif "RESET_X FAIL" in lines:
    fail("a control output is unknown after reset and clearing")
else:
    fail("the bench gave no verdict")
