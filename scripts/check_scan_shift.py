#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import os
import pathlib
import random
import re
import subprocess
import sys
import threading

BUILD = pathlib.Path(os.environ.get("CHECK_RESULTS", "build/checks")) / "scan_shift"
CELLS = "build/checks/cells/asap7_cells.v"
CLOCK_GATES = "tests/cases/asap7_clock_gates.sv"
DESCRIPTIONS = {"kagu_rxe": "design.json", "rxe_bank": "designs/rxe_bank.json"}
CHAINS = {"kagu_rxe": 9, "rxe_bank": 8}
# Final files of each level, the base's unless make names a revision's
FINAL = {"kagu_rxe": os.environ.get("CHECK_TOP_FINAL", "build/kagu_rxe"),
         "rxe_bank": os.environ.get("CHECK_BANK_FINAL", "build/rxe_bank")}
BANK = "rxe_bank"
CHECK_BITS = 256
SHIFT_PERIOD_NS = 10.0
TIME_LIMIT_S = 5400

# Cells that repeat a scan net, and whether they invert it
REPEATERS = re.compile(r"^(BUF|HB|INV)")
INVERTERS = re.compile(r"^INV")

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def expand(expression, widths):
    """The nets of a pin's connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",\s*", expression[1:-1].strip()) if part.strip()]
        return [net for part in parts for net in expand(part, widths)]
    name = net_name(expression)
    part = re.match(r"^(.+)\[(\d+):(\d+)\]$", name)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths and widths[name] > 1 and not name.endswith("]"):
        return [f"{name}[{bit}]" for bit in range(widths[name] - 1, -1, -1)]
    return [name]


def read_netlist(path):
    """Modules of a structural netlist as OpenROAD and Yosys write it."""
    text = pathlib.Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        module = Module(net_name(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                for name in re.split(r",\s*", names):
                    name = net_name(name)
                    module.widths[name] = width
                    if kind != "wire":
                        module.ports[name] = (kind, width)
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                module.assigns.append((net_name(left), net_name(right)))
                continue
            head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not head:
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", head.group(3)):
                if expression:
                    pins[pin] = expand(expression, module.widths)
            module.instances.append((head.group(1), net_name(head.group(2)), pins))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    width = module.ports[name][1]
    return [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]


def bit_of(nets, width, bit):
    """Net of one bit of a multi-bit pin, whose list runs from the top bit down."""
    return nets[width - 1 - bit] if len(nets) == width else None


def trace_chains(module, chain_count, bank_chains=None):
    """Follow every chain from scan_in to scan_out, through repeaters and banks."""
    loads = {}
    drives = {}
    for source, target in ((right, left) for left, right in module.assigns):
        loads.setdefault(source, []).append(("wire", target, 0))
    for master, name, pins in module.instances:
        if master.startswith("SDF") and "SI" in pins:
            loads.setdefault(pins["SI"][0], []).append(("flop", name, 0))
        elif REPEATERS.match(master) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"][0], []).append(("wire", pins["Y"][0], 1 if INVERTERS.match(master) else 0))
        elif master == BANK and bank_chains is not None:
            for bit in range(len(pins.get("scan_in", []))):
                loads.setdefault(pins["scan_in"][-1 - bit], []).append(("bank", (name, bit), 0))
        drives[name] = (master, pins)
    outputs = set(port_bits(module, "scan_out"))

    def reached(net, parity, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if net in outputs:
            found.append(("port", net, parity))
        for kind, target, inverts in loads.get(net, []):
            if kind == "wire":
                found += reached(target, parity ^ inverts, seen)
            else:
                found.append((kind, target, parity))
        return found

    chains = []
    on_chain = set()
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        net, parity, length, fault = start, 0, 0, None
        banks_passed, flops_before_bank, flops = [], 0, 0
        while True:
            targets = reached(net, parity, set())
            if len(targets) != 1:
                fault = f"{'forks' if targets else 'ends'} after {length} flops"
                break
            kind, target, parity = targets[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    fault = f"ends at {target}"
                break
            if kind == "flop":
                if target in on_chain:
                    fault = f"loops at {target}"
                    break
                on_chain.add(target)
                master, pins = drives[target]
                output = "QN" if "QN" in pins else "Q"
                parity ^= 1 if output == "QN" else 0
                length += 1
                flops += 1
                net = pins[output][0]
            else:
                instance, bit = target
                if target in on_chain:
                    fault = f"passes {instance} chain {bit} twice"
                    break
                on_chain.add(target)
                banks_passed.append(target)
                flops_before_bank = flops
                bank_length, bank_parity = bank_chains[bit]
                length += bank_length
                parity ^= bank_parity
                master, pins = drives[instance]
                net = bit_of(pins["scan_out"], len(pins["scan_out"]), bit)
        chains.append({"index": index, "length": length, "parity": parity, "fault": fault,
                       "banks": banks_passed, "flops_before_bank": flops_before_bank})
    return chains, on_chain


def description(level):
    return json.loads(pathlib.Path(DESCRIPTIONS[level]).read_text())


def find_netlist(level):
    """The flow's final netlist, or the one given for the level, with the reason when it can't be read."""
    netlist = pathlib.Path(given.get(level, f"{FINAL[level]}/6_final.v"))
    database = pathlib.Path(f"{FINAL[level]}/6_final.odb")
    if not netlist.exists():
        return netlist, None, f"{netlist} is missing"
    if level not in given and (not database.exists() or netlist.stat().st_mtime < database.stat().st_mtime):
        return netlist, None, f"{netlist} is older than {database} or that is missing"
    return netlist, read_netlist(netlist), None


def write_bench(level, module, cycles, folder):
    """A bench that shifts the pattern file in and records every chain's output."""
    info = description(level)
    clocks = [clock["port"] for clock in info["clocks"]]
    resets = [info["reset"]] + info.get("more_resets", [])
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (kind, width) in module.ports.items():
        lines.append(f"    logic [{width - 1}:0] {name};" if width > 1 else f"    logic {name};")
    chain_width = module.ports["scan_in"][1]
    lines += [
        f"    logic [{chain_width - 1}:0] pattern [0:{cycles - 1}];",
        "    integer cycle;",
        "    integer out_file;",
        "",
        f"    {level} dut (",
        ",\n".join(f"        .{name}({name})" for name in module.ports),
        "    );",
        "",
        "    // Shift clocks at 100 MHz",
        "    initial begin",
        "        " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        f"        forever #({SHIFT_PERIOD_NS / 2}) begin",
        "            " + " ".join(f"{clock} = ~{clock};" for clock in clocks),
        "        end",
        "    end",
        "",
        "    // Hold every other input",
        "    initial begin",
    ]
    for name, (kind, width) in module.ports.items():
        if kind != "input" or name in clocks or name == "scan_in":
            continue
        value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
        for reset in resets:
            if name == reset["port"]:
                value = "1'b1" if reset["active"] == "low" else "1'b0"
        lines.append(f"        {name} = {value};")
    lines += [
        "    end",
        "",
        "    // Shift the pattern and record each output after its edge",
        "    initial begin",
        f"        $readmemb(\"{folder}/pattern.txt\", pattern);",
        f"        out_file = $fopen(\"{folder}/shifted.txt\", \"w\");",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            scan_in = pattern[cycle];",
        f"            @(posedge {clocks[0]});",
        f"            @(negedge {clocks[0]});",
        "            $fdisplay(out_file, \"%b\", scan_out);",
        "            if (cycle % 1000 == 999) begin",
        "                $display(\"shifted %0d cycles\", cycle + 1);",
        "                $fflush;",
        "            end",
        "        end",
        "        $fclose(out_file);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    bench = folder / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def simulate(level, netlists, module, chains, folder):
    """Shift random bits through every chain and compare them at each chain's length."""
    width = module.ports["scan_in"][1]
    lengths = [chain["length"] for chain in chains]
    cycles = max(lengths) + CHECK_BITS
    generator = random.Random(level)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (folder / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = write_bench(level, module, cycles, folder)
    macros = sorted(str(path) for path in pathlib.Path("rtl/macros").glob("*.sv"))
    sources = [str(bench)] + [str(netlist) for netlist in netlists] + macros + [CELLS, CLOCK_GATES]

    image = folder / "scan_shift.vvp"
    print(f"Compiling {level} with iverilog, {len(netlists)} netlists", flush=True)
    result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + sources,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "compile.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        return None, f"iverilog stopped with exit code {result.returncode}"

    print(f"Shifting {cycles} cycles through {width} chains, log {folder}/run.log", flush=True)
    with open(folder / "run.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(TIME_LIMIT_S, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            print(f"  {line.rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    if process.returncode < 0:
        return None, f"simulation stopped by signal {-process.returncode}, {TIME_LIMIT_S} s is the limit"
    shifted_file = folder / "shifted.txt"
    shifted = [line.strip() for line in shifted_file.read_text().splitlines()] if shifted_file.exists() else []
    if process.returncode != 0 or len(shifted) != cycles:
        return None, f"vvp ended with exit code {process.returncode} after {len(shifted)} of {cycles} cycles"

    # Output bit k follows the input bit k - length + 1, inverted once for each inversion on the chain
    outcome = []
    for chain in chains:
        index, length, parity = chain["index"], chain["length"], chain["parity"]
        column = [row[width - 1 - index] for row in shifted]
        inputs = [row[index] for row in pattern]
        expected = [str(inputs[k - length + 1] ^ parity) for k in range(length - 1, length - 1 + CHECK_BITS)] if length else []
        seen = column[length - 1:length - 1 + CHECK_BITS] if length else []
        unknown = sum(bit not in "01" for bit in seen)
        wrong = sum(a != b for a, b in zip(seen, expected))
        outcome.append((chain, unknown, wrong, seen == expected and len(seen) == CHECK_BITS))
    return outcome, None


def check_bank_links(module, chains, bank_chains):
    """Compare each chain's bank segments with those of the synthesized netlist."""
    path = pathlib.Path(rtl_netlist)
    if not path.exists():
        report("kagu_rxe bank links", False, f"{path} is missing, so the RTL's links cannot be compared")
        return
    rtl_module = read_netlist(path).get(module.name)
    if rtl_module is None:
        report("kagu_rxe bank links", False, f"{path} has no module {module.name}")
        return
    rtl_chains, _ = trace_chains(rtl_module, len(chains), bank_chains)
    faults = []
    for chain, rtl_chain in zip(chains, rtl_chains):
        index = chain["index"]
        expected = rtl_chain["banks"]
        found = chain["banks"]
        print(f"      chain {index}: RTL links {' '.join(f'{name}[{bit}]' for name, bit in expected) or 'none'}", flush=True)
        if expected and rtl_chain["fault"]:
            faults.append(f"RTL chain {index} {rtl_chain['fault']}")
        elif expected and rtl_chain["length"] != sum(bank_chains[bit][0] for name, bit in expected):
            faults.append(f"RTL chain {index} holds flops of the top")
        if found != expected:
            faults.append(f"chain {index} passes {found or 'no bank'} where the RTL has {expected or 'none'}")
        elif chain["flops_before_bank"]:
            faults.append(f"chain {index} has {chain['flops_before_bank']} top flops between its bank segments")
        if any(bit != index for name, bit in found):
            faults.append(f"chain {index} passes another bank chain")
    report("kagu_rxe bank links", not faults,
           f"{sum(len(chain['banks']) for chain in chains)} bank segments compared with {path}, faults: {faults[:3] or 'none'}")


def check_level(level, bank_chains=None, bank_netlist=None):
    netlist, modules, problem = find_netlist(level)
    if modules is None:
        report(f"{level} netlist", False, problem)
        return None, None
    print(f"{level}: netlist {netlist}", flush=True)
    module = modules.get(level)
    if module is None or "scan_in" not in module.ports or "scan_out" not in module.ports:
        report(f"{level} netlist", False, f"{netlist} has no module {level} with scan_in and scan_out")
        return None, None
    chain_count = CHAINS[level]
    if module.ports["scan_in"][1] != chain_count:
        report(f"{level} ports", False, f"scan_in has {module.ports['scan_in'][1]} bits, {chain_count} chains are planned")

    # Trace the chains
    chains, on_chain = trace_chains(module, chain_count, bank_chains)
    scan_flops = [name for master, name, pins in module.instances if master.startswith("SDF")]
    banks = [name for master, name, pins in module.instances if master == BANK]
    flops_on_chain = {item for item in on_chain if isinstance(item, str)}
    banks_on_chain = {item for item in on_chain if isinstance(item, tuple)}
    for chain in chains:
        print(f"      chain {chain['index']}: {chain['length']} flops, {'inverting' if chain['parity'] else 'not inverting'}"
              f"{', ' + chain['fault'] if chain['fault'] else ''}", flush=True)
    faults = [f"chain {chain['index']} {chain['fault']}" for chain in chains if chain["fault"]]
    off_chain = [name for name in scan_flops if name not in flops_on_chain]
    detail = f"{chain_count} chains hold {len(flops_on_chain)} of {len(scan_flops)} scan flops"
    if banks:
        detail += f" and {len(banks_on_chain)} of {len(banks) * len(bank_chains)} bank chains"
    report(f"{level} chains", not faults and not off_chain and len(banks_on_chain) == len(banks) * len(bank_chains or []),
           f"{detail}, faults: {faults[:3] or 'none'}, off chain: {off_chain[:3] or 'none'}")

    # Hold the bank links to the RTL's
    # The RTL links each core chain through the banks, and the layout puts only
    # the top's own flops after the last bank, so every bank scan pin must be
    # connected as in the synthesized netlist.
    if banks:
        check_bank_links(module, chains, bank_chains)

    # Shift through every chain
    folder = BUILD / level
    folder.mkdir(parents=True, exist_ok=True)
    netlists = [netlist] + ([bank_netlist] if banks else [])
    outcome, problem = simulate(level, netlists, module, chains, folder)
    if outcome is None:
        report(f"{level} shift", False, problem)
    else:
        for chain, unknown, wrong, intact in outcome:
            report(f"{level} chain {chain['index']}", intact,
                   f"{CHECK_BITS} bits after {chain['length']} cycles, {wrong} wrong, {unknown} unknown")

    # The top's chains are traced through the bank's, so those must be whole
    if any(chain["fault"] for chain in chains):
        return None, netlist
    return [(chain["length"], chain["parity"]) for chain in chains], netlist


parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="*", default=["rxe_bank", "kagu_rxe"])
parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                    help="a level's netlist in place of its final 6_final.v")
parser.add_argument("--build", default=str(BUILD), help="build folder")
parser.add_argument("--rtl-netlist", default=f"{FINAL['kagu_rxe']}/1_synth.v",
                    help="the top's synthesized netlist, whose bank links the layout must keep")
arguments = parser.parse_args()
rtl_netlist = arguments.rtl_netlist
BUILD = pathlib.Path(arguments.build)
given = dict(item.split("=", 1) for item in arguments.netlist)
for required in (CELLS, CLOCK_GATES):
    if not pathlib.Path(required).exists():
        print(f"check_scan_shift: FAIL ({required} is missing, build it with make {required})", flush=True)
        sys.exit(1)

# The bank first, because the top's chains run through it
bank_chains, bank_netlist = check_level(BANK)
if "kagu_rxe" in arguments.levels:
    if bank_chains is None:
        report("kagu_rxe", False, "the bank's chains are not whole, so the top's cannot be traced")
    else:
        check_level("kagu_rxe", bank_chains, bank_netlist)

failed = results.count(False)
print(f"check_scan_shift: {len(results) - failed} passed, {failed} failed", flush=True)
print(f"check_scan_shift: {'FAIL' if failed or not results else 'PASS'}", flush=True)
sys.exit(1 if failed or not results else 0)
