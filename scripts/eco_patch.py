#!/usr/bin/env python3
"""Functional patch of a routed database from a resynthesized netlist.

Both netlists are simulated on the same random values of their registers,
ports and macro outputs. A register of the new netlist whose next state
differs from the database's, or that the database lacks, is changed, and its
fan-in cone is copied from the new netlist until it reaches a net whose
values some database net already has. The copied cells and the rewired
register inputs are written as a list of edits for the layout stage, which
also sweeps the cells that then drive nothing."""
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# Patterns: half of them uniform, a quarter with one bit in eight high and a
# quarter with one in eight low, so that wide decodes (an address, a count at
# its top) are hit too.
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
# fewest patterns on each value for a net to be matched by its values alone
RARE = 1


def fail(message):
    print(f"ERROR: eco_patch: {message}")
    sys.exit(1)


# Liberty: each cell's output functions, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head.split("timing", 1)[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    """A Liberty function as Python over big integers, in terms of pin names:
    ! and ' invert, ^ binds before * (or a space), and * before + or |."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&|+^]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(M ^ {factor()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            fail(f"unreadable function {text}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def and_term():
        result = xor_term()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_term()})"
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {and_term()})"
        return result

    body = expression()
    if position != len(tokens):
        fail(f"unread tail in function {text}")
    return eval("lambda v, M: " + body)


# Flat structural Verilog

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(expression, buses):
    """Single-bit net names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, buses)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    ranged = re.fullmatch(r"(\\\S+\s|[\w.$]+)\[(\d+):(\d+)\]", expression)
    if ranged:
        base = unescape(ranged.group(1))
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    name = unescape(expression)
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.find(" ", index)
            end = len(text) if end == -1 else end
            current += text[index:end + 1]
            index = end + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    body = text[start.end():text.index("\nendmodule", start.end())]
    body = re.sub(r"//[^\n]*", "", body)
    statements = []
    current = ""
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = re.search(r"\s", body[index:])
            end = index + (end.start() if end else len(body) - index)
            current += body[index:end + 1]
            index = end + 1
            continue
        if char == ";":
            statements.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    ports, buses, instances, assigns = {}, {}, [], []
    for statement in statements:
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = unescape(name)
                if not name:
                    continue
                if declaration.group(2):
                    buses[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left, right))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            if statement and not statement.startswith(("(", "`")):
                fail(f"unparsed statement in {path}: {statement[:80]}")
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3), re.S):
            connections[pin] = net
        instances.append((instance.group(1), unescape(instance.group(2)), connections))
    port_bits = {}
    for name, direction in ports.items():
        for bit in expand(name, buses):
            port_bits[bit] = direction
    netlist = {"ports": port_bits, "cells": {}, "alias": {}}
    for left, right in assigns:
        for a, b in zip(expand(left, buses), expand(right, buses)):
            netlist["alias"][a] = b
    for master, name, connections in instances:
        pins = {}
        for pin, net in connections.items():
            bits = expand(net, buses)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
        netlist["cells"][name] = (master, pins)
    return netlist


def register_key(name):
    """A register's name without the synthesis suffix of its kind."""
    return re.sub(r"\$_\w+_$", "", name)


class Design:
    """A netlist simulated on random values of its state and inputs."""

    def __init__(self, netlist, liberty, held, seed_of):
        self.netlist = netlist
        self.liberty = liberty
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.values = {}
        alias = netlist["alias"]
        self.resolve = lambda net: alias.get(net, net)
        for name, (master, pins) in netlist["cells"].items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                base = pin.split("[")[0]
                direction = cell["pins"].get(base, (None, None))[0] if cell else None
                if cell is None:
                    direction = "output" if self.macro_output(master, base) else "input"
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
            if cell and cell["sequential"] and "D" in pins:
                self.registers[register_key(name)] = name
        for net, direction in netlist["ports"].items():
            if direction == "input":
                self.values[net] = held[net] if net in held else seed_of(("port", net))
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK
        for name, (master, pins) in netlist["cells"].items():
            cell = liberty.get(master)
            if cell and not cell["sequential"]:
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell is None:
                    if self.macro_output(master, base):
                        self.values[self.resolve(net)] = seed_of(("macro", name, pin))
                    continue
                if cell["pins"].get(base, (None,))[0] != "output":
                    continue
                state = seed_of(("register", register_key(name)))
                self.values[self.resolve(net)] = MASK ^ state if base in ("QN", "GCLK_N") else state
        self.functions = {}
        self.evaluate()

    macro_outputs = {}

    def macro_output(self, master, pin):
        return pin in self.macro_outputs.get(master, ())

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.liberty[master]["pins"][pin][1]
            if text is None:
                fail(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def evaluate(self):
        cells = self.netlist["cells"]
        pending = {}
        for name, (master, pins) in cells.items():
            cell = self.liberty.get(master)
            if cell is None or cell["sequential"]:
                continue
            outputs = [pin for pin in pins if cell["pins"].get(pin, (None,))[0] == "output"]
            if not outputs:
                continue
            inputs = [self.resolve(net) for pin, net in pins.items()
                      if cell["pins"].get(pin, (None,))[0] == "input"]
            pending[name] = [net for net in inputs if net not in self.values]
        waiting = defaultdict(list)
        ready = []
        count = {}
        for name, missing in pending.items():
            count[name] = len(set(missing))
            for net in set(missing):
                waiting[net].append(name)
            if not count[name]:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = cells[name]
            cell = self.liberty[master]
            values = {pin: self.values.get(self.resolve(net), 0) for pin, net in pins.items()
                      if cell["pins"].get(pin, (None,))[0] == "input"}
            for pin, net in pins.items():
                if cell["pins"].get(pin, (None,))[0] != "output":
                    continue
                net = self.resolve(net)
                self.values[net] = self.function(master, pin)(values, MASK) & MASK
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        stuck = [name for name, left in count.items() if left > 0]
        if stuck:
            fail(f"{len(stuck)} cells never evaluated (a loop or an undriven net), e.g. {stuck[:5]}")

    def value(self, net):
        net = self.resolve(net)
        if net not in self.values:
            if net in self.drivers:
                fail(f"net {net} driven but not evaluated")
            return 0
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER=LIBERTY of a macro or block")
    parser.add_argument("--held", default="", help="PORT=0|1,... held in both netlists (scan, test)")
    parser.add_argument("--inserted", default="", help="output ports that only the layout drives (scan)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    for entry in args.macro:
        master, path = entry.split("=", 1)
        macro = read_liberty([path]).get(master)
        if macro is None:
            fail(f"no cell {master} in {path}")
        Design.macro_outputs[master] = {pin for pin, (direction, _) in macro["pins"].items()
                                        if direction == "output"}
        # bus pins are listed by their bus name in Liberty
        text = open(path).read()
        for bus, body in re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.{0,400})", text, re.S):
            if re.search(r"direction\s*:\s*\"?output", body):
                Design.macro_outputs[master].add(bus)

    rng = random.Random(1)
    seeds = {}

    quarter = WIDTH // 4

    def seed_of(key):
        if key not in seeds:
            uniform = rng.getrandbits(2 * quarter)
            sparse = rng.getrandbits(quarter) & rng.getrandbits(quarter) & rng.getrandbits(quarter)
            dense = rng.getrandbits(quarter) | rng.getrandbits(quarter) | rng.getrandbits(quarter)
            seeds[key] = uniform | (sparse << (2 * quarter)) | (dense << (3 * quarter))
        return seeds[key]

    held = {}
    for item in filter(None, args.held.split(",")):
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    start = Design(read_netlist(args.start, args.top), liberty, held, seed_of)
    new = Design(read_netlist(args.new, args.top), liberty, held, seed_of)

    # nets of the database by their values, never a clock net
    clock_nets = set()
    for name, (master, pins) in start.netlist["cells"].items():
        if "CLK" in pins:
            clock_nets.add(start.resolve(pins["CLK"]))

    def buffer_depth(net):
        """Buffers between the net and the port or cell whose copy it is."""
        depth = 0
        for _ in range(64):
            driver = start.drivers.get(net)
            if not driver:
                return depth
            master, pins = start.netlist["cells"][driver[0]]
            if not master.startswith(("BUF", "HB")) or "A" not in pins:
                return depth
            net = start.resolve(pins["A"])
            depth += 1
        return depth

    def port_copy(net):
        """Whether the net is an input port's, behind buffers only."""
        for _ in range(64):
            if start.netlist["ports"].get(net) == "input":
                return True
            driver = start.drivers.get(net)
            if not driver:
                return False
            master, pins = start.netlist["cells"][driver[0]]
            if not master.startswith(("BUF", "HB")) or "A" not in pins:
                return False
            net = start.resolve(pins["A"])
        return False

    # registers, macro inputs and outputs whose function changed
    changed, added = [], []
    for key, name in sorted(new.registers.items()):
        master, pins = new.netlist["cells"][name]
        value = new.value(pins["D"])
        if key not in start.registers:
            added.append(key)
            continue
        old_master, old_pins = start.netlist["cells"][start.registers[key]]
        if start.value(old_pins["D"]) != value:
            changed.append(key)

    # The old cones: the cells that drive only the changed registers' inputs
    # or each other, which the layout stage will sweep.
    old_data = {start.resolve(start.netlist["cells"][start.registers[key]][1]["D"]) for key in changed}
    doomed = set()
    outputs_of = defaultdict(list)
    for net, (instance, _) in start.drivers.items():
        outputs_of[instance].append(net)
    pending = [start.drivers[net][0] for net in old_data if net in start.drivers]
    while pending:
        instance = pending.pop()
        if instance in doomed:
            continue
        master = start.netlist["cells"][instance][0]
        cell = start.liberty.get(master)
        if not cell or cell["sequential"]:
            continue
        if any(net in start.netlist["ports"] for net in outputs_of[instance]):
            continue
        if not all(load in doomed or (net in old_data and start.liberty[start.netlist["cells"][load][0]]["sequential"])
                   for net in outputs_of[instance] for load, _ in start.loads.get(net, [])):
            continue
        doomed.add(instance)
        for pin, net in start.netlist["cells"][instance][1].items():
            if cell["pins"].get(pin, (None,))[0] == "input" and start.resolve(net) in start.drivers:
                pending.append(start.drivers[start.resolve(net)][0])

    # Of a signal's copies, one at the end of a chain of buffers that fed
    # the old cones comes first, deepest first: the hold repair put those
    # buffers there for the paths that the old cones took, the copied cones
    # take the same paths, and the chain then keeps its loads. An input
    # port's deepest copy comes next, for the same reason: every register
    # behind a port needs the hold delay that its chain gives. Then come
    # nets of cells other than buffers, then buffers' nets, and an input
    # port's own net last, since logic reads a port only through its buffer.
    by_value = {}
    all_by_value = defaultdict(list)
    for net, value in start.values.items():
        if net in clock_nets or net.startswith("1'b"):
            continue
        driver = start.drivers.get(net)
        rank = 1
        if driver:
            master = start.netlist["cells"][driver[0]][0]
            if master.startswith(("BUF", "HB")):
                rank = 2
                if driver[0] in doomed:
                    rank = -100 - buffer_depth(net)
                elif port_copy(net):
                    rank = -50 - buffer_depth(net)
        elif start.netlist["ports"].get(net) == "input":
            rank = 3
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
        if len(all_by_value[value]) < 16:
            all_by_value[value].append(net)

    removed = sorted(set(start.registers) - set(new.registers))
    if removed:
        fail(f"registers the patch removes are not handled: {removed[:5]}")
    inserted = tuple(filter(None, args.inserted.split(",")))
    outputs = [net for net, direction in new.netlist["ports"].items()
               if direction == "output" and not net.startswith(inserted)]
    for net in outputs:
        if net in start.netlist["ports"] and new.value(net) != start.value(net):
            driver = new.drivers.get(new.resolve(net))
            if not (driver and new.liberty.get(new.netlist["cells"][driver[0]][0], {}).get("sequential")):
                fail(f"output {net} changes through logic without a register, which is not handled")
    for name, (master, pins) in new.netlist["cells"].items():
        if master in Design.macro_outputs:
            old = start.netlist["cells"].get(name)
            if old is None:
                fail(f"macro {name} is not in the database")
            for pin, net in pins.items():
                if new.macro_output(master, pin.split("[")[0]):
                    continue
                if pin in old[1] and new.value(net) != start.value(old[1][pin]):
                    fail(f"macro input {name}/{pin} changes, which is not handled")

    def buffered_root(net):
        """The database net behind any buffers that the layout put on it."""
        net = start.resolve(net)
        for _ in range(64):
            driver = start.drivers.get(net)
            if not driver:
                return net
            master, pins = start.netlist["cells"][driver[0]]
            cell = start.liberty.get(master)
            if not cell or cell["sequential"] or cell["pins"].get(driver[1], (None, None))[1] != "A":
                return net
            net = start.resolve(pins["A"])
        return net

    def function_of(design, net):
        driver = design.drivers.get(net)
        if not driver:
            return None
        master, pins = design.netlist["cells"][driver[0]]
        cell = design.liberty.get(master)
        if not cell or cell["sequential"]:
            return None
        inputs = {pin: design.resolve(pin_net) for pin, pin_net in pins.items()
                  if cell["pins"].get(pin, (None,))[0] == "input"}
        return cell["pins"][driver[1]][1], inputs

    matches = {}

    def match(net, depth=0):
        """A database net equal to a net of the new netlist, or None. A net
        that toggles on the patterns matches by its values. A constant one
        (an enable of many conditions that the patterns never meet) could
        differ from a database net where the patterns never go, so it
        matches only a net driven by the same function of matching inputs."""
        net = new.resolve(net)
        if net in matches:
            return matches[net]
        matches[net] = None
        value = new.value(net)
        ones = value.bit_count()
        found = None
        if value in by_value and min(ones, WIDTH - ones) >= RARE:
            found = by_value[value][1]
        elif value in all_by_value and depth < 12:
            wanted = function_of(new, net)
            if wanted:
                text, inputs = wanted
                mapped_inputs = {pin: match(pin_net, depth + 1) for pin, pin_net in inputs.items()}
                if all(mapped_inputs.values()):
                    for candidate in all_by_value[value]:
                        for root in (candidate, buffered_root(candidate)):
                            have = function_of(start, root)
                            if not have or have[0] != text or set(have[1]) != set(inputs):
                                continue
                            if all(buffered_root(have[1][pin]) == buffered_root(mapped_inputs[pin]) for pin in inputs):
                                found = candidate
                                break
                        if found:
                            break
        matches[net] = found
        return found

    # cones of the changed and added registers, cut at nets the database has
    edits = []
    mapped = {}
    copied = {}
    new_nets = 0

    def net_for(net):
        nonlocal new_nets
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        driver = new.drivers.get(net)
        if driver:
            master = new.netlist["cells"][driver[0]][0]
            if new.liberty.get(master, {}).get("sequential") and register_key(driver[0]) in added:
                name = f"{args.prefix}net_{new_nets}"
                new_nets += 1
                edits.append(f"net {name}")
                mapped[net] = name
                return name
        found = match(net)
        if found:
            mapped[net] = found
            return found
        if not driver:
            fail(f"net {net} has no driver and no match in the database")
        name = f"{args.prefix}net_{new_nets}"
        new_nets += 1
        edits.append(f"net {name}")
        mapped[net] = name
        instance, _ = driver
        master, pins = new.netlist["cells"][instance]
        cell_name = f"{args.prefix}{len(copied)}"
        copied[instance] = cell_name
        connections = []
        for pin, pin_net in pins.items():
            direction = new.liberty[master]["pins"][pin][0]
            if direction == "output":
                target = name if new.resolve(pin_net) == net else net_for_output(pin_net)
            else:
                target = net_for(pin_net)
            connections.append((pin, target))
        edits.append(f"inst {cell_name} {master}")
        for pin, target in connections:
            edits.append(f"connect {cell_name} {pin} {target}")
        return name

    def net_for_output(net):
        """A second output of a copied cell (a full adder's) gets a net of its own."""
        nonlocal new_nets
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        name = f"{args.prefix}net_{new_nets}"
        new_nets += 1
        edits.append(f"net {name}")
        mapped[net] = name
        return name

    register_edits = []
    for key in added:
        name = new.registers[key]
        master, pins = new.netlist["cells"][name]
        q_pin = "QN" if "QN" in pins else "Q"
        output = net_for(pins[q_pin])
        data = net_for(pins["D"])
        clock = new.resolve(pins["CLK"])
        module = name.split(".")[0]
        siblings = sorted(other for other_key, other in new.registers.items()
                          if other_key in start.registers and other.split(".")[0] == module
                          and new.resolve(new.netlist["cells"][other][1].get("CLK", "")) == clock)
        if not siblings:
            fail(f"no register of the start shares the clock {clock} of {name} in its module")
        register_edits.append(f"register {name} {master} {q_pin} {output} {data} {clock} {','.join(siblings)}")
    for key in changed:
        name = new.registers[key]
        _, pins = new.netlist["cells"][name]
        data = net_for(pins["D"])
        old_name = start.registers[key]
        _, old_pins = start.netlist["cells"][old_name]
        register_edits.append(f"rewire {old_name} D {data} {start.resolve(old_pins['D'])}")

    with open(args.edits, "w") as out:
        out.write("# edits of the functional patch, written by scripts/eco_patch.py\n")
        for line in edits + register_edits:
            out.write(line + "\n")
    cone_masters = defaultdict(int)
    for instance in copied:
        cone_masters[new.netlist["cells"][instance][0]] += 1
    summary = {
        "registers_changed": [new.registers[key] for key in changed],
        "registers_added": [new.registers[key] for key in added],
        "cells_copied": len(copied),
        "cells_copied_by_master": dict(sorted(cone_masters.items())),
        "nets_matched": sum(1 for net, target in mapped.items() if not target.startswith(args.prefix)),
        "patterns": WIDTH,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    print(f"eco_patch: {len(changed)} registers changed, {len(added)} added, "
          f"{len(copied)} cells copied from the new netlist, {summary['nets_matched']} nets matched")


if __name__ == "__main__":
    main()
