#!/usr/bin/env python3
"""Gate-level change of a metal-only ECO, from the routed netlist and the netlist of the patched RTL."""
import argparse
import glob
import gzip
import hashlib
import heapq
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# Verilog reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
CONST = re.compile(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)")
CONST0 = "<const0>"
CONST1 = "<const1>"


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        tokens = TOKEN.findall(text)
        del text
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "module":
                self.name = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                self.declare(word, tokens[position + 1:end])
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self.expression(tokens[position + 1:equal])
                right = self.expression(tokens[equal + 1:end])
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths near {' '.join(tokens[position:end])}")
                self.assigns.extend(zip(left, right))
                position = end + 1
            elif word == "endmodule":
                break
            else:
                position = self.instance(tokens, position)

    def declare(self, kind, words):
        msb = lsb = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = word.rstrip()
            if msb is not None:
                step = 1 if lsb >= msb else -1
                self.vectors[name] = list(range(msb, lsb + step, step))
            if kind != "wire":
                self.ports[name] = kind

    def expression(self, words):
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            constant = CONST.fullmatch(word)
            if constant:
                width = int(constant.group(1))
                base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
                digits = constant.group(3).replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    fail(f"{self.path}: unknown constant {word}")
                value = int(digits, base)
                bits.extend(CONST1 if (value >> bit) & 1 else CONST0 for bit in range(width - 1, -1, -1))
                position += 1
                continue
            name = word.rstrip()
            if position + 1 < len(words) and words[position + 1] == "[":
                close = words.index("]", position)
                inside = words[position + 2:close]
                if len(inside) == 1:
                    bits.append(f"{name}[{inside[0]}]")
                else:
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = 1 if lsb >= msb else -1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                position = close + 1
                continue
            if name in self.vectors:
                bits.extend(f"{name}[{bit}]" for bit in self.vectors[name])
            else:
                bits.append(name)
            position += 1
        return bits

    def instance(self, tokens, position):
        cell = tokens[position]
        name = tokens[position + 1].rstrip()
        if tokens[position + 2] != "(":
            fail(f"{self.path}: cannot read the statement at '{cell} {name} {tokens[position + 2]}'")
        pins = {}
        position += 3
        while True:
            word = tokens[position]
            if word == ")":
                break
            if word == ",":
                position += 1
                continue
            if word != ".":
                fail(f"{self.path}: instance {name} connects by order, which is not read")
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = self.expression(tokens[start:end])
            position = end + 1
        if tokens[position + 1] != ";":
            fail(f"{self.path}: no ';' after instance {name}")
        if name in self.instances:
            fail(f"{self.path}: instance {name} appears twice")
        self.instances[name] = Instance(name, cell, pins)
        return position + 2

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.vectors:
                bits.extend(f"{name}[{bit}]" for bit in self.vectors[name])
            else:
                bits.append(name)
        return bits


# Liberty reader

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.gate_pins = {}
        self.widths = {}


def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word = take()
        if word == "!":
            node = ("not", primary())
        elif word == "(":
            node = parse_or()
            if take() != ")":
                fail(f"Liberty function '{text}' is unbalanced")
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif word is None or not re.match(r"[A-Za-z_]", word):
            fail(f"cannot read the Liberty function '{text}'")
        else:
            node = ("var", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    node = parse_or()
    if position != len(tokens):
        fail(f"cannot read the Liberty function '{text}'")
    return node


def expression_variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            expression_variables(child, found)
    return found


def evaluate(node, values, ones):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return ones if node[1] else ones ^ ones
    if kind == "not":
        return ~evaluate(node[1], values, ones)
    left = evaluate(node[1], values, ones)
    right = evaluate(node[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def substitute(node, name, value):
    if node[0] == "var":
        return ("const", value) if node[1] == name else node
    return (node[0],) + tuple(substitute(child, name, value) if isinstance(child, tuple) else child
                              for child in node[1:])


def truth(node, names):
    """Truth table of an expression over a few named inputs, as a Python int."""
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        values[name] = sum(1 << row for row in range(size) if (row >> index) & 1)
    return evaluate(node, values, mask) & mask


GROUP = re.compile(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)|\b(ff|latch|statetable)\s*\(([^)]*)\)")
ATTRIBUTE = re.compile(r"\b(direction|function|clock|next_state|clock_gate_enable_pin|clock_gate_test_pin|"
                       r"clock_gate_clock_pin|clock_gate_out_pin|clocked_on|bus_type)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;")


def read_liberty(patterns, wanted):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        files.extend(found)
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        widths = {}
        for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                widths[match.group(1)] = int(width.group(1))
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        starts.append((len(text), None))
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if name not in wanted or name in cells:
                continue
            cells[name] = parse_cell(name, text[start:end], widths)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty view of {', '.join(missing[:8])}" + (" and more" if len(missing) > 8 else ""))
    return cells


def parse_cell(name, body, widths):
    cell = Cell(name)
    if "clock_gating_integrated_cell" in body:
        cell.kind = "gate"
    groups = list(GROUP.finditer(body))
    bounds = [match.start() for match in groups] + [len(body)]
    for match, end in zip(groups, bounds[1:]):
        attributes = dict((key, value.strip('"')) for key, value in ATTRIBUTE.findall(body[match.end():end]))
        if match.group(1):
            pin = match.group(2)
            direction = attributes.get("direction")
            if direction == "internal" or direction is None:
                continue
            cell.directions[pin] = direction
            if match.group(1) == "bus":
                cell.widths[pin] = widths.get(attributes.get("bus_type"), 0)
            if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                cell.clocks.add(pin)
            for role in ("enable", "test", "out"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    cell.gate_pins[role] = pin
            if "function" in attributes and direction == "output":
                cell.functions[pin] = liberty_expression(attributes["function"])
        elif match.group(3) == "ff":
            cell.kind = "register"
            cell.state = [word.strip().strip('"') for word in match.group(4).split(",")]
            cell.next_state = liberty_expression(attributes["next_state"])
        elif match.group(3) == "latch":
            if cell.kind != "gate":
                cell.kind = "latch"
    if cell.kind == "register":
        prepare_register(cell)
    elif cell.kind == "gate":
        if set(cell.gate_pins) != {"enable", "test", "out"}:
            fail(f"clock gate {name}: enable, test or output pin not found in its Liberty view")
    elif cell.kind == "comb":
        if not any(value == "output" for value in cell.directions.values()):
            fail(f"cell {name} has no output in its Liberty view")
        undefined = [pin for pin, direction in cell.directions.items()
                     if direction == "output" and pin not in cell.functions]
        if undefined:
            cell.kind = "macro"
    return cell


def fix_others(node, names, keep):
    for name in names:
        if name not in keep:
            node = substitute(node, name, 0)
    return node


def prepare_register(cell):
    """A register's stored value Q in function (scan enable low): next state D or !D, outputs in Q."""
    data = cell.next_state
    if "SE" in cell.directions:
        data = substitute(data, "SE", 0)
    names = sorted(expression_variables(data))
    table = truth(data, names)
    inputs = []
    for index, name in enumerate(names):
        rows = range(1 << len(names))
        if any(((table >> row) & 1) != ((table >> (row ^ (1 << index))) & 1) for row in rows):
            inputs.append(name)
    if len(inputs) != 1:
        fail(f"register {cell.name}: next state is not a plain D in function")
    table = truth(data, inputs) if inputs == names else truth(fix_others(data, names, inputs), inputs)
    if table == 0b10:
        cell.invert_state = False
    elif table == 0b01:
        cell.invert_state = True
    else:
        fail(f"register {cell.name}: next state is not D or !D")
    cell.data_pin = inputs[0]
    for pin, function in cell.functions.items():
        if expression_variables(function) - set(cell.state):
            fail(f"register {cell.name}: output {pin} reads more than its state")


# bit-parallel simulation

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def uniform_signatures(keys, words, seed):
    seeds = np.array([int.from_bytes(hashlib.blake2b(f"{seed}:{key}".encode(), digest_size=8).digest(), "little")
                      for key in keys], dtype=np.uint64)
    steps = np.arange(1, words + 1, dtype=np.uint64) * np.uint64(0x9E3779B97F4A7C15)
    with np.errstate(over="ignore"):
        value = seeds[:, None] + steps[None, :]
        value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        value = value ^ (value >> np.uint64(31))
    return value


# A wide OR or AND differs from a near match only where all its inputs lean one way, which
# even leaves hardly ever do (13 inputs low in 1 of 8,192 patterns). So the words take turns at
# leaf biases of 1/2, 1/16, 15/16, 1/64 and 63/64.
BIASES = [("and", 4), ("or", 4), ("and", 6), ("or", 6)]


def signatures(keys, words, seed):
    value = uniform_signatures(keys, words, seed)
    columns = np.arange(words) % (len(BIASES) + 1)
    for index, (operation, count) in enumerate(BIASES, start=1):
        chosen = columns == index
        if not chosen.any():
            continue
        biased = uniform_signatures(keys, words, f"{seed}:{index}:0")[:, chosen]
        for draw in range(1, count):
            other = uniform_signatures(keys, words, f"{seed}:{index}:{draw}")[:, chosen]
            biased = biased & other if operation == "and" else biased | other
        value[:, chosen] = biased
    return value


class Design:
    """A flat netlist with cell models, its nets indexed, ready to simulate."""

    def __init__(self, netlist, cells, label, tied):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.tied = tied
        self.index()

    def index(self):
        netlist = self.netlist
        nets = {CONST0: 0, CONST1: 1}
        drivers = {}
        readers = defaultdict(list)

        def net_id(name):
            number = nets.get(name)
            if number is None:
                number = nets[name] = len(nets)
            return number

        for bit in netlist.port_bits("input"):
            drivers[net_id(bit)] = ("port", bit, None)
        for bit in netlist.port_bits("output"):
            readers[net_id(bit)].append(("port", bit, None))
        for instance in netlist.instances.values():
            cell = self.cells[instance.cell]
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{self.label}: {instance.name} ({instance.cell}) has no pin {pin}")
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    number = net_id(bit)
                    name = pin if len(bits) == 1 and pin not in cell.widths else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "output":
                        if number in drivers:
                            fail(f"{self.label}: net {bit} has two drivers")
                        drivers[number] = ("cell", instance.name, name)
                    else:
                        readers[number].append(("cell", instance.name, name))
        for left, right in netlist.assigns:
            number = net_id(left)
            if number in drivers:
                fail(f"{self.label}: net {left} has two drivers")
            drivers[number] = ("assign", right, None)
            readers[net_id(right)].append(("assign", left, None))
        self.nets = nets
        self.names = [None] * len(nets)
        for name, number in nets.items():
            self.names[number] = name
        self.drivers = drivers
        self.readers = readers

    def pin_net(self, instance, pin):
        """Net of a pin named as in drivers and readers (bus bits as pin[i])."""
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if pin in instance.pins:
            bits = instance.pins[pin]
            return self.nets[bits[0]] if bits else None
        if match and match.group(1) in instance.pins:
            bits = instance.pins[match.group(1)]
            bit = len(bits) - 1 - int(match.group(2))
            return self.nets[bits[bit]] if 0 <= bit < len(bits) else None
        return None

    def simulate(self, words, seed, leaf_alias=None):
        """Signature of every net. Leaves: input ports, registers' stored values, macro outputs."""
        leaf_alias = leaf_alias or {}
        count = len(self.names)
        values = np.zeros((count, words), dtype=np.uint64)
        values[1] = ONES
        leaf_nets = []
        leaf_keys = []
        for number, (kind, name, pin) in self.drivers.items():
            if kind == "port" and name not in self.tied:
                leaf_nets.append(number)
                leaf_keys.append(f"port:{name}")
        states = {}
        evaluations = []
        order = []
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.cell]
            if cell.kind == "register":
                key = f"reg:{leaf_alias.get(instance.name, instance.name)}"
                states[instance.name] = key
            elif cell.kind in ("macro", "latch", "gate"):
                for pin, bits in instance.pins.items():
                    if cell.directions[pin] != "output":
                        continue
                    for position, bit in enumerate(bits):
                        name = pin if len(bits) == 1 and pin not in cell.widths else f"{pin}[{len(bits) - 1 - position}]"
                        leaf_nets.append(self.nets[bit])
                        leaf_keys.append(f"{cell.kind}:{instance.name}:{name}")
            else:
                evaluations.append(instance)
        register_names = list(states)
        state_values = signatures([states[name] for name in register_names], words, seed)
        self.state_values = dict(zip(register_names, range(len(register_names))))
        self.state_array = state_values
        if leaf_nets:
            values[np.array(leaf_nets)] = signatures(leaf_keys, words, seed)
        for row, name in enumerate(register_names):
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            stored = state_values[row]
            first = ~stored if cell.invert_state else stored
            state = {cell.state[0]: first, cell.state[1]: ~first}
            for pin, function in cell.functions.items():
                bits = instance.pins.get(pin)
                if bits:
                    values[self.nets[bits[0]]] = evaluate(function, state, ONES)
        # levels
        ready = np.zeros(count, dtype=bool)
        ready[0] = ready[1] = True
        ready[leaf_nets] = True if leaf_nets else False
        for name in register_names:
            instance = self.netlist.instances[name]
            for pin in self.cells[instance.cell].functions:
                bits = instance.pins.get(pin)
                if bits:
                    ready[self.nets[bits[0]]] = True
        for number, (kind, name, pin) in self.drivers.items():
            if kind == "port":
                ready[number] = True
        undriven = [number for number in range(2, count) if number not in self.drivers]
        ready[undriven] = True
        self.undriven = undriven
        level = np.zeros(count, dtype=np.int64)
        pending = {}
        users = defaultdict(list)
        jobs = []
        for instance in evaluations:
            cell = self.cells[instance.cell]
            inputs = {pin: self.nets[bits[0]] for pin, bits in instance.pins.items()
                      if cell.directions[pin] == "input" and bits}
            outputs = {pin: self.nets[bits[0]] for pin, bits in instance.pins.items()
                       if cell.directions[pin] == "output" and bits}
            for pin, function in cell.functions.items():
                for variable in expression_variables(function):
                    if variable not in inputs:
                        fail(f"{self.label}: input {variable} of {instance.name} ({instance.cell}) is unconnected")
            job = (instance, inputs, outputs)
            jobs.append(job)
            missing = [number for number in set(inputs.values()) if not ready[number]]
            pending[id(job)] = len(missing)
            for number in missing:
                users[number].append(job)
        for left, right in self.netlist.assigns:
            job = (None, {"A": self.nets[right]}, {"Y": self.nets[left]})
            jobs.append(job)
            pending[id(job)] = 0 if ready[self.nets[right]] else 1
            if not ready[self.nets[right]]:
                users[self.nets[right]].append(job)
        queue = [job for job in jobs if pending[id(job)] == 0]
        done = 0
        job_level = {}
        while queue:
            job = queue.pop()
            done += 1
            instance, inputs, outputs = job
            depth = 1 + max((level[number] for number in inputs.values()), default=0)
            job_level[id(job)] = depth
            order.append(job)
            for number in outputs.values():
                level[number] = depth
                ready[number] = True
                for user in users.pop(number, ()):
                    pending[id(user)] -= 1
                    if pending[id(user)] == 0:
                        queue.append(user)
        if done != len(jobs):
            stuck = [job[0].name for job in jobs if pending[id(job)] > 0 and job[0] is not None][:5]
            fail(f"{self.label}: combinational loop or unresolved logic near {', '.join(stuck)}")
        groups = defaultdict(list)
        for job in order:
            instance = job[0]
            groups[(job_level[id(job)], instance.cell if instance else None)].append(job)
        for (depth, cell_name), members in sorted(groups.items(), key=lambda item: (item[0][0], str(item[0][1]))):
            if cell_name is None:
                for _, inputs, outputs in members:
                    values[outputs["Y"]] = values[inputs["A"]]
                continue
            cell = self.cells[cell_name]
            pins = sorted({pin for _, inputs, _ in members for pin in inputs})
            operands = {}
            for pin in pins:
                operands[pin] = values[np.array([inputs.get(pin, 0) for _, inputs, _ in members])]
            for pin, function in cell.functions.items():
                targets = [(row, outputs[pin]) for row, (_, _, outputs) in enumerate(members) if pin in outputs]
                if not targets:
                    continue
                result = np.broadcast_to(evaluate(function, operands, ONES), (len(members), values.shape[1]))
                rows = np.array([row for row, _ in targets])
                values[np.array([number for _, number in targets])] = result[rows]
        self.values = values
        self.levels = {job[0].name: job_level[id(job)] for job in order if job[0] is not None}
        return values


def trace_clock(design, number):
    """Root port, inversion and the clock gates on the way from a clock pin's net."""
    cache = design.__dict__.setdefault("clock_cache", {})
    if number in cache:
        return cache[number]
    driver = design.drivers.get(number)
    if driver is None:
        fail(f"{design.label}: clock net {design.names[number]} has no driver")
    kind, name, pin = driver
    if kind == "port":
        result = (name, False, ())
    elif kind == "assign":
        result = trace_clock(design, design.nets[name])
    else:
        instance = design.netlist.instances[name]
        cell = design.cells[instance.cell]
        if cell.kind == "gate":
            root, inverted, gates = trace_clock(design, design.pin_net(instance, next(iter(cell.clocks))))
            result = (root, inverted, gates + (name,))
        elif cell.kind == "comb" and len(cell.functions) == 1:
            inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
            function = next(iter(cell.functions.values()))
            table = truth(function, inputs) if len(inputs) == 1 else None
            if table not in (0b10, 0b01):
                fail(f"{design.label}: the clock passes through {name} ({instance.cell}), which is not handled")
            root, inverted, gates = trace_clock(design, design.pin_net(instance, inputs[0]))
            result = (root, inverted ^ (table == 0b01), gates)
        else:
            fail(f"{design.label}: the clock passes through {name} ({instance.cell}), which is not handled")
    cache[number] = result
    return result


def gate_enable(design, gates, words):
    enable = np.full(words, ONES, dtype=np.uint64)
    for name in gates:
        instance = design.netlist.instances[name]
        cell = design.cells[instance.cell]
        test = design.values[design.pin_net(instance, cell.gate_pins["test"])]
        if test.any():
            fail(f"{design.label}: test pin of clock gate {name} is not low in function")
        enable = enable & design.values[design.pin_net(instance, cell.gate_pins["enable"])]
    return enable


def compare_points(design):
    """Every point whose function must match: registers' next states, macro inputs, output ports."""
    points = {}
    for bit in design.netlist.port_bits("output"):
        points[f"port:{bit}"] = ("port", design.nets[bit], None)
    for instance in design.netlist.instances.values():
        cell = design.cells[instance.cell]
        if cell.kind == "register":
            data = design.pin_net(instance, cell.data_pin)
            clock = design.pin_net(instance, next(iter(cell.clocks)))
            if data is None or clock is None:
                fail(f"{design.label}: register {instance.name} has no data or clock net")
            points[f"reg:{instance.name}"] = ("reg", data, trace_clock(design, clock))
        elif cell.kind == "macro":
            for pin, bits in instance.pins.items():
                if cell.directions[pin] != "input":
                    continue
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 and pin not in cell.widths else f"{pin}[{len(bits) - 1 - position}]"
                    if pin in cell.clocks:
                        points[f"clock:{instance.name}:{name}"] = ("clock", design.nets[bit],
                                                                    trace_clock(design, design.nets[bit]))
                    else:
                        points[f"pin:{instance.name}:{name}"] = ("pin", design.nets[bit], None)
        elif cell.kind == "latch":
            fail(f"{design.label}: latch {instance.name} ({instance.cell}) is not handled")
    return points


def point_value(design, key, point, words):
    kind, number, clock = point
    if kind == "reg":
        stored = design.state_array[design.state_values[key[4:]]]
        enable = gate_enable(design, clock[2], words)
        return (enable & design.values[number]) | (~enable & stored)
    if kind == "clock":
        return gate_enable(design, clock[2], words)
    return design.values[number]


# new logic as an and-inverter graph

class Graph:
    def __init__(self):
        self.nodes = [("const",)]
        self.table = {}
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = len(self.nodes)
            self.nodes.append(("leaf", key))
        return 2 * self.leaves[key]

    def conjoin(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        left, right = min(left, right), max(left, right)
        key = (left, right)
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(("and", left, right))
        return 2 * self.table[key]

    def disjoin(self, left, right):
        return self.conjoin(left ^ 1, right ^ 1) ^ 1

    def build(self, node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.build(node[1], inputs) ^ 1
        left = self.build(node[1], inputs)
        right = self.build(node[2], inputs)
        if kind == "and":
            return self.conjoin(left, right)
        if kind == "or":
            return self.disjoin(left, right)
        return self.disjoin(self.conjoin(left, right ^ 1), self.conjoin(left ^ 1, right))

    def cuts(self, limit=3, keep=40):
        found = []
        for number, node in enumerate(self.nodes):
            if node[0] != "and":
                found.append([(number,)])
                continue
            merged = {(number,)}
            for first in found[node[1] >> 1]:
                for second in found[node[2] >> 1]:
                    union = tuple(sorted(set(first) | set(second)))
                    if len(union) <= limit and 0 not in union:
                        merged.add(union)
            found.append(sorted(merged, key=len)[:keep])
        return found

    def table_of(self, number, cut):
        patterns = {leaf: value for leaf, value in zip(cut, (0xAA, 0xCC, 0xF0))}
        memo = dict(patterns)

        def value(node):
            if node in memo:
                return memo[node]
            kind = self.nodes[node]
            if kind[0] != "and":
                raise KeyError(node)
            left = value(kind[1] >> 1) ^ (0xFF if kind[1] & 1 else 0)
            right = value(kind[2] >> 1) ^ (0xFF if kind[2] & 1 else 0)
            memo[node] = left & right
            return memo[node]

        return value(number)


# spare kinds and the functions they can give with inputs on three signals or the tie-low net

KINDS = {
    "inv": ("INVx2_ASAP7_75t_L", ("A",), "Y", lambda a: ~a),
    "buf": ("BUFx2_ASAP7_75t_L", ("A",), "Y", lambda a: a),
    "nand": ("NAND2x1_ASAP7_75t_L", ("A", "B"), "Y", lambda a, b: ~(a & b)),
    "nor": ("NOR2x1_ASAP7_75t_L", ("A", "B"), "Y", lambda a, b: ~(a | b)),
    "xor": ("XOR2x1_ASAP7_75t_L", ("A", "B"), "Y", lambda a, b: a ^ b),
    "ao": ("AO21x1_ASAP7_75t_L", ("A1", "A2", "B"), "Y", lambda a1, a2, b: (a1 & a2) | b),
    "oa": ("OA21x2_ASAP7_75t_L", ("A1", "A2", "B"), "Y", lambda a1, a2, b: (a1 | a2) & b),
}
FLOP = ("SDFHx1_ASAP7_75t_L", ("D", "SI", "SE"), "QN")
PREFERENCE = ("inv", "nand", "nor", "xor", "ao", "oa")


def kind_matches():
    """For each 3-input truth table, the spare kind and the input choice (variable index or None for tie-low)."""
    matches = {}
    for kind in PREFERENCE:
        inputs = KINDS[kind][1]
        function = KINDS[kind][3]
        choices = [[]]
        for _ in inputs:
            choices = [choice + [source] for choice in choices for source in (0, 1, 2, None)]
        for choice in choices:
            operands = [(0xAA, 0xCC, 0xF0)[source] if source is not None else 0 for source in choice]
            table = function(*operands) & 0xFF
            matches.setdefault(table, (kind, tuple(choice)))
    return matches


def flip_inputs(table, flips):
    result = 0
    for row in range(8):
        if (table >> (row ^ flips)) & 1:
            result |= 1 << row
    return result


class Mapper:
    """Covers the graph with spare kinds by cuts of up to three signals, fewest cells first."""

    def __init__(self, graph, available):
        self.graph = graph
        self.available = available
        self.matches = kind_matches()
        self.cost = {}
        self.choice = {}
        cuts = graph.cuts()
        for number, node in enumerate(graph.nodes):
            if node[0] == "const":
                self.cost[number] = (0, 1)
                self.choice[number] = (("tie",), ("inv-of", 0))
                continue
            if node[0] == "leaf":
                positive, negative = available(node[1])
                cost = [0 if positive else None, 0 if negative else None]
                if cost[0] is None and cost[1] is None:
                    fail(f"leaf {node[1]} is in neither polarity")
                self.choice[number] = [("leaf", 0) if positive else ("inv-of", 1),
                                       ("leaf", 1) if negative else ("inv-of", 0)]
                cost = [cost[0] if cost[0] is not None else 1, cost[1] if cost[1] is not None else 1]
                self.cost[number] = tuple(cost)
                continue
            best = [(None, None), (None, None)]
            for cut in cuts[number]:
                if cut == (number,):
                    continue
                table = graph.table_of(number, cut)
                for flips in range(1 << len(cut)):
                    mask = sum(1 << index for index in range(len(cut)) if (flips >> index) & 1)
                    for polarity in (0, 1):
                        wanted = flip_inputs(table ^ (0xFF if polarity else 0), mask) if mask else \
                            table ^ (0xFF if polarity else 0)
                        match = self.matches.get(wanted)
                        if match is None:
                            continue
                        kind, sources = match
                        used = {source for source in sources if source is not None}
                        cost = 1 + sum(self.cost[cut[index]][(flips >> index) & 1] for index in used)
                        if best[polarity][0] is None or cost < best[polarity][0]:
                            best[polarity] = (cost, ("gate", kind, sources, cut, flips))
            for polarity in (0, 1):
                other = best[1 - polarity]
                if other[0] is not None and (best[polarity][0] is None or other[0] + 1 < best[polarity][0]):
                    best[polarity] = (other[0] + 1, ("inv-of", 1 - polarity))
            if best[0][0] is None:
                fail(f"no cover of graph node {number}")
            self.cost[number] = (best[0][0], best[1][0])
            self.choice[number] = [best[0][1], best[1][1]]

    def realize(self, literal, gates, memo):
        """Source of a literal: ('leaf', key, polarity), ('tie',) or ('gate', index); adds gates as needed."""
        number, polarity = literal >> 1, literal & 1
        if (number, polarity) in memo:
            return memo[(number, polarity)]
        node = self.graph.nodes[number]
        choice = self.choice[number][polarity]
        if choice[0] == "tie":
            source = ("tie",)
        elif choice[0] == "leaf":
            source = ("leaf", node[1], choice[1])
        elif choice[0] == "inv-of":
            inner = self.realize(2 * number + choice[1], gates, memo)
            gates.append({"kind": "inv", "inputs": {"A": inner}})
            source = ("gate", len(gates) - 1)
        else:
            _, kind, sources, cut, flips = choice
            inputs = {}
            for pin, index in zip(KINDS[kind][1], sources):
                if index is None:
                    inputs[pin] = ("tie",)
                else:
                    inputs[pin] = self.realize(2 * cut[index] + ((flips >> index) & 1), gates, memo)
            gates.append({"kind": kind, "inputs": inputs})
            source = ("gate", len(gates) - 1)
        memo[(number, polarity)] = source
        return source


# placement of the spares

SPARE = re.compile(r"spare_c(\d{3})_(inv|buf|nand|nor|xor|ao|oa|flop)(\d+)$")


def def_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", name[1:])
    return name


def read_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.expandvars(pattern))):
            macro = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(path, sizes):
    """Centre of every component in um, by DEF name."""
    places = {}
    units = 1000.0
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    buffer = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                buffer += line
                if not line.rstrip().endswith(";"):
                    continue
                match = component.search(buffer.replace("\n", " "))
                buffer = ""
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                places[name] = (master, int(x) / units + width / 2, int(y) / units + height / 2,
                                master in sizes)
    if not places:
        fail(f"{path}: no placed component found")
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def output_negated(cell, pin):
    """Whether a register's output gives its stored value (False) or the complement (True)."""
    first = 0b01 if cell.invert_state else 0b10
    value = evaluate(cell.functions[pin], {cell.state[0]: first, cell.state[1]: first ^ 0b11}, 0b11) & 0b11
    return {0b10: False, 0b01: True}.get(value)


def point_label(key):
    kind, _, rest = key.partition(":")
    if kind == "reg":
        return def_name(rest)
    if kind in ("pin", "clock"):
        instance, _, pin = rest.rpartition(":")
        return f"{def_name(instance)}/{pin}"
    return rest


def canonical(value):
    data = value.tobytes()
    other = (~value).tobytes()
    if data <= other:
        return hashlib.blake2b(data, digest_size=16).hexdigest(), 0
    return hashlib.blake2b(other, digest_size=16).hexdigest(), 1


def constant(value):
    return not value.any() or not (~value).any()


class Derivation:
    def __init__(self, base, patched, words, scan_ports):
        self.base = base
        self.patched = patched
        self.words = words
        self.scan_ports = scan_ports
        self.graph = Graph()
        self.roots = []
        self.notes = []

    # compare points

    def compare(self):
        base, patched = self.base, self.patched
        self.base_points = {key: point for key, point in compare_points(base).items() if not self.ignored(key)}
        self.patched_points = {key: point for key, point in compare_points(patched).items() if not self.ignored(key)}
        gone = [key for key in self.base_points if key not in self.patched_points
                and not (key.startswith("reg:") and SPARE.match(def_name(key[4:])))]
        if gone:
            fail(f"{len(gone)} compare points of the base have no match in the patched netlist, "
                 f"such as {', '.join(gone[:4])}")
        self.changed = []
        self.new_registers = []
        for key, point in self.patched_points.items():
            other = self.base_points.get(key)
            if other is None:
                if point[0] != "reg":
                    fail(f"{key} of the patched netlist has no match in the base")
                self.new_registers.append(key[4:])
                continue
            if point[0] in ("reg", "clock"):
                if point[2][:2] != other[2][:2]:
                    fail(f"{key}: clock changed from {other[2][0]} to {point[2][0]}")
                if not np.array_equal(gate_enable(patched, point[2][2], self.words),
                                      gate_enable(base, other[2][2], self.words)):
                    fail(f"{key}: clock-gate enable changed")
            if not np.array_equal(point_value(patched, key, point, self.words),
                                  point_value(base, key, other, self.words)):
                if point[0] == "port":
                    fail(f"output {key[5:]} changed, which is not handled")
                if point[0] == "clock":
                    fail(f"{key} changed, which is not handled")
                self.changed.append(key)

    def ignored(self, key):
        return key.startswith("port:") and any(re.fullmatch(pattern, key[5:]) for pattern in self.scan_ports)

    # signatures of the base

    def index_base(self):
        self.base_table = defaultdict(lambda: ([], []))
        values = self.base.values
        for number in range(2, len(values)):
            if number in self.base.drivers and not constant(values[number]):
                key, polarity = canonical(values[number])
                self.base_table[key][polarity].append(number)
        self.base_table = dict(self.base_table)

    def available(self, key):
        if key[0] == "reg":
            return False, True
        nets = self.base_table[key[1]]
        return bool(nets[0]), bool(nets[1])

    # patched logic as a graph over base signals

    def literal(self, number, memo, depth=0):
        if number in memo:
            return memo[number]
        patched = self.patched
        value = patched.values[number]
        if not value.any():
            return 0
        if not (~value).any():
            return 1
        key, polarity = canonical(value)
        if key in self.base_table:
            result = self.graph.leaf(("sig", key)) ^ polarity
            memo[number] = result
            return result
        driver = patched.drivers.get(number)
        name = patched.names[number]
        if driver is None:
            fail(f"net {name} of the patched netlist has no driver")
        kind, owner, pin = driver
        if kind == "port":
            fail(f"input {owner} has no match in the base")
        if kind == "assign":
            result = self.literal(patched.nets[owner], memo, depth + 1)
        else:
            instance = patched.netlist.instances[owner]
            cell = patched.cells[instance.cell]
            if cell.kind == "register":
                if owner not in self.new_registers:
                    fail(f"output {pin} of register {owner} has no match in the base")
                negated = output_negated(cell, pin)
                if negated is None:
                    fail(f"register {owner}: output {pin} is not its state")
                result = self.graph.leaf(("reg", owner)) ^ int(negated)
            elif cell.kind == "comb":
                if depth > 400:
                    fail(f"the changed logic behind {name} is too deep for spares")
                inputs = {pin_name: self.literal(patched.pin_net(instance, pin_name), memo, depth + 1)
                          for pin_name, direction in cell.directions.items() if direction == "input"}
                result = self.graph.build(cell.functions[pin], inputs)
            else:
                fail(f"output {pin} of {owner} ({instance.cell}) has no match in the base")
        memo[number] = result
        if len(self.graph.nodes) > 2000:
            fail("the changed logic is far too large for spare cells")
        return result

    def rebuild(self):
        memo = {}
        self.full = {}
        for name in self.new_registers:
            point = self.patched_points[f"reg:{name}"]
            instance = self.patched.netlist.instances[name]
            data = self.literal(point[1], memo)
            gates = point[2][2]
            if gates:
                enable = 1
                for gate in gates:
                    gate_instance = self.patched.netlist.instances[gate]
                    cell = self.patched.cells[gate_instance.cell]
                    test = self.patched.values[self.patched.pin_net(gate_instance, cell.gate_pins["test"])]
                    if test.any():
                        fail(f"clock gate {gate} of new register {name}: test pin not low in function")
                    enable = self.graph.conjoin(enable, self.literal(
                        self.patched.pin_net(gate_instance, cell.gate_pins["enable"]), memo))
                stored = self.graph.leaf(("reg", name))
                data = self.graph.disjoin(self.graph.conjoin(enable, data), self.graph.conjoin(enable ^ 1, stored))
                self.notes.append(f"new register {def_name(name)} sits behind clock gate(s) "
                                  f"{', '.join(def_name(gate) for gate in gates)}: "
                                  f"enable folded into D")
            self.roots.append({"literal": data, "sink": ("flop", name), "point": f"reg:{name}"})
        for key in self.changed:
            point = self.patched_points[key]
            self.full[key] = self.literal(point[1], memo)

    # one gate at a pin of the base in place of a whole rebuilt cone

    def rectify(self, depth, mapper_for):
        base = self.base
        targets = {}
        for key in self.changed:
            targets[key] = point_value(self.patched, key, self.patched_points[key], self.words)
        readers = defaultdict(list)
        for key, point in self.base_points.items():
            readers[point[1]].append(key)
        stored = {}
        for name in self.new_registers:
            stored[("reg", name)] = self.patched.state_array[self.patched.state_values[name]]
        done = set()
        for key in self.changed:
            if key in done:
                continue
            leaves = self.cone_leaves(self.full[key])
            sites = self.sites(self.base_points[key][1], depth)
            best = None
            for level, instance_name, net in sites:
                for literal, function in self.candidates(net, leaves, stored):
                    fixed = self.try_site(instance_name, net, function, readers, targets)
                    if fixed is None or key not in fixed:
                        continue
                    cost = mapper_for(literal)
                    rank = (cost, level)
                    if best is None or rank < best[0]:
                        best = (rank, instance_name, net, literal, fixed)
            full_cost = mapper_for(self.full[key])
            if best is not None and best[0][0] <= full_cost:
                (cost, level), instance_name, net, literal, fixed = best
                instance = base.netlist.instances[instance_name]
                pins = [pin for pin, bits in instance.pins.items()
                        if base.cells[instance.cell].directions[pin] == "input" and bits
                        and base.nets[bits[0]] == net]
                self.roots.append({"literal": literal, "sink": ("pins", instance_name, pins), "point": key,
                                   "fixes": sorted(fixed)})
                self.notes.append(f"{point_label(key)}: patched at "
                                  f"{def_name(instance_name)} pins {' '.join(pins)} (net {def_name(base.names[net])}), "
                                  f"{cost} cells in place of {full_cost} for the rebuilt cone")
                done.update(fixed)
            else:
                point = self.base_points[key]
                if point[0] == "reg":
                    instance = base.netlist.instances[key[4:]]
                    sink = ("pins", key[4:], [base.cells[instance.cell].data_pin])
                else:
                    _, instance_name, pin = key.split(":", 2)
                    sink = ("pins", instance_name, [pin])
                self.roots.append({"literal": self.full[key], "sink": sink, "point": key, "fixes": [key]})
                done.add(key)

    def cone_leaves(self, literal):
        found = set()
        stack = [literal >> 1]
        seen = set()
        while stack:
            number = stack.pop()
            if number in seen:
                continue
            seen.add(number)
            node = self.graph.nodes[number]
            if node[0] == "leaf":
                found.add(node[1])
            elif node[0] == "and":
                stack.extend((node[1] >> 1, node[2] >> 1))
        return sorted(found)

    def sites(self, data, depth):
        base = self.base
        found = []
        frontier = [data]
        seen = set()
        for level in range(depth):
            following = []
            for number in frontier:
                driver = base.drivers.get(number)
                if not driver or driver[0] != "cell" or driver[1] in seen:
                    continue
                instance = base.netlist.instances[driver[1]]
                cell = base.cells[instance.cell]
                if cell.kind != "comb":
                    continue
                seen.add(driver[1])
                for pin, bits in instance.pins.items():
                    if cell.directions[pin] == "input" and bits:
                        net = base.nets[bits[0]]
                        if (level, driver[1], net) not in found:
                            found.append((level, driver[1], net))
                        following.append(net)
            frontier = following
        return found

    def candidates(self, net, leaves, stored):
        base = self.base
        own = base.values[net]
        if constant(own):
            return
        key, polarity = canonical(own)
        own_literal = self.graph.leaf(("sig", key)) ^ polarity
        for leaf in leaves:
            if leaf[0] == "reg":
                value = stored[leaf]
            else:
                nets = self.base_table[leaf[1]]
                value = base.values[nets[0][0]] if nets[0] else ~base.values[nets[1][0]]
            leaf_literal = self.graph.leaf(leaf)
            for negate in (0, 1):
                yield leaf_literal ^ negate, ~value if negate else value
            for first in (0, 1):
                for second in (0, 1):
                    left = ~own if first else own
                    right = ~value if second else value
                    both = self.graph.conjoin(own_literal ^ first, leaf_literal ^ second)
                    yield both, left & right
                    yield both ^ 1, ~(left & right)
            parity = self.graph.disjoin(self.graph.conjoin(own_literal, leaf_literal ^ 1),
                                        self.graph.conjoin(own_literal ^ 1, leaf_literal))
            yield parity, own ^ value
            yield parity ^ 1, ~(own ^ value)

    def try_site(self, instance_name, net, function, readers, targets, limit=4000):
        """Points reached from the site, or None if any of them ends up wrong."""
        base = self.base
        overlay = {}
        queued = {instance_name}
        visited = 0
        fixed = set()
        heap = [(base.levels.get(instance_name, 0), instance_name)]
        while heap:
            _, name = heapq.heappop(heap)
            visited += 1
            if visited > limit:
                return None
            current = base.netlist.instances[name]
            cell = base.cells[current.cell]
            operands = {}
            for pin, bits in current.pins.items():
                if cell.directions[pin] != "input" or not bits:
                    continue
                number = base.nets[bits[0]]
                if name == instance_name and number == net:
                    operands[pin] = function
                else:
                    operands[pin] = overlay.get(number, base.values[number])
            for pin, expression in cell.functions.items():
                bits = current.pins.get(pin)
                if not bits:
                    continue
                number = base.nets[bits[0]]
                value = np.broadcast_to(evaluate(expression, operands, ONES), (self.words,))
                if np.array_equal(value, overlay.get(number, base.values[number])) and number not in overlay:
                    continue
                overlay[number] = value
                for reader in base.readers.get(number, ()):
                    if reader[0] != "cell":
                        continue
                    other = base.netlist.instances[reader[1]]
                    if base.cells[other.cell].kind == "comb" and reader[1] not in queued:
                        queued.add(reader[1])
                        heapq.heappush(heap, (base.levels.get(reader[1], 0), reader[1]))
        for number, value in overlay.items():
            for key in readers.get(number, ()):
                point = self.base_points[key]
                if point[0] == "reg":
                    stored = base.state_array[base.state_values[key[4:]]]
                    enable = gate_enable(base, point[2][2], self.words)
                    result = (enable & value) | (~enable & stored)
                elif point[0] == "clock":
                    return None
                else:
                    result = value
                wanted = targets.get(key)
                if wanted is None:
                    wanted = point_value(base, key, point, self.words)
                if not np.array_equal(result, wanted):
                    return None
                if key in targets:
                    fixed.add(key)
        return fixed or None


class Picker:
    """Free spare of each new cell's kind nearest to the cells it joins, within reach of one of them."""

    def __init__(self, base, places, reach):
        self.base = base
        self.places = places
        self.reach = reach
        self.spares = {}
        self.free = defaultdict(list)
        self.used = set()
        netlist = base.netlist
        for instance in netlist.instances.values():
            match = SPARE.match(def_name(instance.name))
            if not match:
                continue
            cluster, kind = match.group(1), match.group(2)
            master, inputs, output = (FLOP if kind == "flop" else KINDS[kind][:3])
            if instance.cell != master:
                fail(f"spare {instance.name} is a {instance.cell}, not the {master} of kind {kind}")
            place = places.get(def_name(instance.name))
            if place is None:
                fail(f"spare {instance.name} is not placed in the DEF")
            tie = f"spare_c{cluster}_low"
            free = all(instance.pins.get(pin) == [tie] for pin in inputs) and not instance.pins.get(output)
            self.spares[instance.name] = {"kind": kind, "cluster": cluster, "place": place[1:3], "tie": tie,
                                          "free": free}
            if free:
                self.free[kind].append(instance.name)
        for kind in self.free:
            self.free[kind].sort()

    def position(self, instance_name):
        place = self.places.get(def_name(instance_name))
        if place is None:
            fail(f"{instance_name} is not placed in the DEF")
        return place[1:3]

    def net_cells(self, number):
        cells = []
        driver = self.base.drivers.get(number)
        for entry in ([driver] if driver else []) + list(self.base.readers.get(number, ())):
            if entry[0] == "cell" and def_name(entry[1]) in self.places:
                cells.append(entry[1])
        return cells

    def nearest_on(self, candidates, point):
        best = None
        for number in candidates:
            for name in self.net_cells(number):
                gap = distance(point, self.position(name))
                if best is None or gap < best[0]:
                    best = (gap, number, name)
        return best

    def place(self, items, check_flop):
        """items: kind and terms ('net', candidates) | ('cell', name) | ('item', index)."""
        chosen = {}
        pending = list(range(len(items)))
        while pending:
            def rank(index):
                terms = items[index]["terms"]
                home = items[index].get("home", range(len(terms)))
                existing = sum(1 for position in home if terms[position][0] != "item")
                placed = sum(1 for position in home if terms[position][0] == "item" and terms[position][1] in chosen)
                return (existing > 0 or placed > 0, existing, placed, -index)
            pending.sort(key=rank, reverse=True)
            index = pending[0]
            item = items[index]
            if not rank(index)[0]:
                fail(f"new {item['kind']} cell {index} joins no existing or placed cell")
            home = set(item.get("home", range(len(item["terms"]))))
            best = None
            for spare in self.free[item["kind"]]:
                if spare in self.used or (item["kind"] == "flop" and not check_flop(spare)):
                    continue
                point = self.spares[spare]["place"]
                total = 0.0
                anchors = []
                placed = []
                joins = []
                for position, term in enumerate(item["terms"]):
                    weight = 1.0 if position in home else 0.25
                    if term[0] == "net":
                        found = self.nearest_on(term[1], point)
                        if found is None:
                            fail(f"net {self.base.names[term[1][0]]} joins no placed cell")
                        gap, net, name = found
                    elif term[0] == "cell":
                        gap, net, name = distance(point, self.position(term[1])), None, term[1]
                    elif term[1] in chosen:
                        name = chosen[term[1]]
                        gap, net = distance(point, self.spares[name]["place"]), None
                    else:
                        continue
                    joins.append((name, gap, net))
                    total += weight * gap
                    if position in home:
                        (placed if term[0] == "item" else anchors).append(gap)
                reach = min(anchors) if anchors else min(placed)
                if reach > self.reach:
                    continue
                if best is None or total < best[0]:
                    best = (total, spare, joins)
            if best is None:
                fail(f"no free {item['kind']} spare within {self.reach:g} um of the cells that new "
                     f"{item['kind']} cell {index} joins ({self.describe(item, chosen)})")
            chosen[index] = best[1]
            item["joins"] = best[2]
            self.used.add(best[1])
            pending.remove(index)
        return chosen

    def describe(self, item, chosen):
        words = []
        for term in item["terms"]:
            if term[0] == "net":
                words.append(f"net {def_name(self.base.names[term[1][0]])}")
            elif term[0] == "cell":
                words.append(def_name(term[1]))
            elif term[1] in chosen:
                words.append(chosen[term[1]])
        return ", ".join(words)


def build_items(derivation, gates, sources):
    """Picker items for new gates (indices as in gates) and new flops (after them), with every pin's source."""
    flops = {name: len(gates) + offset for offset, name in enumerate(derivation.new_registers)}
    items = [{"kind": gate["kind"], "pins": {}, "terms": []} for gate in gates]
    items += [{"kind": "flop", "pins": {}, "terms": [], "register": name} for name in derivation.new_registers]
    sinks = []

    def resolve(source):
        if source[0] == "tie":
            return ("tie",)
        if source[0] == "gate":
            return ("item", source[1])
        key, polarity = source[1], source[2]
        if key[0] == "reg":
            if polarity != 1:
                fail(f"register {key[1]} is wanted in true polarity, which a spare flop does not give")
            return ("item", flops[key[1]])
        return ("net", derivation.base_table[key[1]][polarity])

    for index, gate in enumerate(gates):
        for pin, source in gate["inputs"].items():
            items[index]["pins"][pin] = resolve(source)
    for root, source in zip(derivation.roots, sources):
        source = resolve(source)
        sink = root["sink"]
        if sink[0] == "flop":
            items[flops[sink[1]]]["pins"]["D"] = source
        else:
            sinks.append((sink[1], sink[2], source))
    for index, item in enumerate(items):
        for pin, source in item["pins"].items():
            if item["kind"] == "flop" and pin == "D" and source[0] != "tie":
                item["home"] = [len(item["terms"])]
            if source[0] == "net":
                item["terms"].append(("net", source[1][:64]))
            elif source[0] == "item":
                item["terms"].append(("item", source[1]))
                items[source[1]]["terms"].append(("item", index))
    for name, pins, source in sinks:
        if source[0] == "item":
            items[source[1]]["terms"].append(("cell", name))
    return items, sinks


def change_list(derivation, picker, items, chosen, sinks, tag):
    """Operations on the base netlist in its own names: new nets, pins taken off, pins put on."""
    base = derivation.base
    outputs = {}
    nets = []
    taken = set(base.nets)
    for index, item in enumerate(items):
        name = f"{tag}_{index}"
        while name in taken:
            name += "_"
        taken.add(name)
        outputs[index] = name
        nets.append(name)
    disconnects = []
    connects = []

    def net_of(source, point):
        if source[0] == "item":
            return outputs[source[1]]
        found = picker.nearest_on(source[1][:64], point)
        if found is None:
            fail(f"net {base.names[source[1][0]]} joins no placed cell")
        return base.names[found[1]]

    for index, item in enumerate(items):
        spare = chosen[index]
        point = picker.spares[spare]["place"]
        for pin, source in item["pins"].items():
            if source[0] == "tie":
                continue
            disconnects.append((spare, pin))
            connects.append((spare, pin, net_of(source, point)))
        output = "QN" if item["kind"] == "flop" else KINDS[item["kind"]][2]
        connects.append((spare, output, outputs[index]))
    for name, pins, source in sinks:
        point = picker.position(name)
        for pin in pins:
            disconnects.append((name, pin))
            connects.append((name, pin, net_of(source, point) if source[0] != "tie" else None))
    for name, pin, net in connects:
        if net is None:
            fail(f"{name} pin {pin} would go on a tie net, which is not handled")
    return nets, disconnects, connects, outputs


def add_repeaters(picker, nets, disconnects, connects, span, tag):
    """Spare buffers along each new net whose one load lies over span um from its driver."""
    repeaters = []
    taken = set(picker.base.nets) | set(nets)

    def place_of(name):
        return picker.spares[name]["place"] if name in picker.spares else picker.position(name)

    for net in list(nets):
        drivers = [(name, pin) for name, pin, target in connects if target == net and pin in ("Y", "QN")]
        loads = [(index, name, pin) for index, (name, pin, target) in enumerate(connects)
                 if target == net and pin not in ("Y", "QN")]
        if len(drivers) != 1 or len(loads) != 1:
            continue
        start = place_of(drivers[0][0])
        index, load, pin = loads[0]
        end = place_of(load)
        current, current_net = start, net
        while distance(current, end) > span:
            best = None
            for spare in picker.free["buf"]:
                if spare in picker.used:
                    continue
                point = picker.spares[spare]["place"]
                step = distance(current, point)
                if step > span or distance(point, end) > distance(current, end) - span / 4:
                    continue
                if best is None or distance(point, end) < best[0]:
                    best = (distance(point, end), spare, step)
            if best is None:
                fail(f"no free buf spare within {span:g} um on the way of net {net} from "
                     f"{drivers[0][0]} to {load} ({distance(start, end):.1f} um)")
            _, spare, step = best
            picker.used.add(spare)
            name = f"{tag}_buffer_{len(repeaters)}"
            while name in taken:
                name += "_"
            taken.add(name)
            nets.append(name)
            disconnects.append((spare, "A"))
            connects.append((spare, "A", current_net))
            connects.append((spare, "Y", name))
            repeaters.append((spare, net, step))
            current, current_net = picker.spares[spare]["place"], name
        connects[index] = (load, pin, current_net)
    return repeaters

def read_delay_pins(path):
    """Load pins that get a spare buffer ahead of them, for hold: one 'CELL PIN' a line, '#' comments."""
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            parts = line.split()
            if len(parts) != 2:
                fail(f"{path}:{number}: want 'CELL PIN', read '{line}'")
            pins.append((parts[0], parts[1]))
    return pins


def add_delay_buffers(picker, pins, nets, disconnects, connects, tag):
    """A free spare buffer, the nearest within reach of the load, between each listed pin and its net."""
    netlist = picker.base.netlist
    instances = {def_name(name): name for name in netlist.instances}
    taken = set(picker.base.nets) | set(nets)
    inserted = []
    for cell, pin in pins:
        name = instances.get(cell)
        if name is None:
            fail(f"delay pin {cell}/{pin}: no such cell in the base")
        if any(entry[0] == name and entry[1] == pin for entry in disconnects):
            fail(f"delay pin {cell}/{pin} is already changed by the change list, which is not handled")
        current = netlist.instances[name].pins.get(pin)
        if not current:
            fail(f"delay pin {cell}/{pin} is on no net in the base")
        load = picker.position(name)
        best = None
        for spare in picker.free["buf"]:
            if spare in picker.used:
                continue
            gap = distance(picker.spares[spare]["place"], load)
            if gap <= picker.reach and (best is None or gap < best[0]):
                best = (gap, spare)
        if best is None:
            fail(f"no free buf spare within {picker.reach:g} um of delay pin {cell}/{pin}")
        gap, spare = best
        picker.used.add(spare)
        net = f"{tag}_delay_{len(inserted)}"
        while net in taken:
            net += "_"
        taken.add(net)
        nets.append(net)
        disconnects.append((spare, "A"))
        disconnects.append((name, pin))
        connects.append((spare, "A", current[0]))
        connects.append((spare, "Y", net))
        connects.append((name, pin, net))
        inserted.append((spare, cell, pin, current[0], gap))
    return inserted


def apply_changes(netlist, nets, disconnects, connects):
    """A copy of the netlist with the change list applied."""
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(netlist.__dict__)
    copy.instances = dict(netlist.instances)
    touched = {}

    def own(name):
        if name not in touched:
            if name not in copy.instances:
                fail(f"change list names {name}, which is not in the base")
            original = copy.instances[name]
            touched[name] = copy.instances[name] = Instance(name, original.cell, dict(original.pins))
        return touched[name]

    for name, pin in disconnects:
        instance = own(name)
        if not instance.pins.get(pin):
            fail(f"change list takes {name} pin {pin} off, but it is on no net")
        instance.pins[pin] = []
    for name, pin, net in connects:
        instance = own(name)
        if instance.pins.get(pin):
            fail(f"change list puts {name} pin {pin} on {net}, but it is still on {instance.pins[pin][0]}")
        instance.pins[pin] = [net]
    return copy


def tcl_name(name):
    name = def_name(name)
    if re.search(r"[{}\s]", name):
        fail(f"name {name} cannot be written braced")
    return "{" + name + "}" if re.search(r"[\[\]$\\;\"]", name) else name


def read_change_list(path, base):
    """Operations of a change list, in the base netlist's own names."""
    instances = {def_name(name): name for name in base.netlist.instances}
    known = {def_name(name): name for name in base.nets}
    word = r"(\{[^{}]*\}|\S+)"
    nets, disconnects, connects, flops = [], [], [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            register = re.fullmatch(r"# register (\S+) on (\S+)", line)
            if register:
                flops[register.group(1)] = instances.get(register.group(2), register.group(2))
                continue
            if not line or line.startswith("#"):
                continue
            parts = [part.strip("{}") for part in re.findall(word, line)]
            if parts[0] == "eco_net" and len(parts) == 2:
                nets.append(parts[1])
                known[parts[1]] = parts[1]
            elif parts[0] == "eco_disconnect" and len(parts) == 3 and parts[1] in instances:
                disconnects.append((instances[parts[1]], parts[2]))
            elif parts[0] == "eco_connect" and len(parts) == 4 and parts[1] in instances and parts[3] in known:
                connects.append((instances[parts[1]], parts[2], known[parts[3]]))
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    return nets, disconnects, connects, flops


def self_check(derivation, applied_netlist, cells, flops, seed):
    """Simulate the patched base afresh and match every compare point of the patched netlist."""
    words = derivation.words
    patched = derivation.patched
    patched.clock_cache = {}
    patched.simulate(words, seed)
    applied = Design(applied_netlist, cells, "changed base", patched.tied)
    applied.simulate(words, seed, leaf_alias={spare: name for name, spare in flops.items()})
    applied_points = compare_points(applied)
    wrong = []
    for key, point in derivation.patched_points.items():
        name = key[4:]
        target = f"reg:{flops[name]}" if key.startswith("reg:") and name in flops else key
        other = applied_points.get(target)
        if other is None:
            wrong.append(f"{point_label(key)} (missing)")
            continue
        if point[0] in ("reg", "clock") and point[2][:2] != other[2][:2]:
            wrong.append(f"{point_label(key)} (clock)")
            continue
        if not np.array_equal(point_value(patched, key, point, words), point_value(applied, target, other, words)):
            wrong.append(point_label(key))
    if wrong:
        fail(f"self-check: {len(wrong)} compare points differ after the change, such as {', '.join(wrong[:5])}")
    return len(derivation.patched_points)


def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the base (flat Verilog)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files or patterns (default: the kit's SS NLDM and build/macros/*.lib)")
    parser.add_argument("--lef", action="append", help="LEF files or patterns for cell sizes (default: the kit's)")
    parser.add_argument("--reach", type=float, default=20.0, help="um, Manhattan, spare to a joined cell")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random patterns a signal")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeater-span", type=float, default=50.0, help="um of new net a spare buffer drives")
    parser.add_argument("--depth", type=int, default=4, help="levels searched for a single-gate patch")
    parser.add_argument("--tag", default="eco", help="prefix of new net names")
    parser.add_argument("--scan-port", action="append", default=None,
                        help="output ports left out of the comparison (regex, default scan_out.*)")
    parser.add_argument("--scan-enable", action="append", default=None,
                        help="input ports held low in function (default scan_en)")
    parser.add_argument("--delay-pins", help="file of load pins that get a spare buffer ahead of them, for hold")
    parser.add_argument("--tcl", help="change list to write")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--check", help="change list to apply and check, in place of a derivation")
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.tcl and arguments.report):
        parser.error("give --tcl and --report, or --check")
    liberty = arguments.liberty or [f"{flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*",
                                    "build/macros/*.lib"]
    lef = arguments.lef or [f"{flow}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
                            f"{flow}/platforms/asap7/lef/fakeram*.lef", "build/macros/*.lef"]
    scan_ports = arguments.scan_port or [r"scan_out.*"]
    arguments.scan_enable = tuple(arguments.scan_enable or ["scan_en"])
    start = time.time()

    def log(message):
        print(f"[{time.time() - start:6.1f} s] {message}", flush=True)

    base_netlist = Netlist(arguments.base)
    patched_netlist = Netlist(arguments.patched)
    log(f"read {len(base_netlist.instances)} base and {len(patched_netlist.instances)} patched instances")
    wanted = {instance.cell for netlist in (base_netlist, patched_netlist) for instance in netlist.instances.values()}
    wanted |= {KINDS[kind][0] for kind in KINDS} | {FLOP[0]}
    cells = read_liberty(liberty, wanted)
    base = Design(base_netlist, cells, "base", arguments.scan_enable)
    patched = Design(patched_netlist, cells, "patched", arguments.scan_enable)
    base.simulate(arguments.words, arguments.seed)
    patched.simulate(arguments.words, arguments.seed)
    log(f"simulated {arguments.words * 64} patterns")
    for design in (base, patched):
        floating = [number for number in design.undriven if number > 1 and any(
            entry[0] != "cell" or not SPARE.match(def_name(entry[1])) for entry in design.readers.get(number, ()))
            and not def_name(design.names[number]).startswith("spare_c")]
        if floating:
            fail(f"{design.label}: {len(floating)} nets are read but not driven, "
                 f"such as {design.names[floating[0]]}")

    derivation = Derivation(base, patched, arguments.words, scan_ports)
    derivation.compare()
    log(f"{len(derivation.patched_points)} compare points, {len(derivation.changed)} changed, "
        f"{len(derivation.new_registers)} new registers")
    if not derivation.changed and not derivation.new_registers:
        fail("no functional change between the base and the patched netlist")
    if arguments.check:
        nets, disconnects, connects, listed = read_change_list(arguments.check, base)
        flops = {name: listed[def_name(name)] for name in derivation.new_registers if def_name(name) in listed}
        missing = [name for name in derivation.new_registers if name not in flops]
        if missing:
            fail(f"{arguments.check} puts new register {def_name(missing[0])} on no spare flop")
        applied = apply_changes(base_netlist, nets, disconnects, connects)
        checked = self_check(derivation, applied, cells, flops, arguments.seed + 1000)
        log(f"check of {arguments.check}: {checked} compare points match")
        return
    derivation.index_base()
    derivation.rebuild()

    def cost_of(literal):
        mapper = Mapper(derivation.graph, derivation.available)
        return mapper.cost[literal >> 1][literal & 1]

    derivation.rectify(arguments.depth, cost_of)
    mapper = Mapper(derivation.graph, derivation.available)
    gates = []
    memo = {}
    sources = []
    for root in derivation.roots:
        literal = root["literal"]
        if literal in (0, 1):
            fail(f"{root['point']}: the new function is constant, which is not handled")
        sources.append(mapper.realize(literal, gates, memo))
    log(f"mapped onto {len(gates)} spare gates and {len(derivation.new_registers)} spare flops")

    sizes = read_sizes(lef)
    places = read_placement(arguments.def_file, sizes)
    missing = [name for name in base_netlist.instances if def_name(name) not in places]
    if missing:
        fail(f"{len(missing)} instances of the base netlist are not in the DEF, such as {def_name(missing[0])}")
    picker = Picker(base, places, arguments.reach)
    log(f"read {len(places)} components, {sum(len(names) for names in picker.free.values())} free spares")
    roots_of = {name: derivation.patched_points[f"reg:{name}"][2] for name in derivation.new_registers}
    clock_roots = {clock[:2] for clock in roots_of.values()}

    def check_flop(spare):
        instance = base_netlist.instances[spare]
        root = trace_clock(base, base.pin_net(instance, "CLK"))
        return not root[2] and root[:2] in clock_roots

    if len(clock_roots) > 1:
        fail("new registers on more than one clock are not handled")
    items, sinks = build_items(derivation, gates, sources)
    chosen = picker.place(items, check_flop)
    nets, disconnects, connects, outputs = change_list(derivation, picker, items, chosen, sinks, arguments.tag)
    # A long new net gets spare buffers, since one spare gate's drive misses the slew limit
    # over about 150 um (the trial's flop output, 0.40 ns at SS against 0.32).
    repeaters = add_repeaters(picker, nets, disconnects, connects, arguments.repeater_span, arguments.tag)
    for spare, net, step in repeaters:
        log(f"repeater {spare} on net {net}, {step:.1f} um from the previous stage")
    # Hold repair without new cells: a spare buffer ahead of each listed load pin.
    delays = []
    if arguments.delay_pins:
        delays = add_delay_buffers(picker, read_delay_pins(arguments.delay_pins), nets, disconnects, connects,
                                   arguments.tag)
    for spare, cell, pin, net, gap in delays:
        log(f"delay buffer {spare} ahead of {cell}/{pin} on net {def_name(net)}, {gap:.1f} um from it")
    flops = {item["register"]: chosen[index] for index, item in enumerate(items) if item["kind"] == "flop"}
    applied = apply_changes(base_netlist, nets, disconnects, connects)
    checked = self_check(derivation, applied, cells, flops, arguments.seed + 1000)
    log(f"self-check: {checked} compare points match on a fresh {arguments.words * 64} patterns")

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# metal-only change list from {os.path.basename(arguments.patched)} "
                     f"onto {os.path.basename(arguments.def_file)}, written by scripts/eco_derive.py\n")
        for name, spare in flops.items():
            handle.write(f"# register {def_name(name)} on {spare}\n")
        for name in nets:
            handle.write(f"eco_net {tcl_name(name)}\n")
        for name, pin in disconnects:
            handle.write(f"eco_disconnect {tcl_name(name)} {pin}\n")
        for name, pin, net in connects:
            handle.write(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}\n")
    write_report(arguments, derivation, picker, items, chosen, sinks, outputs, nets, disconnects, connects,
                 checked, time.time() - start)
    with open(arguments.report, "a") as handle:
        handle.write("\nrepeaters\nspare\tnet\tum from the previous stage\n")
        for spare, net, step in repeaters:
            handle.write(f"{spare}\t{net}\t{step:.1f}\n")
        handle.write("\ndelay buffers\nspare\tload pin\tnet it reads\tum from the load\n")
        for spare, cell, pin, net, gap in delays:
            handle.write(f"{spare}\t{cell}/{pin}\t{def_name(net)}\t{gap:.1f}\n")
    log(f"wrote {arguments.tcl} and {arguments.report}")


def write_report(arguments, derivation, picker, items, chosen, sinks, outputs, nets, disconnects, connects,
                 checked, seconds):
    lines = [f"base\t{arguments.base}", f"def\t{arguments.def_file}", f"patched\t{arguments.patched}",
             f"patterns\t{arguments.words * 64} (seed {arguments.seed}), self-check on {arguments.words * 64} "
             f"more (seed {arguments.seed + 1000}): {checked} compare points match",
             f"reach\t{arguments.reach:g} um", f"run time\t{seconds:.0f} s", ""]
    lines.append("changed compare points")
    for key in derivation.changed:
        lines.append(f"\t{point_label(key)}")
    for name in derivation.new_registers:
        lines.append(f"\t{def_name(name)} (new register)")
    for note in derivation.notes:
        lines.append(f"note\t{note}")
    lines += ["", "new cells", "index\tkind\tspare\tx um\ty um\tjoins (cell, Manhattan um, net)"]
    for index, item in enumerate(items):
        spare = chosen[index]
        x, y = picker.spares[spare]["place"]
        joins = "; ".join(f"{def_name(name)} {gap:.2f}" + (f" on {def_name(derivation.base.names[net])}"
                                                           if net is not None else "")
                          for name, gap, net in item["joins"])
        label = f"flop for {def_name(item['register'])}" if item["kind"] == "flop" else item["kind"]
        lines.append(f"{index}\t{label}\t{spare}\t{x:.3f}\t{y:.3f}\t{joins}")
    lines += ["", "new nets", "net\tdriver"]
    for index, name in outputs.items():
        pin = "QN" if items[index]["kind"] == "flop" else "Y"
        lines.append(f"{name}\t{chosen[index]}/{pin}")
    lines += ["", "pins moved on existing cells", "cell\tpin\tnet"]
    for name, pin, net in connects:
        if not SPARE.match(def_name(name)):
            lines.append(f"{def_name(name)}\t{pin}\t{def_name(net)}")
    lines += ["", "existing nets joined", "net\tcells"]
    joined = defaultdict(list)
    for name, pin, net in connects:
        if net not in outputs.values():
            joined[net].append(f"{name}/{pin}")
    for net, pins in joined.items():
        lines.append(f"{def_name(net)}\t{' '.join(def_name(pin) for pin in pins)}")
    counts = defaultdict(int)
    for item in items:
        counts[item["kind"]] += 1
    lines += ["", "cells used", "kind\tcount"]
    for kind in PREFERENCE + ("buf", "flop"):
        if counts.get(kind):
            lines.append(f"{kind}\t{counts[kind]}")
    lines.append(f"total\t{len(items)}")
    lines.append(f"commands\t{len(nets)} eco_net, {len(disconnects)} eco_disconnect, {len(connects)} eco_connect")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_derive: {error}", file=sys.stderr)
        sys.exit(1)
