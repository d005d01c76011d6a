#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import copy
import fnmatch
import gzip
import hashlib
import heapq
import itertools
import pathlib
import random
import re
import subprocess
import sys
import tempfile
import threading

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A net is reused by its simulated value only where that value is 1 on at
# least this many patterns and 0 on as many, because two different functions
# that are almost never 1 (a wide equality, say) look alike on random
# patterns.
MIN_ONES = 8

FLOP = re.compile(r"^(DFFHQN|SDFH)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPEATER = re.compile(r"^(BUF|HB)")


# Liberty function text by cell and output pin, for the solver
FUNCTIONS = {}


def progress(text):
    print(f"eco_cones: {text}", flush=True)


# Liberty functions

def compile_function(text):
    """A Liberty function as Python source over the dict v of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def term():
        value = primary()
        while peek() not in (None, "+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    source = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function {text!r}")
    return source


def read_liberty(paths):
    """Input pins, output functions and pin directions of every cell."""
    opener_line = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                line = re.sub(r"/\*.*?\*/", "", line)
                group = opener_line.match(line)
                if group:
                    kind, name = group.groups()
                    stack.append([kind, name, {}])
                    if kind == "cell":
                        cells[name] = ([], {}, {})
                    line = line[group.end():]
                found = attribute.match(line)
                if found and stack and stack[-1][0] in ("pin", "bus"):
                    stack[-1][2][found.group(1)] = found.group(2).strip()
                for _ in range(line.count("{")):
                    stack.append(["", "", {}])
                for _ in range(line.count("}")):
                    kind, name, attributes = stack.pop()
                    if kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                        inputs, outputs, directions = cells[stack[-1][1]]
                        direction = attributes.get("direction")
                        directions[name] = direction
                        if direction == "input":
                            inputs.append(name)
                        elif direction == "output":
                            function = attributes.get("function")
                            outputs[name] = compile_function(function) if function else None
                            if function:
                                FUNCTIONS[(stack[-1][1], name)] = function
    return cells


def base_pin(pin):
    return pin.split("[")[0]


# Structural netlists

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in re.split(r",\s*", names):
                    name = net_name(name)
                    bits = [name] if high is None else \
                        [f"{name}[{bit}]" for bit in range(int(high), int(low) - (1 if int(high) >= int(low) else -1),
                                                              -1 if int(high) >= int(low) else 1)]
                    self.widths[name] = len(bits) if high is not None else 1
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
            if assign:
                left = self.expand(assign.group(1))
                right = self.expand(assign.group(2))
                self.assigns.extend(zip(left, right))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                raise ValueError(f"{path}: unparsed statement {statement[:120]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pin_name, expression = pin.groups()
                nets = self.expand(expression) if expression.strip() else []
                if len(nets) == 1:
                    pins[pin_name] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin_name}[{len(nets) - 1 - index}]"] = net
            self.instances[net_name(name)] = (master, pins)

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [part for part in re.split(r"\s*,\s*", expression[1:-1].strip()) if part]
            return [net for part in parts for net in self.expand(part)]
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width, base, digits = constant.groups()
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if expression.startswith("\\"):
            return [net_name(expression)]
        ranged = re.match(r"^(\S+?)\[(\d+):(\d+)\]$", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        name = expression
        if self.widths.get(name, 1) > 1:
            return [f"{name}[{bit}]" for bit in range(self.widths[name] - 1, -1, -1)]
        return [name]


# Logic simulation

# Weighted patterns
# Each eighth of the patterns draws its leaves 1 with its own probability.
# With even odds alone, a counter at zero or a full queue almost never
# occurred, and the arbiter's grant, which needs both, changed on no
# pattern at all. A weight of 1/2**k is the AND of k even draws.
WEIGHTS = (1, 1, -2, 2, -3, 3, -5, 5)
BLOCK = PATTERNS // len(WEIGHTS)


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, weight in enumerate(WEIGHTS):
        bits = generator.getrandbits(BLOCK)
        for _ in range(abs(weight) - 1):
            bits = bits | generator.getrandbits(BLOCK) if weight < 0 else bits & generator.getrandbits(BLOCK)
        value |= bits << (index * BLOCK)
    return value


class Simulation:
    """Bit-parallel values of every net, with flip-flop outputs, inputs and
    macro outputs as named random leaves."""

    def __init__(self, netlist, library, held, renamed=None, common=None):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.renamed = renamed or {}
        self.by_name = {}
        self.driver = {}
        self.leaf_key = {}
        for port in netlist.inputs:
            self.leaf_key[port] = f"port:{port}"
        for name, (master, pins) in netlist.instances.items():
            if PHYSICAL.match(master):
                continue
            self.by_name[name] = (master, pins)
            if FLOP.match(master):
                leaf = (common or {}).get(name) or self.renamed.get(name, name)
                self.leaf_key[pins["QN"]] = f"flop:{leaf}"
                continue
            inputs, outputs, directions = library[master]
            for pin, net in pins.items():
                if directions.get(base_pin(pin)) != "output" or not net:
                    continue
                if CLOCK_GATE.match(master) or outputs.get(pin) is not None:
                    self.driver[net] = (name, pin)
                else:
                    self.leaf_key[net] = f"macro:{name}/{pin}"
        self.aliases = dict(netlist.assigns)
        self.values = {}

    def value(self, net):
        # The search stack outgrows the netlist only through a loop
        stack = [net]
        limit = 4 * len(self.driver) + 10000
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if len(stack) > limit:
                raise ValueError(f"combinational loop through net {current}")
            if current in self.aliases:
                source = self.aliases[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current.startswith("1'b"):
                self.values[current] = MASK if current == "1'b1" else 0
            elif current in self.held:
                self.values[current] = MASK if self.held[current] else 0
            elif current in self.leaf_key or current not in self.driver:
                self.values[current] = leaf_value(self.leaf_key.get(current, f"open:{current}"))
            else:
                name, pin = self.driver[current]
                master, pins = self.by_name[name]
                if CLOCK_GATE.match(master):
                    self.values[current] = leaf_value(f"clock:{current}")
                else:
                    inputs, outputs, _ = self.library[master]
                    missing = [pins[input_pin] for input_pin in inputs
                               if input_pin in pins and pins[input_pin] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {input_pin: self.values[pins[input_pin]] for input_pin in inputs if input_pin in pins}
                    self.values[current] = eval(outputs[pin], {"M": MASK, "v": values})
            stack.pop()
        return self.values[net]

    def clock_enable(self, net):
        """The product of the clock gate enables between a clock pin and the
        clock's root, the gates passed, and the root."""
        enable = MASK
        gates = []
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            master, pins = self.by_name[name]
            if CLOCK_GATE.match(master):
                enable &= self.value(pins["ENA"])
                gates.append(name)
                net = pins["CLK"]
            elif REPEATER.match(master) and "A" in pins:
                net = pins["A"]
            else:
                break
        return enable, tuple(gates), net


def flops(netlist, renamed=None):
    renamed = renamed or {}
    return {renamed.get(name, name): (master, pins) for name, (master, pins) in netlist.instances.items()
            if FLOP.match(master)}


def next_state(simulation, pins):
    """The flip-flop's next QN value, with its clock gates as enables."""
    enable = simulation.clock_enable(pins["CLK"])[0]
    data = MASK ^ simulation.value(pins["D"])
    return (enable & data) | ((MASK ^ enable) & simulation.value(pins["QN"]))


def is_block(library, master):
    """A macro or hardened block, whose outputs the simulation takes as leaves."""
    return master in library and not FLOP.match(master) and not CLOCK_GATE.match(master) \
        and all(function is None for function in library[master][1].values())


def entropic(value):
    ones = bin(value).count("1")
    return MIN_ONES <= ones <= PATTERNS - MIN_ONES


UNNAMED = re.compile(r"^_\d+_$")


def pair_unnamed(patched, routed, library, held):
    """Pairs the patched netlist's unnamed flip-flops with routed ones of the
    same data and enable, since Yosys numbers them afresh in each run. Those
    of one number in both are taken first where that holds. The unpaired
    ones read one common value, because they often feed their own data (a
    counter's copy, say), and flip-flops that still look alike are paired in
    the order of their numbers."""
    def number(name):
        return int(name.strip("_"))

    patched_unnamed = sorted((name for name in flops(patched) if UNNAMED.match(name)), key=number)
    routed_unnamed = sorted((name for name in flops(routed) if UNNAMED.match(name)), key=number)
    renamed = {}
    same = set(patched_unnamed) & set(routed_unnamed)
    if same:
        patched_simulation = Simulation(patched, library, held)
        routed_simulation = Simulation(routed, library, held)
        for name in sorted(same, key=number):
            patched_pins = flops(patched)[name][1]
            routed_pins = flops(routed)[name][1]
            if patched_simulation.value(patched_pins["D"]) == routed_simulation.value(routed_pins["D"]) and \
                    patched_simulation.clock_enable(patched_pins["CLK"])[0] == \
                    routed_simulation.clock_enable(routed_pins["CLK"])[0]:
                renamed[name] = name
        progress(f"{len(renamed)} unnamed flip-flops keep their numbers")
    # Flip-flops of the same data and enable (two counters built alike,
    # say) are told apart by the named logic that reads them, because their
    # numbers need not follow the same order in both netlists
    order = None

    def by_readers(names, partners):
        nonlocal order
        if order is None:
            order = pair_by_readers(patched, routed, library, renamed)
        return order(names, partners)

    for _ in range(8):
        lone_patched = [name for name in patched_unnamed if name not in renamed]
        lone_routed = [name for name in routed_unnamed if name not in renamed.values()]
        if not lone_patched or not lone_routed:
            break
        common = {name: "unnamed" for name in lone_patched + lone_routed}
        patched_simulation = Simulation(patched, library, held, renamed, common)
        routed_simulation = Simulation(routed, library, held, None, common)
        patched_flops = flops(patched)
        routed_flops = flops(routed)
        candidates = {}
        for name in lone_routed:
            pins = routed_flops[name][1]
            key = (routed_simulation.value(pins["D"]), routed_simulation.clock_enable(pins["CLK"])[0])
            candidates.setdefault(key, []).append(name)
        wanted = {}
        for name in lone_patched:
            pins = patched_flops[name][1]
            key = (patched_simulation.value(pins["D"]), patched_simulation.clock_enable(pins["CLK"])[0])
            wanted.setdefault(key, []).append(name)
        paired = 0
        for key, names in wanted.items():
            partners = candidates.get(key, [])
            if len(partners) != len(names):
                continue
            if len(names) > 1:
                names, partners = by_readers(names, partners)
            for name, partner in zip(names, partners):
                renamed[name] = partner
                progress(f"flip-flop {name} paired with {partner} by its data and enable")
                paired += 1
        if not paired:
            break
    for name in patched_unnamed:
        if name not in renamed:
            renamed[name] = f"added{name}"
    return renamed


def readers(netlist, library):
    """The named flip-flops, outputs and block pins that each flip-flop's
    output reaches through logic, a clock gate's enable counting for the
    flip-flops behind the gate."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        if PHYSICAL.match(master) or master not in library:
            continue
        directions = library[master][2]
        for pin, net in pins.items():
            if FLOP.match(master) and pin in ("D", "SI", "SE", "CLK"):
                loads.setdefault(net, []).append((name, pin))
            elif not FLOP.match(master) and directions.get(base_pin(pin)) == "input":
                loads.setdefault(net, []).append((name, pin))
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append((None, left))
    outputs = set(netlist.outputs)

    def reach(net):
        found = set()
        seen = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in outputs:
                found.add(f"port:{current}")
            for name, pin in loads.get(current, []):
                if name is None:
                    following = [pin]
                else:
                    master, pins = netlist.instances[name]
                    if FLOP.match(master):
                        found.add(f"flop:{name}")
                        continue
                    if is_block(library, master):
                        found.add(f"block:{name}/{pin}")
                        continue
                    following = [net for out, net in pins.items()
                                 if library[master][2].get(base_pin(out)) == "output" and net]
                for net in following:
                    if net not in seen:
                        seen.add(net)
                        frontier.append(net)
        return found

    return reach


def pair_by_readers(patched, routed, library, renamed):
    """Orders look-alike flip-flops of both netlists by what reads them."""
    patched_reach = readers(patched, library)
    routed_reach = readers(routed, library)
    paired_routed = set(renamed.values())

    def named(items, mapping, known):
        result = set()
        for item in items:
            kind, _, name = item.partition(":")
            if kind == "flop" and UNNAMED.match(name):
                if name not in known:
                    continue
                name = mapping.get(name, name)
            result.add(f"{kind}:{name}")
        return frozenset(result)

    def order(names, partners):
        wanted = {name: named(patched_reach(patched.instances[name][1]["QN"]), renamed, renamed)
                  for name in names}
        offered = {name: named(routed_reach(routed.instances[name][1]["QN"]), {}, paired_routed)
                   for name in partners}
        # Take the pairing whose readers overlap most, where one stands out.
        # Synthesis and the timing ECO restructure the logic behind the
        # flip-flops, so their readers seldom match exactly.
        def overlap(name, partner):
            union = wanted[name] | offered[partner]
            return len(wanted[name] & offered[partner]) / len(union) if union else 0.0

        if len(names) > 6:
            progress(f"flip-flops {' '.join(names)} look alike, paired in number order")
            return names, partners
        scores = sorted(((sum(overlap(name, partner) for name, partner in zip(names, order)), order)
                         for order in itertools.permutations(partners)), reverse=True)
        if scores[0][0] - scores[1][0] < 0.01:
            progress(f"flip-flops {' '.join(names)} look alike by their readers too, paired in number order")
            return names, partners
        return names, list(scores[0][1])

    return order


def fan_in(simulation, nets, depth):
    """Nets within depth gates ahead of the given ones."""
    found = set()
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in found:
                continue
            found.add(net)
            if net in simulation.driver and net not in simulation.leaf_key:
                master, pins = simulation.by_name[simulation.driver[net][0]]
                if CLOCK_GATE.match(master):
                    continue
                following.extend(pins[pin] for pin in simulation.library[master][0] if pin in pins)
        frontier = following
    return found


def rectify(routed, simulation, patched, library, targets, ranked, realize, cost_of, commands, depth, banned):
    """Moves the loads of routed nets to patched nets where that mends end
    points, and returns the end point nets so mended."""
    def is_gate(master):
        return master in library and library[master][1] and not CLOCK_GATE.match(master) and not FLOP.match(master) \
            and all(source is not None for source in library[master][1].values())

    loads = {}
    for name, (master, pins) in simulation.by_name.items():
        if not is_gate(master):
            continue
        for pin in library[master][0]:
            if pin in pins:
                loads.setdefault(pins[pin], []).append(name)
    end_points = set()
    for name, (master, pins) in simulation.by_name.items():
        if is_gate(master):
            continue
        for pin, net in pins.items():
            if library[master][2].get(base_pin(pin)) == "input":
                end_points.add(net)
    end_points |= set(routed.outputs) | {right for left, right in routed.assigns}

    level = {}

    def level_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            driver = simulation.driver.get(current)
            master, pins = simulation.by_name[driver[0]] if driver else (None, None)
            if driver is None or current in simulation.leaf_key or not is_gate(master):
                level[current] = 0
                stack.pop()
                continue
            inputs = [pins[pin] for pin in library[master][0] if pin in pins]
            missing = [net for net in inputs if net not in level]
            if missing:
                stack.extend(missing)
                continue
            level[current] = 1 + max((level[net] for net in inputs), default=0)
            stack.pop()
        return level[net]

    def gate_level(name):
        master, pins = simulation.by_name[name]
        return max(level_of(pins[pin]) for pin in library[master][1] if pin in pins)

    def value_in(overlay, net):
        return overlay[net] if net in overlay else simulation.value(net)

    cut = set()

    def substitute(net, value):
        """The values that change when a net takes a new value."""
        overlay = {net: value}
        queue = [(gate_level(name), name) for name in set(loads.get(net, []))]
        heapq.heapify(queue)
        queued = {name for _, name in queue}
        while queue:
            _, name = heapq.heappop(queue)
            master, pins = simulation.by_name[name]
            inputs, outputs, _ = library[master]
            values = {pin: value_in(overlay, pins[pin]) for pin in inputs if pin in pins}
            for pin, source in outputs.items():
                if pin not in pins or pins[pin] in cut:
                    continue
                result = eval(source, {"M": MASK, "v": values})
                if result != simulation.value(pins[pin]):
                    overlay[pins[pin]] = result
                    for load in loads.get(pins[pin], []):
                        if load not in queued:
                            queued.add(load)
                            heapq.heappush(queue, (gate_level(load), load))
        return overlay

    def behind(net):
        """The end points that a net reaches."""
        found = set()
        seen = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in end_points:
                found.add(current)
            for name in loads.get(current, []):
                master, pins = simulation.by_name[name]
                for pin in library[master][1]:
                    if pin in pins and pins[pin] not in seen and pins[pin] not in cut:
                        seen.add(pins[pin])
                        frontier.append(pins[pin])
        return found

    def downstream(net):
        """Every net that a net reaches through logic, itself included."""
        seen = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for name in loads.get(current, []):
                master, pins = simulation.by_name[name]
                for pin in library[master][1]:
                    if pin in pins and pins[pin] not in seen:
                        seen.add(pins[pin])
                        frontier.append(pins[pin])
        return seen

    mended = set()
    candidates = [net for net in sorted(fan_in(simulation, targets, depth))
                  if net in simulation.driver and net not in simulation.leaf_key and net not in end_points
                  and is_gate(simulation.by_name[simulation.driver[net][0]][0])]
    reach = {net: behind(net) for net in candidates}
    while True:
        open_targets = {net: source for net, source in targets.items() if net not in mended}
        if not open_targets:
            break
        sources = [net for net in sorted(fan_in(patched, open_targets.values(), depth))
                   if entropic(patched.value(net))]
        difference = {net: simulation.value(net) ^ patched.value(source) for net, source in open_targets.items()}
        best = None
        tried = 0
        for x in candidates:
            if x in cut:
                continue
            reached = [net for net in reach[x] if net in difference]
            if not reached:
                continue
            banned.clear()
            banned.update(downstream(x))
            x_value = simulation.value(x)
            for y in sources:
                change = x_value ^ patched.value(y)
                # Some target behind x must differ only where x changes
                if not change or not any(difference[net] & ~change & MASK == 0 for net in reached):
                    continue
                cost = cost_of(y)
                if cost >= 10 ** 6:
                    continue
                tried += 1
                overlay = substitute(x, patched.value(y))
                fixed = []
                broken = False
                for net, value in overlay.items():
                    if net in end_points:
                        if net in open_targets and value == patched.value(open_targets[net]):
                            fixed.append(net)
                        else:
                            broken = True
                            break
                if broken or not fixed:
                    continue
                # A move must cost less than copying the cones of the end
                # points that it mends
                banned.clear()
                seen = set()
                direct = sum(cost_of(open_targets[net], seen) for net in fixed)
                banned.update(downstream(x))
                if cost >= direct:
                    continue
                if best is None or cost / len(fixed) < best[0] / len(best[3]):
                    best = (cost, x, y, fixed, overlay)
        progress(f"{len(candidates)} routed and {len(sources)} patched nets searched, {tried} substitutions tried")
        if best is None:
            break
        cost, x, y, fixed, overlay = best
        progress(f"loads of {x} move to patched {y}: {len(fixed)} end points mended, {cost} cells")
        banned.clear()
        banned.update(downstream(x))
        commands.append(("move", x, realize(y)))
        for changed, value in overlay.items():
            old = simulation.value(changed)
            for key in (old, MASK ^ old):
                if ranked.get(key, (0, "", True))[1] == changed:
                    del ranked[key]
            simulation.values[changed] = value
        cut.add(x)
        mended.update(fixed)
        reach = {net: behind(net) for net in candidates if net not in cut}
    return mended


# Proof of rarely sensitized end points
# Random patterns miss a change behind a wide equality (a register address,
# say), which is 1 on almost no pattern. Every end point behind a net that is
# rarely 1 or rarely 0 in the patched netlist is proved with z3 instead.

def smt_function(text):
    """A Liberty function as an SMT-LIB term over {pin} placeholders."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "false"
        elif token == "1":
            value = "true"
        else:
            value = "{" + token + "}"
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def term():
        value = primary()
        while peek() not in (None, "+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"(and {value} {primary()})"
        return value

    def xor():
        value = term()
        while peek() == "^":
            take()
            value = f"(xor {value} {term()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"(or {value} {xor()})"
        return value

    return expression()


def symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


# z3 limits
# A query that runs out of time answers unknown and counts as not proved. A
# trial merge gets less time, because a failed one only leaves two nets apart.
QUERY_TIMEOUT_MS = 20000
MERGE_TIMEOUT_MS = 1000
PROOF_TIMEOUT_S = 1800


class Solver:
    """One z3 process that answers one query at a time, so that the nets it
    has proved equal shape the definitions sent after them."""

    def __init__(self):
        self.lines = []
        self.sent = 0
        self.expired = False
        self.errors = tempfile.TemporaryFile(mode="w+")
        try:
            self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=self.errors, text=True)
        except OSError as error:
            raise SystemExit(f"eco_cones: z3 did not start: {error}")
        self.timer = threading.Timer(PROOF_TIMEOUT_S, self.expire)
        self.timer.daemon = True
        self.timer.start()

    def expire(self):
        self.expired = True
        self.process.kill()

    def check(self, assertion, timeout_ms):
        """sat, unsat or unknown for one assertion in its own scope."""
        commands = self.lines[self.sent:] + [f"(set-option :timeout {timeout_ms})", "(push 1)",
                                             f"(assert {assertion})", "(check-sat)", "(pop 1)"]
        self.sent = len(self.lines)
        try:
            self.process.stdin.write("\n".join(commands) + "\n")
            self.process.stdin.flush()
            answer = self.process.stdout.readline().strip()
        except OSError:
            answer = ""
        if answer in ("sat", "unsat", "unknown"):
            return answer
        self.close()
        if self.expired:
            raise SystemExit(f"eco_cones: z3 did not finish within {PROOF_TIMEOUT_S} s")
        self.errors.seek(0)
        raise SystemExit(f"eco_cones: z3 gave no answer: {answer[:300]} {self.errors.read()[:300]}")

    def close(self):
        self.timer.cancel()
        try:
            self.process.stdin.close()
        except OSError:
            pass
        self.process.kill()
        self.process.wait()
        self.errors.close()


class Formulas:
    """SMT-LIB definitions of the nets of one simulated netlist.

    A gate whose term is already defined, on either side, takes that
    definition. On the side with a partner, a gate whose simulated value
    matches a partner net, or its complement, takes the partner's term once
    z3 proves the two equal. Synthesis and the timing ECO restructure the
    logic, and without these merges z3 ran past its time on the miters of
    whole cones."""

    def __init__(self, simulation, side, leaves, solver, terms, partner=None):
        self.simulation = simulation
        self.side = side
        self.leaves = leaves
        self.solver = solver
        self.terms = terms
        self.partner = partner
        self.defined = {}
        self.by_value = {}
        self.tried = 0
        self.merged = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = symbol(key)
            self.solver.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def define(self, net, term, inputs):
        """The term that stands for a gate's output net."""
        if term in inputs or term in self.terms:
            return self.terms.get(term, term)
        name = symbol(f"{self.side}:{net}")
        self.solver.lines.append(f"(define-fun {name} () Bool {term})")
        self.terms[term] = name
        value = self.simulation.value(net)
        if self.partner is None:
            self.by_value.setdefault(value, name)
            return name

        # Try the partner net of the same or the complemented value
        for key, negated in ((value, False), (MASK ^ value, True)):
            if key not in self.partner.by_value:
                continue
            other = self.partner.by_value[key]
            candidate = f"(not {other})" if negated else other
            self.tried += 1
            if self.solver.check(f"(not (= {name} {candidate}))", MERGE_TIMEOUT_MS) == "unsat":
                self.merged += 1
                self.terms[term] = candidate
                return candidate
            break
        return name

    def net(self, net):
        simulation = self.simulation
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            if current in simulation.aliases:
                source = simulation.aliases[current]
                if source not in self.defined:
                    stack.append(source)
                    continue
                self.defined[current] = self.defined[source]
            elif current.startswith("1'b"):
                self.defined[current] = "true" if current == "1'b1" else "false"
            elif current in simulation.held:
                self.defined[current] = "true" if simulation.held[current] else "false"
            elif current in simulation.leaf_key or current not in simulation.driver:
                self.defined[current] = self.leaf(simulation.leaf_key.get(current, f"open:{current}"))
            else:
                name, pin = simulation.driver[current]
                master, pins = simulation.by_name[name]
                if CLOCK_GATE.match(master):
                    self.defined[current] = self.leaf(f"clock:{self.side}:{current}")
                else:
                    inputs = [pins[input_pin] for input_pin in simulation.library[master][0] if input_pin in pins]
                    missing = [input_net for input_net in inputs if input_net not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {input_pin: self.defined[pins[input_pin]]
                              for input_pin in simulation.library[master][0] if input_pin in pins}
                    term = smt_function(FUNCTIONS[(master, pin)]).format(**values)
                    self.defined[current] = self.define(current, term, set(values.values()))
            stack.pop()
        return self.defined[net]

    def state(self, pins):
        """The next QN value of a flip-flop, with its clock gates as enables."""
        simulation = self.simulation
        gates = simulation.clock_enable(pins["CLK"])[1]
        enables = [self.net(simulation.by_name[gate][1]["ENA"]) for gate in gates]
        enable = "true" if not enables else enables[0] if len(enables) == 1 else f"(and {' '.join(enables)})"
        output = self.net(pins["QN"])
        return f"(ite {enable} (not {self.net(pins['D'])}) {output})"


def rare_nets(simulation):
    """Gate outputs of the simulated netlist that are rarely 1 or rarely 0."""
    found = set()
    for net, (name, pin) in simulation.driver.items():
        if net in simulation.values and net not in simulation.leaf_key and not entropic(simulation.values[net]):
            found.add(net)
    return found


def behind_nets(netlist, library, nets):
    """Flip-flops, block input pins and outputs that the given nets reach
    through logic."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        if PHYSICAL.match(master) or master not in library:
            continue
        for pin, net in pins.items():
            if FLOP.match(master):
                if pin in ("D", "CLK"):
                    loads.setdefault(net, []).append((name, pin))
            elif library[master][2].get(base_pin(pin)) == "input":
                loads.setdefault(net, []).append((name, pin))
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append((None, left))
    outputs = set(netlist.outputs)
    flops_found, pins_found, ports_found = set(), set(), set()
    seen = set(nets)
    frontier = list(nets)
    while frontier:
        current = frontier.pop()
        if current in outputs:
            ports_found.add(current)
        for name, pin in loads.get(current, []):
            if name is None:
                following = [pin]
            else:
                master, pins = netlist.instances[name]
                if FLOP.match(master):
                    flops_found.add(name)
                    continue
                if is_block(library, master):
                    pins_found.add((name, pin))
                    continue
                following = [net for out, net in pins.items()
                             if library[master][2].get(base_pin(out)) == "output" and net]
            for net in following:
                if net not in seen:
                    seen.add(net)
                    frontier.append(net)
    return flops_found, pins_found, ports_found, seen


def prove(checks, left, right, label, quiet=False):
    """The checks that z3 cannot prove equal. Each check is a name and a
    pair of functions that give the term of each side."""
    if not checks:
        return []
    if not quiet:
        progress(f"{label}: proving {len(checks)} end points behind rare nets with z3")
    solver = Solver()
    leaves = {}
    terms = {}
    left_formulas = Formulas(left, "a", leaves, solver, terms)
    right_formulas = Formulas(right, "b", leaves, solver, terms, partner=left_formulas)

    # Define each end point's cones, left side first, then ask for a difference
    results = []
    for index, (name, left_term, right_term) in enumerate(checks, 1):
        left_value = left_term(left_formulas)
        right_value = right_term(right_formulas)
        results.append(solver.check(f"(not (= {left_value} {right_value}))", QUERY_TIMEOUT_MS))
        if not quiet and (index % 100 == 0 or index == len(checks)):
            progress(f"{label}: {index} of {len(checks)} end points answered, "
                     f"{right_formulas.merged} of {right_formulas.tried} net pairs merged")
    solver.close()

    failed = [name for (name, _, _), result in zip(checks, results) if result != "unsat"]
    unknown = sum(1 for result in results if result == "unknown")
    if not quiet:
        progress(f"{label}: {len(checks) - len(failed)} proved equal, {len(failed) - unknown} differ, "
                 f"{unknown} unknown")
    return failed


def check_patch(routed, patched, patched_simulation, patched_flops, outputs, library, held, commands, inserted,
                rare_checked):
    """The end points at which the routed netlist with the patch applied
    differs from the patched synthesis."""
    result = copy.copy(routed)
    instances = dict(routed.instances)
    groups = {}
    moves = {}
    for command in commands:
        kind = command[0]
        if kind == "siblings":
            groups[command[1]] = command[2]
        elif kind == "cell":
            _, name, master, connections = command
            instances[name] = (master, dict(connections))
        elif kind == "flop":
            _, name, master, data, output, group = command
            clock = instances[groups[group][0]][1]["CLK"]
            instances[name] = (master, {"CLK": clock, "D": data, "QN": output, "SE": "scan_en"})
        elif kind == "clock":
            _, name, group = command
            master, pins = instances[name]
            instances[name] = (master, dict(pins, CLK=instances[groups[group][0]][1]["CLK"]))
        elif kind == "move":
            moves[command[1]] = command[2]
        elif kind == "connect":
            _, name, pin, net = command
            master, pins = instances[name]
            instances[name] = (master, dict(pins, **{pin: net}))
        elif kind == "remove":
            del instances[command[1]]
    for name, (master, pins) in list(instances.items()):
        if PHYSICAL.match(master):
            continue
        if FLOP.match(master):
            inputs = ("D", "CLK", "SE", "SI")
        else:
            inputs = [pin for pin in pins if library[master][2].get(base_pin(pin)) == "input"]
        if any(pins.get(pin) in moves for pin in inputs):
            instances[name] = (master, {pin: moves.get(net, net) if pin in inputs else net
                                        for pin, net in pins.items()})
    result.instances = instances
    result.assigns = [(left, moves.get(right, right)) for left, right in routed.assigns]
    for command in commands:
        if command[0] == "port":
            result.assigns = [(left, right) for left, right in result.assigns if left != command[1]]
            result.assigns.append((command[1], command[2]))
    simulation = Simulation(result, library, held)
    mismatches = []
    for name, (master, pins) in patched_flops.items():
        if name not in instances:
            mismatches.append(f"flip-flop {name}, missing")
        elif next_state(simulation, instances[name][1]) != next_state(patched_simulation, pins):
            mismatches.append(f"flip-flop {name}")
    for name, (master, pins) in patched_simulation.by_name.items():
        if not is_block(library, master):
            continue
        for pin, net in pins.items():
            if library[master][2].get(base_pin(pin)) == "input" and not base_pin(pin).lower().endswith("clk") \
                    and not any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in inserted) \
                    and simulation.value(instances[name][1][pin]) != patched_simulation.value(net):
                mismatches.append(f"macro pin {name}/{pin}")
    for port in outputs:
        if simulation.value(port) != patched_simulation.value(port):
            mismatches.append(f"output {port}")
    progress(f"patched routed netlist simulated: {len(mismatches)} end points differ from the patched synthesis")
    if mismatches:
        return mismatches

    # Prove the end points behind rare nets on the patched routed netlist
    rare_flops, rare_pins, rare_ports = rare_checked
    checks = []
    for name in sorted(rare_flops):
        if name in patched_flops and name in instances:
            checks.append((f"flip-flop {name}", lambda formulas, pins=patched_flops[name][1]: formulas.state(pins),
                           lambda formulas, pins=instances[name][1]: formulas.state(pins)))
    for name, pin in sorted(rare_pins):
        checks.append((f"macro pin {name}/{pin}",
                       lambda formulas, net=patched_simulation.by_name[name][1][pin]: formulas.net(net),
                       lambda formulas, net=instances[name][1][pin]: formulas.net(net)))
    for port in sorted(rare_ports):
        checks.append((f"output {port}", lambda formulas, net=port: formulas.net(net),
                       lambda formulas, net=port: formulas.net(net)))
    return prove(checks, patched_simulation, simulation, "patched synthesis against patched routed")


def main():
    parser = argparse.ArgumentParser(description="Writes the functional patch of a routed netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the base's routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="patch file for flow/eco_functional.tcl")
    parser.add_argument("--limit", type=int, default=200, help="most cells the patch may add")
    parser.add_argument("--depth", type=int, default=10, help="gate levels searched for nets to move")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*", "*/scan_in*"],
                        help="outputs and block pins (INSTANCE/PIN) that scan stitching drives at layout")
    arguments = parser.parse_args()

    # Read the cells and both netlists
    progress("reading Liberty")
    library = read_liberty(arguments.liberty)
    progress(f"{len(library)} cells read")
    progress(f"reading {arguments.patched}")
    patched = Netlist(arguments.patched)
    progress(f"reading {arguments.routed}")
    routed = Netlist(arguments.routed)
    for netlist in (patched, routed):
        unknown = sorted({master for master, _ in netlist.instances.values()
                          if master not in library and not PHYSICAL.match(master)})
        if unknown:
            raise SystemExit(f"eco_cones: {netlist.path} has cells without Liberty: {' '.join(unknown)}")

    # Hold scan and test inputs at their functional values
    held = {"scan_en": 0, "test_mode": 0}

    # Pair the flip-flops
    renamed = pair_unnamed(patched, routed, library, held)
    patched_flops = flops(patched, renamed)
    routed_flops = flops(routed)
    patched_simulation = Simulation(patched, library, held, renamed)
    routed_simulation = Simulation(routed, library, held)
    progress(f"flip-flops: {len(patched_flops)} patched, {len(routed_flops)} routed")

    # Compare every end point
    # An end point whose function changes only on rare input values can look
    # unchanged here. Sign-off's equivalence check of the result finds that.
    added_flops = sorted(set(patched_flops) - set(routed_flops))
    removed_flops = sorted(set(routed_flops) - set(patched_flops))
    changed_flops = []
    moved_clocks = []
    for name in sorted(set(patched_flops) & set(routed_flops)):
        patched_pins = patched_flops[name][1]
        routed_pins = routed_flops[name][1]
        if next_state(patched_simulation, patched_pins) == next_state(routed_simulation, routed_pins):
            continue
        changed_flops.append(name)
        if patched_simulation.clock_enable(patched_pins["CLK"])[0] != \
                routed_simulation.clock_enable(routed_pins["CLK"])[0]:
            moved_clocks.append(name)
    compared_outputs = [port for port in patched.outputs
                        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted)]
    changed_outputs = [port for port in compared_outputs
                       if port in routed.outputs and patched_simulation.value(port) != routed_simulation.value(port)]
    missing_outputs = [port for port in patched.outputs if port not in routed.outputs]
    if missing_outputs:
        raise SystemExit(f"eco_cones: outputs not in the routed netlist: {' '.join(missing_outputs)}")
    changed_macro_pins = []
    for name, (master, pins) in patched_simulation.by_name.items():
        if not is_block(library, master):
            continue
        directions = library[master][2]
        routed_pins = routed_simulation.by_name[name][1]
        for pin, net in pins.items():
            if directions.get(base_pin(pin)) != "input" or base_pin(pin).lower().endswith("clk") \
                    or any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in arguments.inserted):
                continue
            if patched_simulation.value(net) != routed_simulation.value(routed_pins[pin]):
                changed_macro_pins.append((name, pin))
    # Prove the end points behind rare nets
    rare = rare_nets(patched_simulation)
    rare_flops, rare_pins, rare_ports, tainted = behind_nets(patched, library, rare)
    rare_flops = {renamed.get(name, name) for name in rare_flops}
    rare_pins = {(name, pin) for name, pin in rare_pins
                 if not base_pin(pin).lower().endswith("clk")
                 and not any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in arguments.inserted)}
    rare_ports &= set(compared_outputs)
    progress(f"{len(rare)} rare nets reach {len(rare_flops)} flip-flops, {len(rare_pins)} block pins "
             f"and {len(rare_ports)} outputs")
    checks = []
    for name in sorted(rare_flops & set(routed_flops) - set(changed_flops)):
        checks.append((("flop", name), lambda formulas, pins=patched_flops[name][1]: formulas.state(pins),
                       lambda formulas, pins=routed_flops[name][1]: formulas.state(pins)))
    for name, pin in sorted(rare_pins - set(changed_macro_pins)):
        checks.append((("pin", name, pin),
                       lambda formulas, net=patched_simulation.by_name[name][1][pin]: formulas.net(net),
                       lambda formulas, net=routed_simulation.by_name[name][1][pin]: formulas.net(net)))
    for port in sorted(rare_ports - set(changed_outputs)):
        if port in routed.outputs:
            checks.append((("port", port), lambda formulas, net=port: formulas.net(net),
                           lambda formulas, net=port: formulas.net(net)))
    proved_changed = set()
    for check in prove(checks, patched_simulation, routed_simulation, "patched against routed"):
        proved_changed.add(check)
        if check[0] == "flop":
            name = check[1]
            changed_flops.append(name)
            if patched_simulation.clock_enable(patched_flops[name][1]["CLK"])[0] != \
                    routed_simulation.clock_enable(routed_flops[name][1]["CLK"])[0]:
                moved_clocks.append(name)
        elif check[0] == "pin":
            changed_macro_pins.append(check[1:])
        else:
            changed_outputs.append(check[1])
    rare_checked = (rare_flops | set(changed_flops) | set(added_flops), rare_pins | set(changed_macro_pins),
                    rare_ports | set(changed_outputs))

    progress(f"end points changed: {len(changed_flops)} flip-flops ({len(moved_clocks)} with a new enable), "
             f"{len(changed_outputs)} outputs, {len(changed_macro_pins)} macro pins; "
             f"flip-flops added {len(added_flops)}, removed {len(removed_flops)}")
    for name in changed_flops + added_flops:
        progress(f"  flip-flop {name}")

    # Index the routed data nets by value
    # Each net is ranked by the repeaters and inverters between it and the
    # gate or flip-flop that makes its value, a hold delay cell counting as
    # four. A copy behind hold delay cells in front of a macro arrived up to
    # 200 ps after the flip-flop's own output, so the earliest copy is taken
    # even where its polarity costs a new inverter, which counts as one.
    clock_roots = {routed_simulation.clock_enable(pins["CLK"])[2] for _, pins in routed_flops.values()}
    progress(f"clock roots: {' '.join(sorted(clock_roots))}")

    def lateness(net):
        rank = 0
        while net in routed_simulation.driver and net not in routed_simulation.leaf_key:
            master, pins = routed_simulation.by_name[routed_simulation.driver[net][0]]
            if master.startswith("HB"):
                rank += 4
            elif REPEATER.match(master) or master.startswith("INV"):
                rank += 1
            else:
                break
            net = pins["A"]
        return rank

    ranked = {}
    routed_nets = set(routed_simulation.driver) | set(routed_simulation.leaf_key)
    for net in sorted(routed_nets):
        _, gates, root = routed_simulation.clock_enable(net)
        if gates or root in clock_roots:
            continue
        value = routed_simulation.value(net)
        if not entropic(value):
            continue
        rank = lateness(net)
        for key, polarity, cost in ((value, True, rank), (MASK ^ value, False, rank + 1)):
            if key not in ranked or cost < ranked[key][0] or (cost == ranked[key][0] and polarity and not ranked[key][2]):
                ranked[key] = (cost, net, polarity)
    progress(f"{len(ranked)} routed values indexed")

    # Copy the cones
    commands = []
    counts = {"cells": 0, "nets": 0, "reused": 0, "inverted": 0}
    realized = {}

    def new_net():
        counts["nets"] += 1
        return f"{arguments.prefix}_net_{counts['nets']}"

    def new_cell():
        counts["cells"] += 1
        return f"{arguments.prefix}_cell_{counts['cells']}"

    added_flop_nets = {name: new_net() for name in added_flops}

    # A routed net of the same simulated value is reused only once z3 proves
    # it equal where the patched net lies behind a rare net. Taken on its
    # value alone, a copy of N's reset term read a routed net that differed
    # only on a register write.
    reuse_proofs = {}

    def reusable(net, routed_net, inverted):
        if net not in tainted:
            return True
        key = (net, routed_net, inverted)
        if key not in reuse_proofs:
            check = (net, lambda formulas: formulas.net(net),
                     lambda formulas: f"(not {formulas.net(routed_net)})" if inverted else formulas.net(routed_net))
            reuse_proofs[key] = not prove([check], patched_simulation, routed_simulation, "reuse", quiet=True)
        return reuse_proofs[key]

    def realize(net):
        """A routed net with the patched net's value, made where none exists."""
        if net in realized and realized[net] not in banned:
            return realized[net]
        key = patched_simulation.leaf_key.get(net, "")
        value = patched_simulation.value(net)
        if key.startswith("flop:"):
            name = key[len("flop:"):]
            result = routed_flops[name][1]["QN"] if name in routed_flops else added_flop_nets[name]
        elif key.startswith("port:"):
            result = key[len("port:"):]
        elif net.startswith("1'b"):
            result = new_net()
            master = "TIEHIx1_ASAP7_75t_L" if net == "1'b1" else "TIELOx1_ASAP7_75t_L"
            commands.append(("cell", new_cell(), master, (("H" if net == "1'b1" else "L", result),)))
        elif entropic(value) and ranked.get(value, (0, "", False))[2] and ranked[value][1] not in banned \
                and reusable(net, ranked[value][1], False):
            result = ranked[value][1]
            counts["reused"] += 1
        elif entropic(value) and value in ranked and not ranked[value][2] and ranked[value][1] not in banned \
                and reusable(net, ranked[value][1], True):
            result = new_net()
            counts["inverted"] += 1
            commands.append(("cell", new_cell(), "INVx1_ASAP7_75t_R", (("A", ranked[value][1]), ("Y", result))))
        elif net in patched_simulation.driver:
            name, pin = patched_simulation.driver[net]
            master, pins = patched_simulation.by_name[name]
            if CLOCK_GATE.match(master):
                raise SystemExit(f"eco_cones: a data cone reaches the clock gate {name}")
            inputs, outputs, _ = library[master]
            connections = [(input_pin, realize(pins[input_pin])) for input_pin in inputs if input_pin in pins]
            result = new_net()
            connections.append((pin, result))
            commands.append(("cell", new_cell(), master, tuple(connections)))
        else:
            raise SystemExit(f"eco_cones: no source for net {net} ({key or 'undriven'})")
        realized[net] = result
        return result

    # Routed nets that the cone being copied must not read, because they lie
    # behind the net whose loads it takes
    banned = set()

    def cost_of(net, seen=None):
        """Cells that realize() would add for a patched net."""
        seen = set() if seen is None else seen
        if (net in realized and realized[net] not in banned) or net in seen:
            return 0
        seen.add(net)
        key = patched_simulation.leaf_key.get(net, "")
        value = patched_simulation.value(net)
        if key.startswith(("flop:", "port:")):
            return 0
        if net.startswith("1'b"):
            return 1
        if entropic(value) and value in ranked and ranked[value][1] not in banned \
                and reusable(net, ranked[value][1], not ranked[value][2]):
            return 0 if ranked[value][2] else 1
        if net not in patched_simulation.driver:
            return 10 ** 6
        name, _ = patched_simulation.driver[net]
        master, pins = patched_simulation.by_name[name]
        if CLOCK_GATE.match(master):
            return 10 ** 6
        return 1 + sum(cost_of(pins[pin], seen) for pin in library[master][0] if pin in pins)

    # Add flip-flops on the clock leaves of routed ones with the same enable
    # The flow script picks the nearest flip-flop of the group named
    routed_by_enable = {}
    for name, (master, pins) in sorted(routed_flops.items()):
        routed_by_enable.setdefault(routed_simulation.clock_enable(pins["CLK"])[0], []).append(name)
    groups = {}

    def group_of(enable):
        if enable not in groups:
            groups[enable] = f"group_{len(groups) + 1}"
            commands.append(("siblings", groups[enable], tuple(routed_by_enable[enable])))
        return groups[enable]

    def cell(master, connections, output):
        net = new_net()
        commands.append(("cell", new_cell(), master, tuple(connections) + ((output, net),)))
        return net

    # A clock enable that no routed leaf has becomes a load enable
    # The flip-flop then stays on, or moves to, the leaf of the tightest routed
    # enable that covers the new one, and takes the new data only while the
    # new enable is high.
    enable_nets = {}

    def enable_net(pins):
        gates = patched_simulation.clock_enable(pins["CLK"])[1]
        if gates not in enable_nets:
            nets = [realize(patched_simulation.by_name[gate][1]["ENA"]) for gate in gates]
            net = nets[0]
            for other in nets[1:]:
                net = cell("AND2x2_ASAP7_75t_R", (("A", net), ("B", other)), "Y")
            enable_nets[gates] = (net, cell("INVx1_ASAP7_75t_R", (("A", net),), "Y"))
        return enable_nets[gates]

    def held_data(pins, output):
        enable, disable = enable_net(pins)
        state = cell("INVx1_ASAP7_75t_R", (("A", output),), "Y")
        data = realize(pins["D"])
        return cell("AO22x1_ASAP7_75t_R", (("A1", enable), ("A2", data), ("B1", disable), ("B2", state)), "Y")

    def clocking(name, pins, current, output):
        """The enable group to join, if any, and the data net of a flip-flop."""
        enable = patched_simulation.clock_enable(pins["CLK"])[0]
        if enable in routed_by_enable:
            return group_of(enable), realize(pins["D"])
        if current is not None and enable & ~current & MASK == 0:
            return None, held_data(pins, output)
        covering = [other for other in routed_by_enable if enable & ~other & MASK == 0]
        if not covering:
            raise SystemExit(f"eco_cones: no routed clock enable covers the new one of {name}")
        tightest = min(covering, key=lambda other: bin(other).count("1"))
        return group_of(tightest), held_data(pins, output)

    # Give a routed clock gate the patched enable where that serves
    # Where every flip-flop behind a gate enable's net has the same new
    # enable, and the patched gate nearest to them gives it with the routed
    # gates above, the gate's enable pin takes the patched enable net and
    # the clock tree stays as it is.
    gate_targets = {}
    by_enable_net = {}
    for name, (master, pins) in routed_flops.items():
        gates = routed_simulation.clock_enable(pins["CLK"])[1]
        if gates:
            by_enable_net.setdefault(routed_simulation.by_name[gates[0]][1]["ENA"], []).append(name)
    for net, names in sorted(by_enable_net.items()):
        if not all(name in moved_clocks for name in names):
            continue
        sources = set()
        fits = True
        for name in names:
            patched_gates = patched_simulation.clock_enable(patched_flops[name][1]["CLK"])[1]
            routed_gates = routed_simulation.clock_enable(routed_flops[name][1]["CLK"])[1]
            if not patched_gates:
                fits = False
                break
            source = patched_simulation.by_name[patched_gates[0]][1]["ENA"]
            upper = MASK
            for gate in routed_gates[1:]:
                upper &= routed_simulation.value(routed_simulation.by_name[gate][1]["ENA"])
            if patched_simulation.value(source) & upper != \
                    patched_simulation.clock_enable(patched_flops[name][1]["CLK"])[0]:
                fits = False
                break
            sources.add(patched_simulation.value(source))
            gate_targets.setdefault(net, source)
        if fits and len(sources) == 1:
            moved_clocks = [name for name in moved_clocks if name not in names]
        else:
            gate_targets.pop(net, None)
    if gate_targets:
        progress(f"{len(gate_targets)} clock gate enables take patched nets")

    flop_data = {}
    for name in added_flops:
        master, pins = patched_flops[name]
        group, data = clocking(name, pins, None, added_flop_nets[name])
        scan_master = re.sub(r"^DFFHQN", "SDFH", master)
        counts["cells"] += 1
        commands.append(("flop", name, scan_master, data, added_flop_nets[name], group))
    for name in moved_clocks:
        pins = patched_flops[name][1]
        current = routed_simulation.clock_enable(routed_flops[name][1]["CLK"])[0]
        group, flop_data[name] = clocking(name, pins, current, routed_flops[name][1]["QN"])
        if group is not None:
            commands.append(("clock", name, group))

    # Name the changed end points for the slack report
    for name in changed_flops:
        commands.append(("end", name, "D"))
    for name, pin in changed_macro_pins:
        commands.append(("end", name, pin))

    # Look for routed nets whose loads can take a patched net instead
    # A net qualifies when, with the patched value in its place, every end
    # point behind it matches the patched netlist. The cheapest such nets
    # are taken one at a time, which often leaves only a small new cone to
    # copy in front of an existing one.
    targets = {}
    for name in changed_flops:
        if name not in moved_clocks:
            targets[routed_flops[name][1]["D"]] = patched_flops[name][1]["D"]
    for name, pin in changed_macro_pins:
        targets[routed_simulation.by_name[name][1][pin]] = patched_simulation.by_name[name][1][pin]
    targets.update(gate_targets)
    targets = {net: source for net, source in targets.items()
               if routed_simulation.value(net) != patched_simulation.value(source)}
    rectified = rectify(routed, routed_simulation, patched_simulation, library, targets, ranked, realize, cost_of,
                        commands, arguments.depth, banned)
    banned.clear()
    progress(f"{len(rectified)} of {len(targets)} end points mended by moving loads to patched nets")

    # Copy the rest of the changed end points' cones
    for net, source in gate_targets.items():
        if net in targets and net not in rectified:
            enable = realize(source)
            for name, (master, pins) in sorted(routed_simulation.by_name.items()):
                if CLOCK_GATE.match(master) and pins.get("ENA") == net:
                    commands.append(("connect", name, "ENA", enable))
    for name in changed_flops:
        if name in flop_data:
            commands.append(("connect", name, "D", flop_data[name]))
        elif (routed_flops[name][1]["D"] in targets or ("flop", name) in proved_changed) \
                and routed_flops[name][1]["D"] not in rectified:
            commands.append(("connect", name, "D", realize(patched_flops[name][1]["D"])))
    for port in changed_outputs:
        commands.append(("port", port, realize(port)))
    for name, pin in changed_macro_pins:
        routed_net = routed_simulation.by_name[name][1][pin]
        if (routed_net in targets or ("pin", name, pin) in proved_changed) and routed_net not in rectified:
            commands.append(("connect", name, pin, realize(patched_simulation.by_name[name][1][pin])))
    for name in removed_flops:
        commands.append(("remove", name))

    progress(f"patch: {counts['cells']} cells and {counts['nets']} nets added, {counts['reused']} routed nets "
             f"reused and {counts['inverted']} inverted")
    if counts["cells"] > arguments.limit:
        raise SystemExit(f"eco_cones: the patch adds {counts['cells']} cells, over the limit of {arguments.limit}")

    # Simulate the patched routed netlist against the patched synthesis
    mismatches = check_patch(routed, patched, patched_simulation, patched_flops, compared_outputs, library, held,
                             commands, arguments.inserted, rare_checked)
    if mismatches:
        for mismatch in mismatches[:20]:
            progress(f"  mismatch at {mismatch}")
        raise SystemExit(f"eco_cones: the patched routed netlist differs from the patched synthesis "
                         f"at {len(mismatches)} end points")
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by flow/eco_cones.py from {arguments.patched} and {arguments.routed}\n")
        moves = sum(1 for command in commands if command[0] == "move")
        handle.write(f"summary {counts['cells']} {len(changed_flops)} {len(changed_outputs) + len(changed_macro_pins)} "
                     f"{len(added_flops)} {len(removed_flops)} {moves}\n")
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
    progress(f"wrote {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
