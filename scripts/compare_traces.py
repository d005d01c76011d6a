#!/usr/bin/env python3
# Output trace comparison

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "tests/cases/trace_tb.sv"
TREE_ITEMS = ["rtl", "tb", "tests", "design.json"]
RUN_LIMIT_S = 600

# Output fields of the trace wrapper, most significant first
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


def build(tree, jobs, wrapper=WRAPPER):
    """Build the testbench of one tree with the trace wrapper on top."""
    description = json.loads((tree / "design.json").read_text())
    sources = sorted(str(path) for path in (tree / "rtl/macros").glob("*.sv"))
    sources += [str(tree / name) for name in description["files"]]
    sources += [str(tree / "tests/cases/asap7_clock_gates.sv")]
    sources += [str(tree / name) for name in description["bench"]["files"]]
    sources += [str(wrapper)]
    objects = tree / "obj_trace"
    print(f"Building {tree.name} with Verilator, log {tree}/build.log", flush=True)
    # Take the machine's Verilator lock, where it names one, because a build of the top is large
    lock = ["flock", os.environ["VERILATOR_LOCK"]] if os.environ.get("VERILATOR_LOCK") else []
    status = run(lock + ["verilator", "--binary", "--timing", "--timescale",
                  description["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "-j", str(jobs), "--build-jobs", str(jobs), "--top-module", "rxe_trace_tb",
                  "-Mdir", str(objects), "-o", "bench"] + sources, tree / "build.log")
    if status != 0 or not (objects / "bench").exists():
        fail(f"Verilator stopped with exit code {status} on {tree.name}, see {tree}/build.log")
    return objects / "bench"


def fields_of(value):
    """Output values of one trace line by name."""
    number, shift, found = int(value, 16), sum(width for _, width in FIELDS), {}
    for name, width in FIELDS:
        shift -= width
        found[name] = (number >> shift) & ((1 << width) - 1)
    return found


def first_difference(left, right, names):
    with open(left) as one, open(right) as other:
        for number, (line_one, line_two) in enumerate(zip(one, other), 1):
            if line_one != line_two:
                break
        else:
            return "one trace ends early"
    time_one, value_one = line_one.split()
    time_two, value_two = line_two.split()
    if time_one != time_two:
        return f"line {number}: a change at {time_one} ps in {names[0]} and at {time_two} ps in {names[1]}"
    fields_one, fields_two = fields_of(value_one), fields_of(value_two)
    fields = [name for name, _ in FIELDS if fields_one[name] != fields_two[name]]
    return f"line {number}, at {time_one} ps: {', '.join(fields)} differ"


# Data outputs of each port, which the AXI and ack handshakes leave free while
# the port's valid output is low
IDLE_DATA = {"axi_awvalid": ("axi_awaddr", "axi_awlen"), "axi_wvalid": ("axi_wdata", "axi_wstrb", "axi_wlast"),
             "ack_valid": ("ack_data",)}


def timeline(path):
    """Times and values of a trace; a line is written whenever an output changes."""
    entries = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            parts = line.split()
            if len(parts) != 2 or not parts[0].isdigit():
                fail(f"{path}: line {number} is not a time and a value: {line.strip()}")
            entries.append((int(parts[0]), parts[1]))
    return entries


def masked_difference(left, right, idle_data=True, start_ps=0):
    """The first time from start_ps on at which the traces differ, or None; with
    idle_data, a port's data while that port's valid is low in both traces is
    left out. Returns also the number of times at which they differ only in
    such data."""
    one, other = timeline(left), timeline(right)
    times = sorted({time for time, _ in one} | {time for time, _ in other})
    index_one = index_two = 0
    value_one = value_two = None
    idle_only = 0
    for time in times:
        while index_one < len(one) and one[index_one][0] <= time:
            value_one = one[index_one][1]
            index_one += 1
        while index_two < len(other) and other[index_two][0] <= time:
            value_two = other[index_two][1]
            index_two += 1
        if value_one == value_two or time < start_ps:
            continue
        if value_one is None or value_two is None:
            return f"at {time} ps only one trace has begun", idle_only
        fields_one, fields_two = fields_of(value_one), fields_of(value_two)
        free = set()
        for valid, data in IDLE_DATA.items():
            if idle_data and fields_one[valid] == 0 and fields_two[valid] == 0:
                free.update(data)
        differ = [name for name, _ in FIELDS if fields_one[name] != fields_two[name] and name not in free]
        if differ:
            return f"at {time} ps: {', '.join(differ)} differ", idle_only
        idle_only += 1
    return None, idle_only


def edges_of(log):
    """Clock edges that the wrapper sampled, from its closing line."""
    found = re.findall(r"^trace: (\d+) clk and (\d+) ring_clk edges sampled$", log.read_text(), flags=re.M)
    return tuple(int(number) for number in found[-1]) if found else None


def compare(binaries, folders, runs, period, work, limit=RUN_LIMIT_S, idle_data=False, start_ps=0):
    """Run every bench run on each binary side by side and compare the traces.
    The first binary is the reference. With idle_data, a port's data outputs
    may differ while its valid output is low in both traces, and outputs
    before start_ps are not compared. Returns the failed runs and the clock
    edges compared."""
    names = list(binaries)
    problems = []
    core_edges = ring_edges = 0
    for plusargs in runs:
        label = plusargs.replace("+", "").replace(" ", ",")
        traces, logs, verdicts, processes = {}, {}, {}, {}
        for name, binary in binaries.items():
            traces[name] = work / f"{name}.{label}.trace"
            logs[name] = work / f"{name}.{label}.log"
            traces[name].unlink(missing_ok=True)
            output = open(logs[name], "w")
            processes[name] = (subprocess.Popen([str(binary)] + plusargs.split() + [f"+period_ns={period}",
                                                f"+trace={traces[name]}"], cwd=folders[name], stdout=output,
                                               stderr=subprocess.STDOUT), output)
        for name, (process, output) in processes.items():
            try:
                process.wait(timeout=limit)
                timed_out = False
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                timed_out = True
            output.close()
            lines = logs[name].read_text().splitlines()
            if timed_out:
                verdicts[name] = f"TIMED OUT after {limit} s"
            elif "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines):
                verdicts[name] = "pass"
            else:
                verdicts[name] = "FAIL"
        edges = {name: edges_of(logs[name]) for name in names}
        if not all(traces[name].exists() and traces[name].stat().st_size > 0 for name in names):
            verdict = "no trace"
        elif None in edges.values():
            verdict = "no edge count in a log"
        else:
            same = traces[names[0]].read_bytes() == traces[names[1]].read_bytes()
            masked = not same and (idle_data or start_ps)
            difference, idle_only = (masked_difference(traces[names[0]], traces[names[1]], idle_data, start_ps)
                                     if masked else (None, 0))
            if not same and not masked:
                verdict = "DIFFERENT, " + first_difference(traces[names[0]], traces[names[1]], names)
            elif difference:
                verdict = "DIFFERENT, " + difference
            elif edges[names[0]] != edges[names[1]]:
                verdict = f"DIFFERENT, runs end after {edges[names[0]][0]} and {edges[names[1]][0]} clk edges"
            elif masked:
                verdict = (f"identical from {start_ps} ps" if start_ps else "identical") + \
                    (f" but for idle data at {idle_only} times" if idle_data else "")
            else:
                verdict = "identical"
        reference = edges[names[0]] or (0, 0)
        changes = sum(1 for _ in open(traces[names[0]])) if traces[names[0]].exists() else 0
        states = ", ".join(f"{name} {verdicts[name]}" for name in names)
        print(f"  {plusargs:24s} {states}, {reference[0]} clk and {reference[1]} ring_clk edges, "
              f"{changes} trace lines, {verdict}", flush=True)
        if verdict.startswith("identical") and all(state == "pass" for state in verdicts.values()):
            core_edges += reference[0]
            ring_edges += reference[1]
        else:
            problems.append(plusargs)
    return problems, core_edges, ring_edges


def export(commit, target):
    """Write the base commit's sources into a folder."""
    target.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit] + TREE_ITEMS, capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(target)], input=archive.stdout, check=True)


def main():
    parser = argparse.ArgumentParser(description="Compare every output in every cycle of every bench run "
                                                 "between a base commit and the working tree")
    parser.add_argument("--base", default="3c43e5f", help="commit of the reference sources")
    parser.add_argument("--work", default=str(ROOT / "build/traces"))
    parser.add_argument("--fault", help="patch applied to the copy of the working tree")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=int, default=RUN_LIMIT_S, help="seconds allowed for one run")
    parser.add_argument("--idle-data", action="store_true",
                        help="let a port's data outputs differ while its valid output is low in both traces")
    parser.add_argument("--start-ps", type=int, default=0,
                        help="compare the outputs from this time on, such as after a random start state's first reset")
    arguments = parser.parse_args()

    # Trees of the base commit and of the working tree
    work = pathlib.Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    base = work / "base"
    export(arguments.base, base)
    tree = work / "tree"
    tree.mkdir()
    for item in TREE_ITEMS:
        if (ROOT / item).is_dir():
            shutil.copytree(ROOT / item, tree / item)
        else:
            shutil.copy2(ROOT / item, tree / item)
    if arguments.fault:
        fault = pathlib.Path(arguments.fault).resolve()
        if run(["patch", "-d", str(tree), "-p1", "--batch", "--forward", "-i", str(fault)], work / "fault.log") != 0:
            fail(f"{arguments.fault} does not apply, see {work}/fault.log")
    print(f"Trees in {work}: base at {arguments.base}, and tree from the working tree"
          f"{' with ' + arguments.fault if arguments.fault else ''}", flush=True)

    # Both trees must name the same runs
    description = json.loads((tree / "design.json").read_text())
    runs = description["bench"]["plusargs"]
    if json.loads((base / "design.json").read_text())["bench"]["plusargs"] != runs:
        fail(f"the bench runs in design.json differ between {arguments.base} and the working tree")

    binaries = {"base": build(base, arguments.jobs), "tree": build(tree, arguments.jobs)}
    period = description["clocks"][0]["period_ns"]
    problems, core_edges, ring_edges = compare(binaries, {"base": base, "tree": tree}, runs, period, work,
                                               arguments.limit, arguments.idle_data, arguments.start_ps)
    if problems:
        fail(f"{len(problems)} of {len(runs)} runs differ or fail: {', '.join(problems)}")
    outputs = "every output but a port's data while its valid is low" if arguments.idle_data else "every output"
    if arguments.start_ps:
        outputs += f" from {arguments.start_ps} ps"
    print(f"compare_traces: PASS, {len(runs)} runs identical in {outputs} over {core_edges} clk and "
          f"{ring_edges} ring_clk edges", flush=True)


if __name__ == "__main__":
    main()
