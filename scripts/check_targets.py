# Target check

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

from openroad import Design, Tech

UTILIZATION_TARGET = 46.0
UTILIZATION_WINDOW = 0.5
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT = 35.0
LATENCIES = {"latency_cycles": ("header to AW", 11),
             "drop_decision_cycles": ("header to a duplicate's discard decision in its bank", 11)}
REACK = "drop_latency_cycles"
BANK = "rxe_bank"
TOP_FLOORPLAN = pathlib.Path("doc/floorplan_top.rst")
BENCH_BUILD = pathlib.Path(os.environ.get("CHECK_RESULTS", "build/checks")) / "targets" / "bench"
# Final database of each level, the base's unless make names a revision's
FINAL = {"kagu_rxe": os.environ.get("CHECK_TOP_FINAL", "build/kagu_rxe"),
         BANK: os.environ.get("CHECK_BANK_FINAL", "build/rxe_bank")}
BENCH_TIME_LIMIT_S = 600

# The bench that sign-off runs may not reach inside its design, so the discard decision is counted by a wrapper
# around it that probes each bank.
PROBE_TOP = "kagu_rxe_probe_tb"
PROBE_FILES = ["tb/rxe_tb_drop_probe.sv", "tb/kagu_rxe_probe_tb.sv"]

results = []
designs = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def final_database(level):
    path = pathlib.Path(given.get(level, f"{FINAL[level]}/6_final.odb"))
    return path, path.stem


def load(path):
    # Keep the design alive, since the block belongs to it
    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    designs.append((tech, design))
    return design.getBlock()


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def is_filler(master):
    """Fill and decap cells, which the utilization and the cell counts leave out."""
    return master.getType() == "CORE_SPACER"


def logic_cell(master):
    return not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def slvt_share(block):
    """SLVT cells over logic cells."""
    names = [inst.getMaster().getName() for inst in block.getInsts() if logic_cell(inst.getMaster())]
    slvt = sum(name.endswith("_SL") for name in names)
    return slvt, len(names)


def row_area_outside(block, outlines):
    """Area of the rows, less any part that lies over one of the outlines."""
    total = 0.0
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        length = box[2] - box[0]
        for outline in outlines:
            if outline[1] < box[3] and box[1] < outline[3]:
                length -= max(0.0, min(box[2], outline[2]) - max(box[0], outline[0]))
        total += max(0.0, length) * (box[3] - box[1])
    return total


parser = argparse.ArgumentParser()
parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH", help="a level's database in place of the newest")
arguments = parser.parse_args()
given = dict(item.split("=", 1) for item in arguments.database)

# Bank outline
database, stage = final_database(BANK)
bank_block = None
if not database.exists():
    report("bank database", False, f"{database} is missing")
else:
    print(f"Checking {database}{'' if stage == '6_final' else ' (not final)'}", flush=True)
    bank_block = load(database)
    core = box_um(bank_block, bank_block.getCoreArea())
    die = box_um(bank_block, bank_block.getDieArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    insts = list(bank_block.getInsts())
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts if not is_filler(inst.getMaster()))
    utilization = 100.0 * used / bank_block.getDbUnitsPerMicron() ** 2 / core_area
    report("bank utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_WINDOW,
           f"{utilization:.2f}% of {core_area:.0f} um2 at {stage} (cells, taps and macros, no fill or decap;"
           f" target {UTILIZATION_TARGET:g}% within {UTILIZATION_WINDOW:g} points)")
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    report("bank aspect", abs(aspect / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE,
           f"{width:.3f} x {height:.3f} um, height over width {aspect:.3f} (target {ASPECT_TARGET:g} within {100 * ASPECT_TOLERANCE:g}%)")

# Top channels
# The top floorplan notes give the channel as the gap between neighbouring
# banks, in the row named Channel of their outline table.
database, stage = final_database("kagu_rxe")
top_block = None
if not database.exists():
    report("top channels", False, f"{database} is missing")
else:
    print(f"Checking {database}{'' if stage == '6_final' else ' (not final)'}", flush=True)
    top_block = load(database)
    documented = None
    if TOP_FLOORPLAN.exists():
        row = re.search(r"^\s*\* - Channel\n\s*- .*?\n\s*- ([\d.]+)\s*$", TOP_FLOORPLAN.read_text(), re.M)
        if row is None:
            report("top channels", False, f"{TOP_FLOORPLAN} has no Channel row in its outline table")
        else:
            documented = float(row.group(1))
            print(f"      {TOP_FLOORPLAN} gives channels of {documented:g} um between neighbouring banks", flush=True)
    banks = sorted((inst for inst in top_block.getInsts() if inst.getMaster().getName() == BANK),
                   key=lambda inst: inst.getBBox().xMin())
    channels = []
    for west, east in zip(banks, banks[1:]):
        west_box, east_box = box_um(top_block, west.getBBox()), box_um(top_block, east.getBBox())
        if west_box[1] < east_box[3] and east_box[1] < west_box[3]:
            channels.append((east_box[0] - west_box[2], west.getName(), east.getName()))
    for gap, west, east in channels:
        print(f"      channel {west} to {east}: {gap:.3f} um", flush=True)
    widest = max(channels, default=None)
    matching = documented is None or all(abs(gap - documented) < 0.01 for gap, west, east in channels)
    report("top channels", len(banks) == 4 and len(channels) == 3 and widest[0] <= CHANNEL_LIMIT_UM and matching,
           f"{len(channels)} channels between {len(banks)} banks at {stage}, widest "
           f"{f'{widest[0]:.3f} um ({widest[1]} to {widest[2]})' if widest else 'none'} (limit {CHANNEL_LIMIT_UM:g} um"
           f"{f', documented {documented:g} um' if documented is not None else ''})")

# Top's own cells over the strips' rows
# The strips are every row outside the bank outlines: north and south strips, channels, margins and the east region.
if top_block is not None:
    outlines = [box_um(top_block, inst.getBBox()) for inst in top_block.getInsts() if inst.getMaster().getName() == BANK]
    scale = top_block.getDbUnitsPerMicron()
    cells = [inst.getMaster() for inst in top_block.getInsts()
             if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
    cell_area = sum(master.getWidth() * master.getHeight() for master in cells) / scale ** 2
    strip_rows = row_area_outside(top_block, outlines)
    report("top cells over strip rows", len(outlines) == 4 and strip_rows > 0 and cell_area > 0,
           f"{cell_area:.0f} um2 of {len(cells)} cells and taps (no fill or decap) over {strip_rows:.0f} um2 of rows "
           f"outside {len(outlines)} bank outlines, {100.0 * cell_area / strip_rows if strip_rows else 0.0:.1f}% at {stage}")
else:
    report("top cells over strip rows", False, f"{final_database('kagu_rxe')[0]} is missing")

# SLVT share at each level
for level, block in ((BANK, bank_block), ("kagu_rxe", top_block)):
    if block is None:
        report(f"{level} SLVT share", False, f"{final_database(level)[0]} is missing")
        continue
    slvt, total = slvt_share(block)
    source = str(final_database(level)[0])
    share = 100.0 * slvt / total if total else 100.0
    report(f"{level} SLVT share", total > 0 and share <= SLVT_LIMIT,
           f"{slvt} of {total} cells, {share:.1f}% in {source} (limit {SLVT_LIMIT:g}%)")

# Header to AW and header to drop, from the probe bench's runs
# Every run of the bench is repeated under the probe wrapper, and a figure counts only when all runs pass.
description = json.loads(pathlib.Path("design.json").read_text())
bench = description["bench"]
BENCH_BUILD.mkdir(parents=True, exist_ok=True)
macros = sorted(str(path) for path in pathlib.Path("rtl/macros").glob("*.sv"))
jobs = str(len(os.sched_getaffinity(0)))
latencies, reack, source, problem = {}, None, None, None
print(f"Building the probe bench in {BENCH_BUILD}", flush=True)
build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", jobs, "--build-jobs", jobs,
                        "--top-module", PROBE_TOP, "-Mdir", str(BENCH_BUILD), "-o", "bench"]
                       + macros + description["files"] + ["tests/cases/asap7_clock_gates.sv"] + bench["files"] + PROBE_FILES,
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
(BENCH_BUILD / "build.log").write_text(build.stdout)
if build.returncode != 0:
    problem = f"the probe bench did not build, see {BENCH_BUILD / 'build.log'}"
else:
    period = description["clocks"][0]["period_ns"]
    worst = {name: [] for name in list(LATENCIES) + [REACK]}
    failing = []
    for plusargs in bench["plusargs"]:
        try:
            output = subprocess.run([str(BENCH_BUILD / "bench")] + plusargs.split() + [f"+period_ns={period}"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=BENCH_TIME_LIMIT_S).stdout
        except subprocess.TimeoutExpired:
            output = ""
        name = re.sub(r"\W+", "_", plusargs.strip("+"))
        (BENCH_BUILD / f"{name}.log").write_text(output)
        found = {figure: re.findall(rf"^FIGURE {figure} (\d+)", output, re.M) for figure in worst}
        passed = "BENCH PASS" in output.splitlines() and "BENCH FAIL" not in output
        print(f"      run {plusargs}: {'BENCH PASS' if passed else 'no BENCH PASS'}"
              + "".join(f", {figure} {values[-1]}" for figure, values in found.items() if values), flush=True)
        if not passed:
            failing.append(plusargs)
        for figure, values in found.items():
            worst[figure] += [int(value) for value in values]
    if failing:
        problem = f"the probe bench failed {', '.join(failing)} in {BENCH_BUILD}, so its figures are not taken"
    else:
        latencies = {figure: max(values) for figure, values in worst.items() if values and figure in LATENCIES}
        reack = max(worst[REACK]) if worst[REACK] else None
        source = f"probe bench runs in {BENCH_BUILD}"
for name, (label, limit) in LATENCIES.items():
    if name not in latencies:
        report(name, False, f"{label}: {problem if problem else f'no {name} figure from {source}'}")
    elif name == "drop_decision_cycles":
        # Report the duplicate's re-ack beside its drop, since the re-ack is what the transmit engine sees
        report(name, latencies[name] <= limit and reack is not None,
               f"{label} in {latencies[name]:g} cycles, its re-ack at ack_data in "
               f"{f'{reack:g} cycles' if reack is not None else 'no figure'}, from {source} (limit {limit} to the drop)")
    else:
        report(name, latencies[name] <= limit, f"{label} in {latencies[name]:g} cycles from {source} (limit {limit})")

failed = results.count(False)
print(f"check_targets: {len(results) - failed} passed, {failed} failed", flush=True)
early = [str(final_database(level)[0]) for level in (BANK, "kagu_rxe") if final_database(level)[1] != "6_final"]
if early:
    print(f"NOTE  {' and '.join(early)} {'is' if len(early) == 1 else 'are'} not final, so the check cannot pass", flush=True)
passed = results and not failed and not early
print(f"check_targets: {'PASS' if passed else 'FAIL'}", flush=True)
sys.exit(0 if passed else 1)
