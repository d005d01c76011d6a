#!/usr/bin/env python3
# Scan data in functional mode
#
# The functional constraints of the top cut the paths from the core chains'
# scan inputs, which the banks' views time at the core clock whatever scan_en
# is, because scan data is captured only while scan_en is high. This check is
# the proof that the cut asks for, in two parts, each observed at a module's
# ports, whose names survive optimization:
#
# - bank: Yosys reads the bank's final netlist with the kit's cells as logic,
#   ties scan_en and test_mode low as the functional mode does, flattens the
#   cells, maps the logic to simple gates and optimizes it with ABC, which
#   keeps the function of every register input and output. No cell may then
#   read the bank's scan_in port: an input that no cell reads can change no
#   register and no output.
# - top: the same on the top's final netlist with the banks as black boxes.
#   Only the banks' scan_in pins may then read the top's core scan inputs,
#   and every bank's scan_en and test_mode pins must be tied low.
#
# Together they show that no register and no output of either level depends
# on the core scan inputs in functional mode, so the cut paths are false.
#
# --free leaves scan_en and test_mode free, the bad input on which both parts
# must fail, since the scan flip-flops then read their scan inputs.

import argparse
import os
import pathlib
import re
import subprocess
import sys

BUILD = pathlib.Path(os.environ.get("CHECK_RESULTS", "build/checks")) / "scan_false"
CELLS = "build/checks/cells/asap7_cells.v"
CLOCK_GATES = "tests/cases/asap7_clock_gates.sv"
# Final netlist of each level, the base's unless make names a revision's
NETLISTS = {"rxe_bank": os.environ.get("CHECK_BANK_FINAL", "build/rxe_bank") + "/6_final.v",
            "kagu_rxe": os.environ.get("CHECK_TOP_FINAL", "build/kagu_rxe") + "/6_final.v"}
BANK = "rxe_bank"
BANKS = 4
CORE_CHAINS = 8
TIME_LIMIT_S = 3600

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def run_yosys(level, free, macros):
    """Optimize one level with the scan controls tied low (or free) and write
    the cells that read the scan inputs, and at the top the banks' cells."""
    tag = f"{level}_free" if free else level
    script = BUILD / f"{tag}.ys"
    log = BUILD / f"{tag}.log"
    readers = BUILD / f"{tag}_readers.txt"
    statistics = BUILD / f"{tag}_statistics.txt"
    banks = BUILD / f"{tag}_banks.txt"
    for path in [readers, statistics, banks]:
        path.unlink(missing_ok=True)
    # The ports become wires tied low before the flattening: tied after it,
    # connect cuts the aliases of the cells' pins, which Yosys then reads as
    # undefined and optimizes to any value (seen on one scan flip-flop, whose
    # next state then read its SI pin).
    tie = "" if free else (
        f"delete -port {level}/scan_en {level}/test_mode\n"
        f"cd {level}\n"
        "connect -set scan_en 1'b0\n"
        "connect -set test_mode 1'b0\n"
        "cd ..\n")
    # The bank is a black box at the top
    bank_box = f"read_verilog -lib {NETLISTS[BANK]}\n" if level != BANK else ""
    wire = "scan_in"
    listing = f"tee -q -o {banks} dump t:{BANK}\n" if level != BANK else ""
    script.write_text(f"""# Written by scripts/check_scan_false.py
read_verilog -sv {CELLS}
read_verilog -sv {CLOCK_GATES}
read_verilog -sv -lib {' '.join(macros)}
{bank_box}read_verilog {NETLISTS[level]}
hierarchy -top {level}
proc
{tie}flatten
opt -full
simplemap
opt -fast
abc
opt_clean -purge
tee -q -o {statistics} stat
select -assert-count 1 {level}/w:{wire}
tee -q -o {readers} select -list {level}/w:{wire} %co1 c:* %i
{listing}""")
    try:
        with open(log, "w") as out:
            result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return None, f"Yosys did not finish in {TIME_LIMIT_S} s, log {log}"
    if result.returncode != 0:
        return None, f"Yosys stopped with code {result.returncode}, log {log}"
    count = re.search(r"^\s*(\d+)\s+cells\s*$", statistics.read_text(), re.M) if statistics.is_file() else None
    if not count or int(count.group(1)) == 0:
        return None, f"no cell count in {statistics}, so the design was not read"
    if not readers.is_file():
        return None, f"Yosys wrote no list of readers, log {log}"
    cells = []
    for line in readers.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        if not line.startswith(f"{level}/"):
            return None, f"unparsed line in {readers}: {line}"
        cells.append(line[len(level) + 1:])
    return {"cells": int(count.group(1)), "readers": cells, "banks": banks}, None


def bank_cells(path):
    """Each bank instance's port connections from a Yosys dump."""
    instances = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["cell", f"\\{BANK}"] or words[:2] == ["cell", BANK]:
            name = words[2].lstrip("\\")
            instances[name] = {}
        elif words[:1] == ["end"]:
            name = None
        elif name and words[:1] == ["connect"]:
            instances[name][words[1].lstrip("\\")] = " ".join(words[2:])
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--free", action="store_true",
                        help="leave scan_en and test_mode free (the bad input)")
    args = parser.parse_args()

    for path in [CELLS, CLOCK_GATES, *NETLISTS.values()]:
        if not pathlib.Path(path).is_file():
            report("scan-false", False, f"{path} is missing")
            return 1
    macros = sorted(str(path) for path in pathlib.Path("rtl/macros").glob("*.sv"))
    if not macros:
        report("scan-false", False, "no macro models in rtl/macros")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    mode = "scan_en and test_mode free" if args.free else "scan_en and test_mode low"

    # The bank
    found, error = run_yosys(BANK, args.free, macros)
    if error:
        report("scan-false bank", False, error)
    else:
        readers = found["readers"]
        report("scan-false bank", not readers,
               f"with {mode}, {len(readers)} of the {found['cells']} cells left after optimization "
               f"read the bank's scan_in port" + (f", first {readers[0]}" if readers else ""))

    # The top, with the banks as black boxes
    found, error = run_yosys("kagu_rxe", args.free, macros)
    if error:
        report("scan-false top", False, error)
        return 1
    if not found["banks"].is_file():
        report("scan-false top", False, f"Yosys wrote no dump of the banks, {found['banks']} is missing")
        return 1
    instances = bank_cells(found["banks"])
    problems = []
    if len(instances) != BANKS:
        problems.append(f"{len(instances)} banks in the dump, not {BANKS}")
    # A reference to the top's scan_in in a dump: the whole wire, one bit or
    # a range of bits
    core_bits = re.compile(r"\\scan_in(?: \[(\d+)(?::(\d+))?\])?(?![\w.\[])")
    reached = set()
    for name, pins in sorted(instances.items()):
        for pin in ("scan_en", "test_mode"):
            if pins.get(pin) != "1'0":
                problems.append(f"{name}/{pin} is {pins.get(pin, 'not connected')}, not tied low")
        for pin, signal in pins.items():
            bits = set()
            for high, low in core_bits.findall(signal):
                if not high:
                    bits |= set(range(CORE_CHAINS + 1))
                else:
                    low = low or high
                    bits |= set(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            if pin != "scan_in" and bits:
                problems.append(f"{name}/{pin} reads the top's scan inputs")
            if pin == "scan_in":
                reached |= bits
    other = [cell for cell in found["readers"] if cell.lstrip("\\") not in instances]
    if other:
        problems.append(f"{len(other)} cells other than the banks read the top's scan inputs, first {other[0]}")
    unreached = sorted(set(range(CORE_CHAINS)) - reached)
    if unreached and not args.free:
        # The cut names the core chains' inputs, which the RTL links to the
        # banks' scan_in pins, so each must still reach one
        problems.append(f"core scan inputs {unreached} reach no bank's scan_in pin")
    report("scan-false top", not problems,
           f"with {mode}, " + ("; ".join(problems) if problems else
                               f"the core scan inputs {sorted(reached)} reach only the {BANKS} banks' scan_in pins, "
                               f"whose scan_en and test_mode pins are tied low, among {found['cells']} cells"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
