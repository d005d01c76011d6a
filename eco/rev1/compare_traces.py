#!/usr/bin/env python3
# NACK distance revision trace comparison

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RUN_LIMIT_S = 300

NACK_DISTANCE = 0x28
RING_OPS = (0x04, 0x05, 0x06)

# Output fields of trace_tb.sv, most significant first
FIELDS = [("rx_tready", 1), ("axi_awaddr", 64), ("axi_awlen", 8), ("axi_awvalid", 1), ("axi_wdata", 512),
          ("axi_wstrb", 64), ("axi_wlast", 1), ("axi_wvalid", 1), ("axi_bready", 1), ("ack_data", 256),
          ("ack_valid", 1), ("ring_out_valid", 1), ("ring_out_data", 64), ("scan_out", 9)]


def fail(text):
    print(f"compare_traces: FAIL: {text}", flush=True)
    sys.exit(1)


def run(command, log, cwd=None, limit=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


# Build the testbench of one tree with the trace wrapper on top
def build(tree, jobs):
    description = json.loads((tree / "design.json").read_text())
    sources = sorted(str(path) for path in (tree / "rtl/macros").glob("*.sv"))
    sources += [str(tree / name) for name in description["files"]]
    sources += [str(tree / "tests/cases/asap7_clock_gates.sv")]
    sources += [str(tree / name) for name in description["bench"]["files"]]
    sources += [str(HERE / "trace_tb.sv")]
    objects = tree / "obj_trace"
    print(f"Building {tree.name} with Verilator, log {tree}/build.log", flush=True)
    # Take the machine's Verilator lock, where it names one, because a build of the top is large
    lock = ["flock", os.environ["VERILATOR_LOCK"]] if os.environ.get("VERILATOR_LOCK") else []
    status = run(lock + ["verilator", "--binary", "--timing", "--timescale",
                  description["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "-j", str(jobs), "--build-jobs", str(jobs), "--top-module", "rxe_trace_tb",
                  "-Mdir", str(objects), "-o", "bench"] + sources, tree / "build.log")
    if status != 0:
        fail(f"Verilator stopped with exit code {status} on {tree.name}, see {tree}/build.log")
    return objects / "bench"


# Copy the base cases, without the accesses to the register that the revision gives a value
# The base reads NACK_DISTANCE as zero and the revision as N, so those frames must differ. Completion
# indices name command lines and are moved down by the commands removed before them.
def base_cases(source, target):
    target.mkdir(parents=True)
    for path in sorted(source.glob("*.hex")):
        if path.name.endswith(".cpl.hex"):
            continue
        lines = path.read_text().splitlines()
        kept, removed, index = [], [], 0
        for line in lines:
            if line.startswith("//"):
                kept.append(line)
                continue
            word = int(line, 16)
            if word >> 248 in RING_OPS and word & 0xFFFF == NACK_DISTANCE:
                removed.append(index)
            else:
                kept.append(line)
            index += 1
        (target / path.name).write_text("\n".join(kept) + "\n")
        completions = source / path.name.replace(".hex", ".cpl.hex")
        moved = []
        for line in completions.read_text().splitlines():
            if line.startswith("//"):
                moved.append(line)
                continue
            index = int(line[:8], 16)
            moved.append("%08x%s" % (index - sum(1 for position in removed if position < index), line[8:]))
        (target / completions.name).write_text("\n".join(moved) + "\n")
        if removed:
            print(f"  {path.name}: {len(removed)} accesses to NACK_DISTANCE left out, at commands {removed}", flush=True)


def first_difference(left, right):
    with open(left) as one, open(right) as other:
        for number, (line_one, line_two) in enumerate(zip(one, other), 1):
            if line_one != line_two:
                break
        else:
            return "one trace ends early"
    time_one, value_one = line_one.split()
    time_two, value_two = line_two.split()
    if time_one != time_two:
        return f"line {number}: a change at {time_one} ps in the base and at {time_two} ps in the revision"
    changed = int(value_one, 16) ^ int(value_two, 16)
    names, shift = [], sum(width for _, width in FIELDS)
    for name, width in FIELDS:
        shift -= width
        if (changed >> shift) & ((1 << width) - 1):
            names.append(name)
    return f"line {number}, at {time_one} ps: {', '.join(names)} differ"


def main():
    parser = argparse.ArgumentParser(description="Compare every output in every cycle of the base testbench runs "
                                                 "on the base RTL and on the revision's RTL at N = 1")
    parser.add_argument("--work", default=str(ROOT / "build/rev1-traces"))
    parser.add_argument("--fault", help="patch applied on top of the revision, which the comparison must catch")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    # Trees of the base and of the revision
    work = pathlib.Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    base = work / "base"
    base.mkdir(parents=True)
    for item in ("rtl", "tb", "tests", "design.json"):
        if (ROOT / item).is_dir():
            shutil.copytree(ROOT / item, base / item)
        else:
            shutil.copy2(ROOT / item, base / item)
    revision = work / "rev1"
    command = [str(HERE / "apply.sh"), str(revision)]
    if arguments.fault:
        command.append(str(pathlib.Path(arguments.fault).resolve()))
    if run(command, work / "apply.log") != 0:
        fail(f"apply.sh failed, see {work}/apply.log")
    print(f"Trees in {work}: base, and rev1{' with ' + arguments.fault if arguments.fault else ''}", flush=True)

    binaries = {"base": build(base, arguments.jobs), "rev1": build(revision, arguments.jobs)}

    # Base cases, run from their own folder
    print("Writing the base cases", flush=True)
    cases = work / "cases"
    base_cases(base / "tests/cases", cases / "tests/cases")

    description = json.loads((base / "design.json").read_text())
    period = description["clocks"][0]["period_ns"]
    problems = []
    for plusargs in description["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        traces = {}
        verdicts = {}
        processes = {}
        for tree, binary in binaries.items():
            traces[tree] = work / f"{tree}.{name}.trace"
            log = open(work / f"{tree}.{name}.log", "w")
            processes[tree] = (subprocess.Popen([str(binary)] + plusargs.split() + [f"+period_ns={period}",
                                                f"+trace={traces[tree]}"], cwd=cases, stdout=log,
                                               stderr=subprocess.STDOUT), log)
        for tree, (process, log) in processes.items():
            try:
                process.wait(timeout=RUN_LIMIT_S)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
            log.close()
            lines = (work / f"{tree}.{name}.log").read_text().splitlines()
            verdicts[tree] = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        if not all(path.exists() and path.stat().st_size > 0 for path in traces.values()):
            verdict = "no trace"
        elif traces["base"].read_bytes() == traces["rev1"].read_bytes():
            verdict = "identical"
        else:
            verdict = "DIFFERENT, " + first_difference(traces["base"], traces["rev1"])
        changes = sum(1 for _ in open(traces["base"])) if traces["base"].exists() else 0
        print(f"  {plusargs:24s} base {'pass' if verdicts['base'] else 'FAIL'}, rev1 "
              f"{'pass' if verdicts['rev1'] else 'FAIL'}, {changes} trace lines, {verdict}", flush=True)
        if verdict != "identical" or not all(verdicts.values()):
            problems.append(plusargs)

    if problems:
        fail(f"{len(problems)} of {len(description['bench']['plusargs'])} runs differ or fail: {', '.join(problems)}")
    print(f"compare_traces: PASS, {len(description['bench']['plusargs'])} runs identical in every output", flush=True)


if __name__ == "__main__":
    main()
