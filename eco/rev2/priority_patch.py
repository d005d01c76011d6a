#!/usr/bin/env python3
# Completion priority gate patch

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import eco_cones  # noqa: E402

PREFIX = "eco_rev2"
FLAG = "u_wb_arbiter.cq_priority_q$_SDFF_PN0_"
FLAG_MASTER = "SDFHx1_ASAP7_75t_L"
RECORD_BITS = 10
# The flag rises above this many queued records
PRIORITY_RECORDS = 192
# The round robin starts its search after this source, so the completion
# queue (source 4) is its first candidate
BEFORE_QUEUE = 3


def progress(text):
    print(f"priority_patch: {text}", flush=True)


class Design:
    """One netlist of the base top with its loads, drivers and values."""

    def __init__(self, path, library):
        self.netlist = eco_cones.Netlist(path)
        self.library = library
        self.simulation = eco_cones.Simulation(self.netlist, library, {"scan_en": 0, "test_mode": 0})
        self.flops = eco_cones.flops(self.netlist)
        self.loads = {}
        for name, (master, pins) in self.netlist.instances.items():
            if eco_cones.PHYSICAL.match(master) or master not in library:
                continue
            for pin, net in pins.items():
                if library[master][2].get(eco_cones.base_pin(pin)) == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def flop(self, pattern):
        """The one flip-flop whose name, without Yosys's cell suffix, matches."""
        found = [name for name in self.flops if re.fullmatch(pattern, name.split("$")[0])]
        if len(found) != 1:
            raise SystemExit(f"priority_patch: {len(found)} flip-flops match {pattern}")
        return found[0]

    def pin(self, name, pin):
        return self.flops[name][1][pin]

    def is_repeater(self, name):
        return eco_cones.REPEATER.match(self.netlist.instances[name][0]) is not None

    def logic_loads(self, net):
        """Data pins that read a net, through repeaters, scan pins left out."""
        found = []
        for name, pin in self.loads.get(net, []):
            master = self.netlist.instances[name][0]
            if eco_cones.FLOP.match(master) and pin in ("SI", "SE"):
                continue
            if self.is_repeater(name):
                found.extend(self.logic_loads(self.netlist.instances[name][1]["Y"]))
            else:
                found.append((name, pin))
        return found

    def exclusive_source(self, name, pin):
        """The net that a pin takes ahead of the repeaters that serve it alone.
        The flow's connect step moves the first such repeater's input, so the
        new logic reads this net. A repeater that is the only load of its
        input, as placement puts on a net, is passed too, so that the routed
        base gives the same net as the synthesized one."""
        net = self.netlist.instances[name][1][pin]
        while True:
            driver = self.simulation.driver.get(net)
            if driver is None or net in self.netlist.outputs or not self.is_repeater(driver[0]):
                return net
            source = self.netlist.instances[driver[0]][1]["A"]
            if len(self.loads.get(net, [])) != 1 and len(self.loads.get(source, [])) != 1:
                return net
            net = source

    def value(self, net):
        return self.simulation.value(net)

    def true_copy(self, name):
        """The output of an inverter that reads a flip-flop, whose simulated
        value must then be the flip-flop's own. A net of equal value alone
        will not do, since a gate that differs only on a rare input (the
        reset ANDed with a wide term, say) looks the same on random
        patterns."""
        output = self.pin(name, "QN")
        for load, pin in sorted(self.logic_loads(output)):
            master, pins = self.netlist.instances[load]
            if master.startswith("INV") and self.value(pins["Y"]) == eco_cones.MASK ^ self.value(output):
                return pins["Y"]
        raise SystemExit(f"priority_patch: no inverter reads {name}")


def find_points(design):
    """The base's points that the patch reads or rewires."""
    mask = eco_cones.MASK
    points = {}

    # Find the round robin's state and its readers
    points["last"] = [design.flop(rf"u_wb_arbiter\.last_index\[{bit}\]") for bit in range(3)]
    enables = {design.simulation.clock_enable(design.pin(name, "CLK"))[0] for name in points["last"]}
    if len(enables) != 1 or enables == {mask}:
        raise SystemExit("priority_patch: the round robin's state does not share one clock enable")
    points["last_loads"] = [design.logic_loads(design.pin(name, "QN")) for name in points["last"]]
    points["last_data"] = [design.exclusive_source(name, "D") for name in points["last"]]

    # Check that only logic reads the round robin's state
    # In the RTL last_index feeds the pick alone, so every gate that reads it
    # is part of the pick, and the override reaches the pick and nothing else.
    for loads in points["last_loads"]:
        for name, pin in loads:
            master = design.netlist.instances[name][0]
            if eco_cones.FLOP.match(master) or eco_cones.is_block(design.library, master) \
                    or eco_cones.CLOCK_GATE.match(master):
                raise SystemExit(f"priority_patch: {name}/{pin} reads last_index outside the pick")

    # Find the inverters that read a bit which the override clears
    # Their outputs take the override instead, an AND with the flag
    # register's own output, so that the flag passes one gate on its way
    # into the pick.
    points["last_inverters"] = []
    for bit, loads in enumerate(points["last_loads"]):
        inverters = []
        if not (BEFORE_QUEUE >> bit) & 1:
            for name, pin in loads:
                master, pins = design.netlist.instances[name]
                if master.startswith("INV"):
                    inverters.append((name, pin, design.logic_loads(pins["Y"])))
        points["last_inverters"].append(inverters)

    # Find the grant's limit flag, read only by the grant
    points["owed"] = design.flop(r"u_wb_arbiter\.owed_limit")
    points["owed_loads"] = design.logic_loads(design.pin(points["owed"], "QN"))

    # Find the registered completion request and the region reset
    points["pending"] = design.flop(r"cq_pending")
    points["pending_data"] = design.exclusive_source(points["pending"], "D")
    points["reset"] = design.flop(r"east_rst_n")
    reset = mask ^ design.value(design.pin(points["reset"], "QN"))
    if design.value(points["pending_data"]) & ~reset & mask:
        raise SystemExit("priority_patch: the completion request's data is not held by the reset")
    points["reset_true"] = design.true_copy(points["reset"])

    # Find the arbiter's flip-flops on the free clock, whose leaves the flag may join
    points["free"] = sorted(name for name, (master, pins) in design.flops.items()
                            if name.startswith("u_wb_arbiter.") or name == points["pending"]
                            if design.simulation.clock_enable(pins["CLK"])[0] == mask)

    # Find the queue indices and the inverted output of each write index bit
    points["write"] = [design.flop(rf"u_cpl_queue\.write_index\[{bit}\]") for bit in range(RECORD_BITS)]
    points["head"] = [design.flop(rf"u_cpl_queue\.head_index\[{bit}\]") for bit in range(RECORD_BITS)]
    points["write_true"] = [design.true_copy(name) for name in points["write"]]
    return points


def build_patch(design, points):
    """The commands of the edit list, as flow/eco_cones.py writes them."""
    commands = [("siblings", "group_1", tuple(points["free"]))]
    cells = []

    def cell(name, master, inputs, output="Y"):
        # Verilog keeps instances and nets in one name space
        net = f"{PREFIX}_{name}"
        cells.append(("cell", f"{PREFIX}_gate_{name}", master, tuple(inputs) + ((output, net),)))
        return net

    write_true = points["write_true"]
    write_inverted = [design.pin(name, "QN") for name in points["write"]]
    head_inverted = [design.pin(name, "QN") for name in points["head"]]

    # Borrow chain of write_index - head_index, kept inverted
    # With the indices at hand as write and NOT head, the inverted borrow
    # ripples through plain majority gates.
    no_borrow = cell("no_borrow_1", "OR2x2_ASAP7_75t_R", (("A", write_true[0]), ("B", head_inverted[0])))
    no_borrows = [None, no_borrow]
    for bit in range(1, RECORD_BITS - 1):
        no_borrow = cell(f"no_borrow_{bit + 1}", "MAJx2_ASAP7_75t_R",
                         (("A", write_true[bit]), ("B", head_inverted[bit]), ("C", no_borrow)))
        no_borrows.append(no_borrow)

    # Upper bits of the record count
    counts = {}
    for bit in range(6, RECORD_BITS):
        half = cell(f"count_half_{bit}", "XOR2xp5_ASAP7_75t_R", (("A", write_true[bit]), ("B", head_inverted[bit])))
        counts[bit] = cell(f"count_{bit}", "XOR2xp5_ASAP7_75t_R", (("A", half), ("B", no_borrows[bit])))

    # Any low bit of the count set
    differs = [cell(f"low_differs_{bit}", "XOR2xp5_ASAP7_75t_R",
                    (("A", write_inverted[bit]), ("B", head_inverted[bit]))) for bit in range(6)]
    low_clear_0 = cell("low_clear_0", "NOR3xp33_ASAP7_75t_R", (("A", differs[0]), ("B", differs[1]), ("C", differs[2])))
    low_clear_1 = cell("low_clear_1", "NOR3xp33_ASAP7_75t_R", (("A", differs[3]), ("B", differs[4]), ("C", differs[5])))
    low_set = cell("low_set", "NAND2xp5_ASAP7_75t_R", (("A", low_clear_0), ("B", low_clear_1)))

    # More than 192 records
    if PRIORITY_RECORDS != 0b0011000000:
        raise SystemExit("priority_patch: the comparison is built for 192 records")
    upper = cell("above_upper", "AND3x1_ASAP7_75t_R", (("A", counts[7]), ("B", counts[6]), ("C", low_set)))
    above = cell("above", "OR3x1_ASAP7_75t_R", (("A", counts[9]), ("B", counts[8]), ("C", upper)))

    # Flag register, sampled with the completion request and its reset
    flag_data = cell("flag_data", "AND2x2_ASAP7_75t_R", (("A", points["pending_data"]), ("B", above)))
    flag_inverted = f"{PREFIX}_flag_inverted"
    commands.append(("flop", FLAG, FLAG_MASTER, flag_data, flag_inverted, "group_1"))
    flag = cell("flag", "INVx2_ASAP7_75t_SL", (("A", flag_inverted),))

    # Override the round robin's state for the pick
    # With the flag up the pick sees the last grant at source 3, so the
    # completion queue, which requests whenever the flag is up, is its first
    # candidate. The gates stand at the start of the arbiter's longest paths,
    # so they are SLVT.
    last_inverted = [design.pin(name, "QN") for name in points["last"]]
    rewires = []
    for bit in range(3):
        inverters = [name for name, pin, loads in points["last_inverters"][bit]]
        readers = [(name, pin) for name, pin in points["last_loads"][bit] if name not in inverters]
        if readers and (BEFORE_QUEUE >> bit) & 1:
            seen = cell(f"pick_last_{bit}", "AND2x2_ASAP7_75t_SL", (("A", last_inverted[bit]), ("B", flag_inverted)))
        elif readers:
            seen = cell(f"pick_last_{bit}", "OR2x2_ASAP7_75t_SL", (("A", last_inverted[bit]), ("B", flag)))
        rewires.extend(("connect", name, pin, seen) for name, pin in sorted(readers))
        for name, pin, loads in points["last_inverters"][bit]:
            output = design.netlist.instances[name][1]["Y"]
            seen_true = cell(f"pick_last_{bit}_{name.strip('_')}", "AND2x4_ASAP7_75t_SL",
                             (("A", output), ("B", flag_inverted)))
            rewires.extend(("connect", load, load_pin, seen_true) for load, load_pin in sorted(loads))

    # Hold every grant off while the flag stands without the request
    # The flag never rises without the request, but with both registers
    # free the revised RTL grants nothing there, where the overridden pick
    # would still find a bank.
    not_alone = cell("flag_not_alone", "NAND2x1_ASAP7_75t_SL",
                     (("A", flag), ("B", design.pin(points["pending"], "QN"))))
    owed_limit = cell("owed_limit", "AND2x2_ASAP7_75t_SL",
                      (("A", design.pin(points["owed"], "QN")), ("B", not_alone)))

    # Keep last_index on a priority grant
    # Under the flag, with reset released, the clock gate opens only for the
    # queue's grant, for which the base loads 4, so each bit takes its held
    # value through one gate.
    hold = cell("hold", "AND2x2_ASAP7_75t_R", (("A", flag), ("B", points["reset_true"])))
    hold_inverted = cell("hold_inverted", "NAND2xp5_ASAP7_75t_R", (("A", flag), ("B", points["reset_true"])))
    data = []
    for bit in range(3):
        if (4 >> bit) & 1:
            clear = cell(f"hold_clear_{bit}", "NAND2xp5_ASAP7_75t_R", (("A", hold), ("B", last_inverted[bit])))
            data.append(cell(f"last_data_{bit}", "AND2x2_ASAP7_75t_R",
                             (("A", points["last_data"][bit]), ("B", clear))))
        else:
            kept = cell(f"hold_set_{bit}", "NOR2x1_ASAP7_75t_R", (("A", hold_inverted), ("B", last_inverted[bit])))
            data.append(cell(f"last_data_{bit}", "OR2x2_ASAP7_75t_R", (("A", points["last_data"][bit]), ("B", kept))))

    # Rewire the other readers
    for name, pin in sorted(points["owed_loads"]):
        rewires.append(("connect", name, pin, owed_limit))
    for bit, name in enumerate(points["last"]):
        rewires.append(("connect", name, "D", data[bit]))
    ends = [("end", name, "D") for name in points["last"]]
    count = len(cells) + 1
    summary = ("summary", count, len(points["last"]), 0, 1, 0, 0)
    return [summary] + commands[:1] + ends + cells + commands[1:] + rewires


def write_patch(commands, path, source):
    """The edit list in the form that flow/eco_functional.tcl reads."""
    with open(path, "w") as handle:
        handle.write(f"# Generated by eco/rev2/priority_patch.py from {source}\n")
        for command in commands:
            fields = []
            for field in command:
                if isinstance(field, tuple):
                    items = [" ".join("{" + part + "}" for part in item) if isinstance(item, tuple)
                             else "{" + item + "}" for item in field]
                    fields.append("{" + " ".join("{" + item + "}" if " " in item else item for item in items) + "}")
                else:
                    fields.append("{" + str(field) + "}")
            handle.write(" ".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the completion priority patch of the base top")
    parser.add_argument("--netlist", required=True, help="the base top's synthesized or routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="edit list for flow/eco_functional.tcl")
    arguments = parser.parse_args()
    progress(f"reading {arguments.netlist}")
    library = eco_cones.read_liberty(arguments.liberty)
    design = Design(arguments.netlist, library)
    points = find_points(design)
    for key, value in points.items():
        progress(f"{key}: {value if len(value) < 12 or isinstance(value, str) else str(len(value)) + ' flip-flops'}")
    commands = build_patch(design, points)
    write_patch(commands, arguments.out, arguments.netlist)
    progress(f"wrote {arguments.out}: {commands[0][1]} cells, "
             f"{sum(1 for command in commands if command[0] == 'connect')} pins rewired")


if __name__ == "__main__":
    sys.exit(main())
