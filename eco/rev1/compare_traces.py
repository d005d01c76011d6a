#!/usr/bin/env python3
# NACK distance revision trace comparison

import argparse
import json
import pathlib
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from compare_traces import build, compare, fail, run  # noqa: E402

RUN_LIMIT_S = 300

NACK_DISTANCE = 0x28
RING_OPS = (0x04, 0x05, 0x06)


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
    runs = description["bench"]["plusargs"]
    problems, core_edges, ring_edges = compare(binaries, {"base": cases, "rev1": cases}, runs, period, work,
                                               RUN_LIMIT_S)
    if problems:
        fail(f"{len(problems)} of {len(runs)} runs differ or fail: {', '.join(problems)}")
    print(f"compare_traces: PASS, {len(runs)} runs identical in every output over {core_edges} clk and "
          f"{ring_edges} ring_clk edges", flush=True)


if __name__ == "__main__":
    main()
