#!/usr/bin/env python3
# Flat timing and skew across the hierarchy

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

# Leave no bytecode beside the scripts
sys.dont_write_bytecode = True
import check_annotation

BUILD = pathlib.Path(os.environ.get("CHECK_RESULTS", "build/checks")) / "hierarchy_timing"
SESSION = "scripts/check_hierarchy_timing.tcl"
LEVELS = ["kagu_rxe", "rxe_bank"]
# Final files of each level, the base's unless make names a revision's
FINAL = {"kagu_rxe": os.environ.get("CHECK_TOP_FINAL", "build/kagu_rxe"),
         "rxe_bank": os.environ.get("CHECK_BANK_FINAL", "build/rxe_bank")}
CORNERS = ["ss", "ff"]
MODES = ["func", "shift"]
SKEW_LIMIT_PS = 100.0
TIME_LIMIT_S = 3600

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def fail(reason):
    print(f"check_hierarchy_timing: FAIL ({reason})", flush=True)
    sys.exit(1)


def final_inputs(level):
    """A level's final netlist and SPEF, unless given, each no older than the database."""
    database = pathlib.Path(f"{FINAL[level]}/6_final.odb")
    netlist = pathlib.Path(netlists.get(level, f"{FINAL[level]}/6_final.v"))
    spef = spefs.get(level, f"{FINAL[level]}/6_final.spef")
    spef = None if spef == "none" else pathlib.Path(spef)
    problems = [f"{path} is missing" for path in (netlist, spef) if path is not None and not path.exists()]
    for path, option in ((netlist, netlists), (spef, spefs)):
        if path is None or level in option or not path.exists():
            continue
        if not database.exists():
            problems.append(f"{database} is missing")
        elif path.stat().st_mtime < database.stat().st_mtime:
            problems.append(f"{path} is older than {database}")
    return netlist, spef, sorted(set(problems))


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                    help="a level's netlist in place of its final 6_final.v")
parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                    help="a level's SPEF in place of its final 6_final.spef, or none for ideal wires")
parser.add_argument("--corner", action="append", choices=CORNERS, help="time only this corner")
parser.add_argument("--mode", action="append", choices=MODES, help="time only this mode")
parser.add_argument("--build", default=str(BUILD), help="build folder")
arguments = parser.parse_args()
netlists = dict(item.split("=", 1) for item in arguments.netlist)
spefs = dict(item.split("=", 1) for item in arguments.spef)
corners = arguments.corner or CORNERS
modes = arguments.mode or MODES
BUILD = pathlib.Path(arguments.build)

# Find each level's inputs
inputs = {}
for level in LEVELS:
    netlist, spef, problems = final_inputs(level)
    if problems:
        report(f"{level} inputs", False, ", ".join(problems))
        continue
    print(f"{level}: {netlist} with {spef or 'no parasitics'}", flush=True)
    inputs[level] = (netlist, spef)
if len(inputs) < len(LEVELS):
    fail("inputs missing")
estimated = any(spef is None for netlist, spef in inputs.values())

# Run one session for each corner and mode, one on each core this process may use
cores = sorted(os.sched_getaffinity(0))
queue = [(corner, mode) for corner in corners for mode in modes]
print(f"Timing {len(queue)} sessions on cores {','.join(map(str, cores))}", flush=True)
BUILD.mkdir(parents=True, exist_ok=True)
running = {}
finished = []
while queue or running:
    free = [core for core in cores if core not in running]
    while queue and free:
        corner, mode = queue.pop(0)
        core = free.pop(0)
        log = BUILD / f"{mode}_{corner}.log"
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_BUILD=str(BUILD),
                           CHECK_TOP_NETLIST=str(inputs["kagu_rxe"][0]), CHECK_BANK_NETLIST=str(inputs["rxe_bank"][0]),
                           CHECK_TOP_SPEF=str(inputs["kagu_rxe"][1] or ""),
                           CHECK_BANK_SPEF=str(inputs["rxe_bank"][1] or ""))
        print(f"Starting sta for {mode} at {corner} on core {core}, log {log}", flush=True)
        process = subprocess.Popen(["taskset", "-c", str(core), "sta", "-no_splash", "-exit", SESSION],
                                   env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT)
        running[core] = (corner, mode, log, process, time.monotonic())
    time.sleep(5)
    for core, (corner, mode, log, process, start) in list(running.items()):
        if process.poll() is None and time.monotonic() - start < TIME_LIMIT_S:
            continue
        if process.poll() is None:
            process.kill()
            process.wait()
            report(f"{mode} {corner}", False, f"sta did not end within {TIME_LIMIT_S} s, see {log}")
        else:
            print(f"Finished {mode} at {corner} in {time.monotonic() - start:.0f} s", flush=True)
            finished.append((corner, mode, log, process.returncode))
        del running[core]

# Collect the figures
figures = {}
for corner, mode, log, status in finished:
    text = log.read_text()
    values = dict(re.findall(r"^RESULT (\w+) (\S+)", text, re.M))
    if status != 0 or "done" not in values:
        report(f"{mode} {corner}", False, f"sta stopped with exit code {status}, see {log}")
        continue
    banks = re.search(r"^Linked \d+ instances, banks (.*)$", text, re.M)
    annotation = check_annotation.judge(text, {level: inputs[level][0] for level in LEVELS},
                                        banks.group(1).split() if banks else [])
    if annotation is None:
        report(f"parasitics {mode} {corner}", False, f"no complete parasitic annotation report in {log}")
    else:
        print(f"      {mode} {corner}: {annotation['dangling']} outputs that drive no net left out of the annotation",
              flush=True)
        for level in LEVELS:
            missing = annotation["missing"][level]
            if inputs[level][1] is None:
                print(f"NOTE  parasitics {level} {mode} {corner}: no SPEF, {len(missing)} drivers without", flush=True)
                continue
            report(f"parasitics {level} {mode} {corner}", not missing,
                   f"{len(missing)} connected drivers without parasitics{', such as ' if missing else ''}"
                   f"{' '.join(missing[:4])}")
        if not estimated:
            report(f"parasitics across the boundary {mode} {corner}", annotation["partial"] == 0,
                   f"{annotation['partial']} drivers partly without parasitics")
    figures[(corner, mode)] = values

# Judge slack by mode and corner
print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)", flush=True)
for (corner, mode), values in figures.items():
    print(f"{mode:6} {corner:6} {values['setup_wns_ps']:>10} {values['setup_tns_ps']:>12} "
          f"{values['hold_wns_ps']:>10} {values['hold_tns_ps']:>12}", flush=True)
for (corner, mode), values in figures.items():
    for check in ("setup", "hold"):
        wns = float(values[f"{check}_wns_ps"])
        report(f"{check} {mode} {corner}", wns >= 0,
               f"WNS {wns:.1f} ps, TNS {float(values[f'{check}_tns_ps']):.1f} ps")

# Judge the spread of clock arrivals
for (corner, mode), values in figures.items():
    clocks = [key[len("skew_"):-len("_ps")] for key in values if key.startswith("skew_")]
    if not clocks:
        report(f"skew {mode} {corner}", False, "no clock arrivals reported")
    for clock in clocks:
        value, unreached = values[f"skew_{clock}_ps"], int(values.get(f"unreached_{clock}", "0"))
        detail = (f"{value} ps over {values.get('flops_' + clock)} flops, {unreached} flops unreached "
                  f"(limit {SKEW_LIMIT_PS:g} ps)")
        if value == "none":
            report(f"skew {clock} {mode} {corner}", False, "no flops found on this clock")
        else:
            report(f"skew {clock} {mode} {corner}", float(value) <= SKEW_LIMIT_PS and unreached == 0, detail)

failed = results.count(False)
print(f"check_hierarchy_timing: {len(results) - failed} passed, {failed} failed", flush=True)
if estimated:
    print("NOTE  a level was timed without parasitics, so the figures are estimates and the check cannot pass", flush=True)
if set(corners) != set(CORNERS) or set(modes) != set(MODES):
    print(f"NOTE  only {', '.join(modes)} at {', '.join(corners)} was timed, so the check cannot pass", flush=True)
passed = not failed and len(figures) == len(CORNERS) * len(MODES) and not estimated
print(f"check_hierarchy_timing: {'PASS' if passed else 'FAIL'}", flush=True)
sys.exit(0 if passed else 1)
