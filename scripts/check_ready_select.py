#!/usr/bin/env python3
# Ready select equivalence

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

UNITS = ["rxe_top_write_data", "rxe_ack_merge", "rxe_wb_arbiter"]
TOP_FILE = "rtl/kagu_rxe.sv"
TIME_LIMIT_S = 1800

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def fail(text):
    print(f"check_ready_select: FAIL: {text}", flush=True)
    sys.exit(1)


def source(root, commit, path):
    """Text of a file at a commit, or in the copy of the present tree."""
    if commit:
        shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
        if shown.returncode != 0:
            fail(f"git show {commit}:{path}: {shown.stderr.strip()}")
        return shown.stdout
    file = root / path
    if not file.exists():
        fail(f"{file} is missing")
    return file.read_text()


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def files_of(unit, root, commit):
    """The unit's file and the files of the modules below it."""
    found, pending = [], [unit]
    while pending:
        module = pending.pop()
        path = f"rtl/{module}.sv"
        if path in found:
            continue
        found.append(path)
        text = strip_comments(source(root, commit, path))
        for name in re.findall(r"^\s*(rxe_\w+)\s*(?:#\s*\(|\w+\s*\()", text, flags=re.M):
            pending.append(name)
    return found


def top_parameters(unit, text):
    """Parameter values of the unit's instance in the top, resolved to numbers."""
    text = strip_comments(text)
    instances = re.findall(rf"\b{unit}\s*(#\s*\((.*?)\))?\s*(\w+)\s*\(", text, flags=re.S)
    if len(instances) != 1:
        fail(f"{TOP_FILE} holds {len(instances)} instances of {unit}, not one")
    values = {}
    for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instances[0][1]):
        value = value.strip()
        if not re.fullmatch(r"\d+", value):
            constant = re.search(rf"(?:localparam|parameter)\s+(?:int\s+)?{value}\s*=\s*(\d+)\s*[;,)]", text)
            if not constant:
                fail(f"cannot resolve {unit}'s parameter {name} = {value} in {TOP_FILE}")
            value = constant.group(1)
        values[name] = value
    return values


def prepare(unit, files, parameters, name, folder):
    """Yosys commands that read one version as module NAME and write its JSON."""
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    # Map the FIFO storage without memory_dff, which would fold the read
    # pointers into the read ports and leave those flip-flops without a name.
    return "\n".join([
        f"read_slang {overrides} --top {unit} " + " ".join(str(path) for path in files),
        f"hierarchy -top {unit}",
        "proc",
        "flatten",
        "memory -nomap -nordff",
        "memory_map",
        "opt_clean",
        "dffunmap",
        f"rename {unit} {name}",
        f"write_json {folder / (name + '.json')}",
        f"design -stash {name}",
    ])


def registers_and_ports(path):
    """Names of each flip-flop bit (every net on its output) and the ports of a module."""
    module = next(iter(json.loads(path.read_text())["modules"].values()))
    names = {}
    for net, item in module["netnames"].items():
        if not item.get("hide_name"):
            for index, bit in enumerate(item["bits"]):
                names.setdefault(bit, set()).add(f"{net}[{index}]")
    registers = [names.get(bit, set()) for cell in module["cells"].values() if cell["type"] == "$dff"
                 for bit in cell["connections"]["Q"]]
    ports = {net: (item["direction"], len(item["bits"])) for net, item in module["ports"].items()}
    return registers, ports


def unmatched(registers, other):
    """Flip-flop bits none of whose names is a flip-flop's name in the other version."""
    known = set().union(*other)
    return sorted(min(aliases) if aliases else "(no name)" for aliases in registers if not aliases & known)


def check(unit, base, tree, work, parameters):
    folder = work / unit
    folder.mkdir(parents=True)

    # Export the base version of the unit and of the modules below it
    gold_files = []
    for path in files_of(unit, None, base):
        target = folder / "base" / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(source(None, base, path))
        gold_files.append(target)
    gate_files = [tree / path for path in files_of(unit, tree, None)]
    names = ", ".join(path.name for path in gate_files)
    print(f"Proving {unit} ({names}) against {base}, parameters {parameters or 'none'}, log {folder}/prove.log",
          flush=True)

    # Pair the versions and prove every pair
    script = folder / "prove.ys"
    script.write_text("\n".join([
        prepare(unit, gold_files, parameters, "gold", folder),
        prepare(unit, gate_files, parameters, "gate", folder),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2",
        "equiv_status",
        "equiv_status -assert",
    ]) + "\n")
    log = folder / "prove.log"
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        report(unit, False, f"Yosys ran past {TIME_LIMIT_S} s")
        return
    text = log.read_text() if log.exists() else ""

    # Match the flip-flops and ports by name
    problems = []
    for name in ("gold", "gate"):
        if not (folder / f"{name}.json").exists():
            problems.append(f"Yosys wrote no {name}.json")
    if not problems:
        gold_registers, gold_ports = registers_and_ports(folder / "gold.json")
        gate_registers, gate_ports = registers_and_ports(folder / "gate.json")
        only_gold = unmatched(gold_registers, gate_registers)
        only_gate = unmatched(gate_registers, gold_registers)
        if only_gold or only_gate:
            problems.append(f"flip-flop bits unmatched by name: {len(only_gold)} at the base {only_gold[:4]}, "
                            f"{len(only_gate)} now {only_gate[:4]}")
        if gold_ports != gate_ports:
            problems.append("the ports differ")
        if not gold_registers:
            problems.append("no flip-flops found")

    # Read the proof's own summary
    found = re.findall(r"Found (\d+) \$equiv cells in equiv", text)
    proven = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status != 0:
        problems.append(f"Yosys exit code {status}")
    if not found or not proven:
        problems.append("no equiv_status summary in the log")
    elif int(found[-1]) == 0:
        problems.append("no $equiv cells")
    elif int(proven[-1][1]) != 0:
        problems.append(f"{proven[-1][1]} of {found[-1]} $equiv cells unproven")
    if problems:
        shown = [line.strip() for line in text.splitlines() if line.startswith("ERROR") or "Unproven $equiv" in line]
        for line in shown[:8]:
            print(f"    {line}", flush=True)
        report(unit, False, "; ".join(problems))
    else:
        report(unit, True, f"{found[-1]} $equiv cells proven, {len(gold_registers)} flip-flop bits "
                           f"matched by name, {len(gold_ports)} ports")


def main():
    parser = argparse.ArgumentParser(description="Prove the ready select units equal to their base versions")
    parser.add_argument("--base", default="3c43e5f", help="commit of the base versions")
    parser.add_argument("--work", default="build/ready-select")
    parser.add_argument("--fault", help="patch applied to the copy of the present sources")
    parser.add_argument("--unit", action="append", choices=UNITS, help="one unit (repeatable), default all")
    arguments = parser.parse_args()

    # Copy the present sources, with the fault where one is given
    work = pathlib.Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    tree = work / "tree"
    shutil.copytree("rtl", tree / "rtl")
    if arguments.fault:
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(tree), "-i",
                                  str(pathlib.Path(arguments.fault).resolve())], capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"patch {arguments.fault} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
        print(f"Applied {arguments.fault} to the copy in {tree}", flush=True)

    # Take the parameters of each instance in the top, which must agree at both commits
    base_top = source(None, arguments.base, TOP_FILE)
    present_top = source(tree, None, TOP_FILE)
    for unit in arguments.unit or UNITS:
        parameters = top_parameters(unit, present_top)
        if top_parameters(unit, base_top) != parameters:
            report(unit, False, f"the top instantiates it with other parameters at {arguments.base}")
            continue
        check(unit, arguments.base, tree, work, parameters)

    passed = sum(results)
    if passed != len(results):
        fail(f"{len(results) - passed} of {len(results)} units not proven equal to {arguments.base}")
    print(f"check_ready_select: PASS, {passed} units equal to {arguments.base}", flush=True)


if __name__ == "__main__":
    main()
