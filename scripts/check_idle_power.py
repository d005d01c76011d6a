#!/usr/bin/env python3
# Idle power check

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

# Leave no bytecode beside the scripts
sys.dont_write_bytecode = True
import check_annotation

BUILD = pathlib.Path(os.environ.get("CHECK_RESULTS", "build/checks")) / "idle_power"
SESSION = "scripts/check_idle_power.tcl"
RECORDER = "tests/cases/power_tb.sv"
REPLAY = "tests/cases/power_replay_tb.sv"
CLOCK_GATES = "tests/cases/asap7_clock_gates.sv"
FLIP_FLOPS = "tests/cases/asap7_flip_flops.sv"
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
LEVELS = ["kagu_rxe", "rxe_bank"]
# Final files of each level, the base's unless make names a revision's
FINAL = {"kagu_rxe": os.environ.get("CHECK_TOP_FINAL", "build/kagu_rxe"),
         "rxe_bank": os.environ.get("CHECK_BANK_FINAL", "build/rxe_bank")}
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
SCOPE = "power_replay_tb/dut"
TESTS = ["workload", "idle"]
CORNER = "typical (TT)"
RATIO_LIMIT = 15.0
ANNOTATION_LIMIT = 95.0
WINDOW_CYCLES = 3000
WORKLOAD_SETTLE_CYCLES = 1000
RESET_CYCLES = 4 + 128
TIME_LIMIT_S = 3600

# Outputs compared with the RTL, by kind of sample
# scan_out is left out, because the flow stitches the chains after synthesis,
# so in functional mode it shows flip-flops that the RTL does not connect.
OUTPUTS = {
    "c": ["rx_tready", "axi_awaddr", "axi_awlen", "axi_awvalid", "axi_wdata", "axi_wstrb", "axi_wlast",
          "axi_wvalid", "axi_bready", "ack_data", "ack_valid", "scan_out"],
    "r": ["ring_out_valid", "ring_out_data"],
}
IGNORED = {"scan_out"}
CONTROLS = {"rx_tready", "axi_awvalid", "axi_wlast", "axi_wvalid", "axi_bready", "ack_valid", "ring_out_valid"}

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def fail(reason):
    print(f"check_idle_power: FAIL ({reason})", flush=True)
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


def run(command, log, timeout=TIME_LIMIT_S):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def up_to_date(target, stamp, sources):
    """Whether target was built from exactly these sources, and the digest that says so."""
    digest = hashlib.sha256()
    for source in sources:
        digest.update(str(source).encode())
        digest.update(pathlib.Path(source).read_bytes())
    current = target.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest()
    return current, digest.hexdigest()


def rtl_sources(commit):
    """The design's RTL files, from the checkout or as they stood at commit."""
    if commit is None:
        description = json.loads(pathlib.Path("design.json").read_text())
        macros = sorted(str(path) for path in pathlib.Path("rtl/macros").glob("*.sv"))
        return description["files"] + macros
    folder = BUILD / "rtl" / commit
    listing = subprocess.run(["git", "show", f"{commit}:design.json"], capture_output=True, text=True)
    macros = subprocess.run(["git", "ls-tree", "--name-only", f"{commit}", "rtl/macros/"], capture_output=True, text=True)
    if listing.returncode != 0 or macros.returncode != 0:
        fail(f"commit {commit} has no design.json or rtl/macros")
    files = json.loads(listing.stdout)["files"] + sorted(macros.stdout.split())
    copies = []
    for name in files:
        text = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if text.returncode != 0:
            fail(f"commit {commit} has no {name}")
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        if not copy.exists() or copy.read_bytes() != text.stdout:
            copy.write_bytes(text.stdout)
        copies.append(str(copy))
    return copies


def read_response(path):
    samples = {}
    with open(path) as reader:
        for line in reader:
            fields = line.split()
            samples[(int(fields[0]), fields[1])] = fields[2:]
    return samples


def compare(reference, netlist, from_ps, to_ps):
    """Samples of the netlist's outputs that differ from the RTL's in a known bit.

    The RTL runs two-state, so an unknown bit of the netlist is not counted
    as a difference. An unknown control output inside the window is, because
    the replay would then no longer follow the traffic that the RTL saw.
    """
    counts = {"samples": 0, "differ": 0, "unknown": 0, "missing": 0}
    first = None
    start = min(at for at, kind in reference)
    for key, values in netlist.items():
        if key[0] < start:
            continue
        if key not in reference:
            counts["missing"] += 1
            continue
        counts["samples"] += 1
        inside = from_ps <= key[0] <= to_ps
        differs = unknown = False
        for name, expected, actual in zip(OUTPUTS[key[1]], reference[key], values):
            if name in IGNORED:
                continue
            expected = expected.rjust(len(actual), "0")
            wrong = False
            for want, got in zip(expected, actual):
                if got in "xXzZ":
                    unknown = True
                    wrong = wrong or (inside and name in CONTROLS)
                elif want != got:
                    wrong = True
            if wrong and first is None:
                first = f"{name} at {key[0]} ps is {actual} on the netlists and {expected} on the RTL"
            differs = differs or wrong
        counts["differ"] += differs
        counts["unknown"] += unknown
    return counts, first


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                    help="a level's netlist in place of its final 6_final.v")
parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                    help="a level's SPEF in place of its final 6_final.spef, or none for pin loads alone")
parser.add_argument("--rtl-commit", metavar="COMMIT",
                    help="record the stimulus on the RTL of this commit, from which the netlists were synthesized")
parser.add_argument("--cycles", type=int, default=WINDOW_CYCLES, help="clk cycles in each window")
parser.add_argument("--limit", type=float, default=RATIO_LIMIT,
                    help=f"idle ratio limit in percent, at most the specification's {RATIO_LIMIT:g}")
parser.add_argument("--lock", metavar="FILE", help="hold FILE with flock while Verilator builds")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="ideal clocks, for a netlist that has no clock tree yet")
parser.add_argument("--build", default=str(BUILD), help="build folder")
arguments = parser.parse_args()
netlists = dict(item.split("=", 1) for item in arguments.netlist)
spefs = dict(item.split("=", 1) for item in arguments.spef)
BUILD = pathlib.Path(arguments.build)
CORES = sorted(os.sched_getaffinity(0))
if arguments.limit > RATIO_LIMIT:
    fail(f"--limit {arguments.limit:g} is looser than the specification's {RATIO_LIMIT:g}%")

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
estimated = arguments.ideal_clocks or any(spef is None for netlist, spef in inputs.values())
for required in (RECORDER, REPLAY, CLOCK_GATES, FLIP_FLOPS):
    if not pathlib.Path(required).exists():
        fail(f"{required} is missing")
kit_models = [pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell" / name
              for name in KIT_MODELS]
for model in kit_models:
    if not model.exists():
        fail(f"the kit's cell model {model} is missing")

# Copy the netlists for the simulation and the power session
# Cells without pins (fill, taps, decaps) are left out, because they are nine
# in ten instances of a routed bank and carry no activity. The simulation
# copy also names every cell by its RVT flavour, the only one that the kit
# models in Verilog, since the flavours share their logic.
copies = BUILD / "inputs"
copies.mkdir(parents=True, exist_ok=True)
simulated = {}
for level, (netlist, spef) in list(inputs.items()):
    text, dropped = re.subn(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\n", "", pathlib.Path(netlist).read_text(), flags=re.M)
    copy = copies / f"{level}.v"
    copy.write_text(text)
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    simulated[level] = copies / f"{level}.sim.v"
    simulated[level].write_text(text)
    print(f"Copied {netlist} without {dropped} cells that have no pins, {renamed} cells named by RVT for simulation",
          flush=True)
    inputs[level] = (copy, spef)

# Build the bench on the RTL
# The bench needs classes and queues that Icarus does not take, and Verilator
# stops with an internal error (V3Localize) on the netlists, so the bench runs
# on the RTL and records the top's inputs for a replay on the netlists.
BUILD.mkdir(parents=True, exist_ok=True)
description = json.loads(pathlib.Path("design.json").read_text())
bench = description["bench"]
period = description["clocks"][0]["period_ns"]
rtl = rtl_sources(arguments.rtl_commit)
print(f"Recording on the RTL of {'commit ' + arguments.rtl_commit if arguments.rtl_commit else 'the checkout'}", flush=True)
sources = [RECORDER] + bench["files"] + rtl + [CLOCK_GATES]
recorder = BUILD / "obj" / "power_tb"
current, digest = up_to_date(recorder, BUILD / "obj" / "sources.sha256", sources)
if current:
    print(f"Bench on the RTL is up to date in {recorder}", flush=True)
else:
    recorder.unlink(missing_ok=True)
    print(f"Building the bench on the RTL with Verilator, log {BUILD / 'build.log'}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(min(2, len(CORES))),
               "--build-jobs", str(min(2, len(CORES))), "--top-module", "power_tb",
               "-Mdir", str(BUILD / "obj"), "-o", "power_tb"] + sources
    if arguments.lock:
        command = ["flock", arguments.lock] + command
    status = run(command, BUILD / "build.log")
    if status != 0 or not recorder.exists():
        fail(f"Verilator stopped with exit code {status}, see {BUILD / 'build.log'}")
    (BUILD / "obj" / "sources.sha256").write_text(digest)

# Run each test on the RTL and record its inputs and outputs
windows = {}
for name in TESTS:
    log = BUILD / f"{name}.rtl.log"
    print(f"Running +test={name} on the RTL, log {log}", flush=True)
    status = run([str(recorder.resolve()), f"+test={name}", f"+period_ns={period}",
                  f"+stimulus_file={BUILD / (name + '.stimulus')}", f"+response_file={BUILD / (name + '.rtl.response')}"],
                 log)
    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    if status != 0 or "BENCH PASS" not in text:
        fail(f"+test={name} did not pass on the RTL, see {log}")
    if f"{name}_from_ns" not in figures or f"{name}_to_ns" not in figures:
        fail(f"+test={name} printed no FIGURE {name}_from_ns and {name}_to_ns")

    # Find the clock period and the last core reset release in the recording
    edges = []
    release = None
    with open(BUILD / f"{name}.stimulus") as reader:
        for line in reader:
            at, index, value = line.split()
            if index == "0" and value == "1" and len(edges) < 64:
                edges.append(int(at))
            elif index == "2" and value == "1":
                release = int(at)
    if len(edges) < 64 or release is None:
        fail(f"the recording of +test={name} has no clk or no release of rst_n")
    step = (edges[-1] - edges[0]) // (len(edges) - 1)

    # Place the window
    # The workload window starts after the pipeline and the write buffer have
    # filled, and the idle window where the bench's own starts, once the
    # banks have cleared their files.
    from_ps = int(float(figures[f"{name}_from_ns"]) * 1000)
    if name == "workload":
        from_ps += WORKLOAD_SETTLE_CYCLES * step
    to_ps = from_ps + arguments.cycles * step
    bench_to_ps = int(float(figures[f"{name}_to_ns"]) * 1000)
    if to_ps > bench_to_ps:
        fail(f"a window of {arguments.cycles} cycles from {from_ps} ps passes the end of the bench's {name} window "
             f"at {bench_to_ps} ps")
    if from_ps < release + RESET_CYCLES * step:
        fail(f"the {name} window starts at {from_ps} ps, before rst_n rose at {release} ps and the files were cleared")
    windows[name] = (from_ps, to_ps)
    print(f"      {name} window {from_ps} to {to_ps} ps, {arguments.cycles} cycles of {step} ps, "
          f"{(from_ps - release) // step} cycles after rst_n rose", flush=True)

# Compile the replay on the netlists with Icarus
sources = [REPLAY, str(simulated["kagu_rxe"]), str(simulated["rxe_bank"])] \
    + [name for name in rtl if "/macros/" in name] + [CLOCK_GATES, FLIP_FLOPS] + [str(model) for model in kit_models]
image = BUILD / "replay.vvp"
current, digest = up_to_date(image, BUILD / "replay.sha256", sources)
if current:
    print(f"Replay on the netlists is up to date in {image}", flush=True)
else:
    image.unlink(missing_ok=True)
    print(f"Compiling the replay on the netlists with iverilog, log {BUILD / 'replay.compile.log'}", flush=True)
    status = run(["iverilog", "-g2012", "-s", "power_replay_tb", "-o", str(image)] + sources,
                 BUILD / "replay.compile.log")
    if status != 0 or not image.exists():
        fail(f"iverilog stopped with exit code {status}, see {BUILD / 'replay.compile.log'}")
    (BUILD / "replay.sha256").write_text(digest)

# Replay both tests, each on its own core
replays = []
for index, name in enumerate(TESTS):
    from_ps, to_ps = windows[name]
    log = BUILD / f"{name}.replay.log"
    (BUILD / f"{name}.vcd").unlink(missing_ok=True)
    print(f"Replaying +test={name} on the netlists to {to_ps} ps, log {log}", flush=True)
    command = ["taskset", "-c", str(CORES[index % len(CORES)]), "vvp", "-n", str(image),
               f"+stimulus_file={BUILD / (name + '.stimulus')}", f"+response_file={BUILD / (name + '.netlist.response')}",
               f"+activity_file={BUILD / (name + '.vcd')}", f"+window_from_ps={from_ps}", f"+window_to_ps={to_ps}"]
    replays.append((name, log, subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)))
for name, log, process in replays:
    try:
        process.wait(timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"vvp did not end within {TIME_LIMIT_S} s for {name}")
    text = log.read_text()
    if process.returncode != 0 or "REPLAY DONE" not in text or not (BUILD / f"{name}.vcd").exists():
        fail(f"the replay of {name} stopped with exit code {process.returncode}, see {log}")

    beats = re.search(r"^FIGURE window_beats (\d+)", text, re.M)
    if beats is None:
        fail(f"the replay of {name} gave no count of write beats, see {log}")
    windows[name] += (int(beats.group(1)),)

    # Hold the netlists' outputs to the RTL's
    from_ps, to_ps = windows[name][:2]
    counts, first = compare(read_response(BUILD / f"{name}.rtl.response"),
                            read_response(BUILD / f"{name}.netlist.response"), from_ps, to_ps)
    report(f"replay {name}", counts["samples"] > 0 and counts["differ"] == 0 and counts["missing"] == 0,
           f"{counts['differ']} of {counts['samples']} output samples differ from the RTL"
           f"{', first ' + first if first else ''}; {counts['unknown']} hold unknown data bits"
           f"{'; ' + str(counts['missing']) + ' samples at times the RTL has none' if counts['missing'] else ''}")

# Compute power for both windows, each session on its own core
sessions = []
for index, name in enumerate(TESTS):
    log = BUILD / f"{name}.power.log"
    environment = dict(os.environ, CHECK_ACTIVITY=str(BUILD / f"{name}.vcd"), CHECK_SCOPE=SCOPE,
                       CHECK_TOP_NETLIST=str(inputs["kagu_rxe"][0]), CHECK_BANK_NETLIST=str(inputs["rxe_bank"][0]),
                       CHECK_TOP_SPEF=str(inputs["kagu_rxe"][1] or ""), CHECK_BANK_SPEF=str(inputs["rxe_bank"][1] or ""),
                       CHECK_CLOCK_TREE="0" if arguments.ideal_clocks else "1", CHECK_POWER=str(BUILD / f"{name}.power.json"))
    print(f"Starting sta for the {name} power, log {log}", flush=True)
    command = ["taskset", "-c", str(CORES[index % len(CORES)]), "sta", "-no_splash", "-exit", SESSION]
    sessions.append((name, log, subprocess.Popen(command, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT)))
power = {}
for name, log, process in sessions:
    try:
        process.wait(timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"sta did not end within {TIME_LIMIT_S} s for {name}")
    text = log.read_text()
    values = dict(re.findall(r"^RESULT (\w+) (.*)$", text, re.M))
    if process.returncode != 0 or "done" not in values:
        fail(f"sta stopped with exit code {process.returncode} for {name}, see {log}")
    groups = json.loads((BUILD / f"{name}.power.json").read_text())
    total = groups["Total"]["total"]
    cells = total - groups["Macro"]["total"] - groups["Pad"]["total"]
    top = float(values["top_power_w"])
    power[name] = {"flat": cells, "top": top, "banks": cells - top, "macros": groups["Macro"]["total"]}
    annotation = check_annotation.judge(text, {level: inputs[level][0] for level in LEVELS},
                                        values.get("banks", "").split())
    if annotation is None:
        report(f"parasitics {name}", False, f"no complete parasitic annotation report in {log}")
    else:
        for level in LEVELS:
            missing = annotation["missing"][level]
            if inputs[level][1] is None:
                print(f"NOTE  parasitics {level} {name}: no SPEF, {len(missing)} drivers without", flush=True)
                continue
            report(f"parasitics {level} {name}", not missing,
                   f"{len(missing)} connected drivers without parasitics{', such as ' if missing else ''}"
                   f"{' '.join(missing[:4])}")
        if not estimated:
            report(f"parasitics across the boundary {name}", annotation["partial"] == 0,
                   f"{annotation['partial']} drivers partly without parasitics")
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if annotated and unannotated:
        pins = int(annotated.group(1)) + int(unannotated.group(1))
        share = 100.0 * int(annotated.group(1)) / pins
    else:
        pins, share = 0, 0.0
    report(f"activity {name}", share >= ANNOTATION_LIMIT,
           f"{share:.1f}% of {pins} pins have their activity from the simulation (limit {ANNOTATION_LIMIT:g}%)")
    print(f"      {name}: standard cells {1000 * cells:.3f} mW (top's own {1000 * top:.3f} mW in "
          f"{values['top_cells']} cells, banks {1000 * (cells - top):.3f} mW), macros {1000 * groups['Macro']['total']:.3f} mW",
          flush=True)

# State the method
print(f"Method: +test=workload and +test=idle run on the RTL with Verilator, which records every input of kagu_rxe. "
      f"Icarus replays them on the final netlists (the top with its four bank instances), and the outputs are held "
      f"to the RTL's at every falling clock edge. OpenSTA reads each window's VCD with both levels' SPEF at the "
      f"{CORNER} corner, the corner of the sign-off power check, and sums standard-cell power, macros excluded.",
      flush=True)
for name in TESTS:
    from_ps, to_ps, beats = windows[name]
    print(f"Window {name}: {from_ps} to {to_ps} ps ({arguments.cycles} cycles), {beats} AXI write beats, "
          f"{beats * 512 / ((to_ps - from_ps) / 1000):.1f} Gb/s of payload", flush=True)

# Judge the idle ratio of all standard cells, and show each level's part
# The specification's limit holds for the block's standard cells as a whole,
# so the parts of the top and of the banks are figures, not verdicts.
print(f"{'part':10} {'workload mW':>12} {'idle mW':>10} {'ratio':>8}", flush=True)
for part in ("top", "banks", "flat"):
    workload, idle = power["workload"][part], power["idle"][part]
    ratio = 100.0 * idle / workload if workload > 0 else 100.0
    print(f"{part:10} {1000 * workload:>12.3f} {1000 * idle:>10.3f} {ratio:>7.1f}%", flush=True)
workload, idle = power["workload"]["flat"], power["idle"]["flat"]
ratio = 100.0 * idle / workload if workload > 0 else 100.0
report("idle ratio", workload > 0 and ratio <= arguments.limit,
       f"all standard cells: idle {1000 * idle:.3f} mW over workload {1000 * workload:.3f} mW is {ratio:.1f}% "
       f"(limit {arguments.limit:g}%)")

failed = results.count(False)
print(f"check_idle_power: {len(results) - failed} passed, {failed} failed", flush=True)
if estimated:
    print("NOTE  the inputs lack a clock tree or parasitics, so the figures are estimates and the check cannot pass",
          flush=True)
passed = not failed and not estimated
print(f"check_idle_power: {'PASS' if passed else 'FAIL'}", flush=True)
sys.exit(0 if passed else 1)
