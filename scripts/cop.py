#!/usr/bin/env python3
"""COP controllability and observability of a netlist's capture logic, and the random-pattern coverage they predict."""
import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np

import scan_chains

np.seterr(divide="ignore")

CLOCK_PORTS = ("clk", "pclk")
CAPTURE_CONSTANTS = {"scan_en": 0.0}
PATTERN_COUNTS = (10_000, 100_000)
HARD = 1e-5
MAX_INPUTS = 16
SCAN_PINS = ("SI", "SE")
SPARE = re.compile(r"^spare_(c\d{3})_(tie|[a-z]+\d+)$")


def fail(message):
    print(f"cop: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty expressions as truth tables: bit m of the result is the value at minterm m,
# where input k is bit k of m.
def truth_table(expression, inputs):
    size = 1 << len(inputs)
    full = (1 << size) - 1
    masks = {}
    for k, name in enumerate(inputs):
        masks[name] = sum(1 << m for m in range(size) if (m >> k) & 1)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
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
            value = full ^ primary()
        elif token == "(":
            value = alternation()
            if take() != ")":
                fail(f"unbalanced expression {expression}")
        elif token == "1":
            value = full
        elif token == "0":
            value = 0
        elif token in masks:
            value = masks[token]
        else:
            fail(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            value ^= full
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def alternation():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = alternation()
    if position != len(tokens):
        fail(f"cannot read expression {expression}")
    return value


def table_array(value, inputs):
    return np.array([(value >> m) & 1 for m in range(1 << len(inputs))], dtype=float)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.next_state = None
        self.clocked_on = None
        self.statetable = None
        self.gate_clock = None
        self.gate_test = None
        self.gate = False
        self.memory = False

    def finish(self):
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction == "output")
        if self.gate:
            self.kind = "gate"
            rows = [row.split(":") for row in self.statetable[1].split(",")]
            names = self.statetable[0]
            clock = self.gate_clock
            self.data_inputs = [name for name in names if name != clock]
            value = 0
            for row in rows:
                levels = row[0].split()
                assignment = dict(zip(names, levels))
                if assignment[clock] != "L":
                    continue
                minterm = sum(1 << k for k, name in enumerate(self.data_inputs) if assignment[name] == "H")
                if row[2].strip() == "H":
                    value |= 1 << minterm
            self.enable = table_array(value, self.data_inputs)
            self.enable_differences = differences(self.enable, len(self.data_inputs))
        elif self.next_state is not None:
            self.kind = "flop"
            self.data_inputs = [pin for pin in self.inputs if pin != self.clocked_on]
            self.state = table_array(truth_table(self.next_state, self.data_inputs), self.data_inputs)
            self.state_differences = differences(self.state, len(self.data_inputs))
        elif self.memory or not self.functions:
            self.kind = "macro"
        else:
            self.kind = "logic"
            self.tables = [table_array(truth_table(self.functions[pin], self.inputs), self.inputs)
                           for pin in self.outputs]
            self.differences = [differences(table, len(self.inputs)) for table in self.tables]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        group = None
        statetable = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = Cell(found.group(1)) if found.group(1) in wanted and found.group(1) not in cells else None
                    if cell is not None:
                        cells[cell.name] = cell
                    pin = None
                    group = None
                    continue
                if cell is None:
                    continue
                if statetable is not None:
                    statetable[1] += line
                    if ";" in line:
                        body = statetable[1].split("table", 1)[1].split(":", 1)[1].split(";")[0]
                        cell.statetable = (statetable[0], body.replace("\\", " ").replace('"', " "))
                        statetable = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    group = "pin"
                    continue
                found = re.match(r"\s*ff\s*\(", line)
                if found:
                    group = "ff"
                    continue
                found = re.match(r'\s*statetable\s*\(\s*"([^"]*)"', line)
                if found:
                    statetable = [found.group(1).split(), ""]
                    continue
                if re.match(r"\s*memory\s*\(", line):
                    cell.memory = True
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell.gate = True
                    continue
                found = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not found:
                    continue
                key, value = found.groups()
                if group == "pin" and key == "direction":
                    cell.directions[pin] = value.strip()
                elif group == "pin" and key == "function":
                    cell.functions[pin] = value
                elif group == "pin" and key == "clock" and value.strip() == "true":
                    cell.clock_pins.add(pin)
                elif group == "pin" and key == "clock_gate_clock_pin" and value.strip() == "true":
                    cell.gate_clock = pin
                elif group == "pin" and key == "clock_gate_test_pin" and value.strip() == "true":
                    cell.gate_test = pin
                elif group == "ff" and key == "next_state":
                    cell.next_state = value
                elif group == "ff" and key == "clocked_on":
                    cell.clocked_on = value.strip()
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty view of {' '.join(missing[:5])}")
    for cell in cells.values():
        cell.finish()
    return cells


# Netlist
def net_list(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        nets = []
        for part in re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1]):
            nets += net_list(part, widths)
        return nets
    if expression.startswith("\\"):
        return [expression.rstrip()]
    if re.match(r"^\d+'b[01]+$", expression):
        fail(f"constant {expression} in the netlist")
    if expression in widths:
        return [f"{expression}[{bit}]" for bit in range(widths[expression] - 1, -1, -1)]
    return [expression]


def read_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    inputs = []
    outputs = []
    widths = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in [name.strip() for name in names.split(",")]:
            if high:
                widths[name] = int(high) - int(low) + 1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).extend(bits)
    instances = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S | re.M):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = net_list(expression, widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
        instances.append((cell, name[1:] if name.startswith("\\") else name, pins))
    return inputs, outputs, instances


def unit_of(instance):
    parts = re.split(r"\.", instance)
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[1]
    return parts[0]


class Design:
    """The capture logic of one netlist, levelized for COP."""

    def __init__(self, text, cells_by_name):
        inputs, outputs, instances = read_netlist(text)
        self.inputs = inputs
        self.outputs = outputs
        self.instances = instances
        if not instances:
            fail("no instances in the netlist")
        self.library = cells_by_name
        self.net_id = {}
        for name in inputs + outputs:
            self.net(name)
        self.kind = []
        self.driver = {}
        self.sinks = defaultdict(list)
        for index, (cell, name, pins) in enumerate(instances):
            library = cells_by_name[cell]
            self.kind.append(library.kind)
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = library.directions.get(base)
                if direction is None:
                    fail(f"{cell} has no pin {pin} ({name})")
                node = self.net(net)
                if direction == "output":
                    if node in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[node] = (index, pin)
                else:
                    self.sinks[node].append((index, pin))
        self.input_ids = [self.net_id[name] for name in inputs]
        self.output_ids = [self.net_id[name] for name in outputs]
        self.find_spares()
        self.find_clocks()
        self.levelize()
        self.find_shift_path()

    # Spare cells that no ECO has taken: every input on the cluster's tie net and every output
    # open. The tie cell counts with them while its net feeds nothing else. A spare in use is
    # ordinary logic, and a spare flop in use must be on a chain like any other.
    def find_spares(self):
        ties = {}
        members = defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.instances):
            match = SPARE.match(name)
            if match and match.group(2) == "tie":
                ties[match.group(1)] = index
            elif match:
                members[match.group(1)].append(index)
        self.spare_cells = set()
        for cluster, index in ties.items():
            cell, name, pins = self.instances[index]
            library = self.library[cell]
            if library.kind != "logic" or library.inputs or len(library.outputs) != 1 \
                    or library.outputs[0] not in pins:
                fail(f"{name} ({cell}) is no connected tie cell")
            tie = self.net_id[pins[library.outputs[0]]]
            tied = set()
            for member in members[cluster]:
                member_cell, _, member_pins = self.instances[member]
                member_library = self.library[member_cell]
                if member_library.kind not in ("logic", "flop"):
                    continue
                inputs = member_library.inputs if member_library.kind == "logic" else member_library.data_inputs
                if all(pin in member_pins and self.net_id[member_pins[pin]] == tie for pin in inputs) \
                        and not any(pin in member_pins for pin in member_library.outputs):
                    tied.add(member)
            if tie not in self.output_ids and all(sink in tied for sink, _ in self.sinks[tie]):
                tied.add(index)
            self.spare_cells |= tied
        self.spare_flops = {index for index in self.spare_cells if self.kind[index] == "flop"}

    # Cells that the layout added carry no hierarchy: they join the unit of the cell that drives them.
    def unit(self, index):
        if not hasattr(self, "units"):
            self.units = {index: "spares" for index in self.spare_cells}
        start = index
        path = []
        while index not in self.units:
            cell, name, pins = self.instances[index]
            if "." in name:
                self.units[index] = unit_of(name)
                break
            path.append(index)
            library = self.library[cell]
            inputs = library.inputs if library.kind == "logic" else []
            node = self.net_id[pins[inputs[0]]] if inputs and inputs[0] in pins else None
            if node is None or node not in self.driver or len(path) > 1000:
                self.units[index] = "ports" if node is not None and node in self.input_ids else "top"
                path.pop()
                break
            index = self.driver[node][0]
        for item in path:
            self.units[item] = self.units[index]
        return self.units[start]

    def net(self, name):
        if name not in self.net_id:
            self.net_id[name] = len(self.net_id)
        return self.net_id[name]

    # Clock nets run from the clock ports through buffers, inverters and clock gates.
    def find_clocks(self):
        self.clock_net = set()
        self.clock_cell = set()
        pending = [self.net_id[port] for port in CLOCK_PORTS if port in self.net_id]
        if not pending:
            fail("no clock port")
        while pending:
            node = pending.pop()
            if node in self.clock_net:
                continue
            self.clock_net.add(node)
            for index, pin in self.sinks[node]:
                cell, name, pins = self.instances[index]
                library = self.library[cell]
                if library.kind == "logic" and len(library.inputs) == 1 and len(library.outputs) == 1:
                    self.clock_cell.add(index)
                    pending.append(self.net_id[pins[library.outputs[0]]])
                elif library.kind == "gate" and pin == library.gate_clock:
                    self.clock_cell.add(index)
                    pending += [self.net_id[pins[output]] for output in library.outputs if output in pins]
                elif library.kind == "flop" and pin == library.clocked_on:
                    continue
                elif library.kind == "macro" and re.sub(r"\[\d+\]$", "", pin) in library.clock_pins:
                    continue
                else:
                    fail(f"clock net reaches pin {pin} of {name} ({cell}), which is no clock input")

        # clock gates on the path of each flop, nearest first
        self.flops = [index for index, kind in enumerate(self.kind) if kind == "flop" and index not in self.spare_flops]
        self.gates = [index for index, kind in enumerate(self.kind) if kind == "gate"]
        self.flop_gates = {}
        roots = {self.net_id[port] for port in CLOCK_PORTS if port in self.net_id}
        for index in self.flops:
            cell, name, pins = self.instances[index]
            node = self.net_id[pins[self.library[cell].clocked_on]]
            path = []
            while node not in roots:
                if node not in self.driver or node not in self.clock_net:
                    fail(f"the clock of {name} does not come from a clock port")
                source, pin = self.driver[node]
                source_cell, _, source_pins = self.instances[source]
                library = self.library[source_cell]
                if library.kind == "gate":
                    path.append(source)
                    node = self.net_id[source_pins[library.gate_clock]]
                else:
                    node = self.net_id[source_pins[library.inputs[0]]]
            self.flop_gates[index] = path
        self.gated = defaultdict(list)
        for index, path in self.flop_gates.items():
            for gate in path:
                self.gated[gate].append(index)

    def levelize(self):
        logic = [index for index, kind in enumerate(self.kind) if kind == "logic" and index not in self.clock_cell]
        level = {}
        source_nets = set(self.input_ids)
        for node, (index, _) in self.driver.items():
            if self.kind[index] in ("flop", "macro"):
                source_nets.add(node)
        pending = defaultdict(int)
        waiting = defaultdict(list)
        ready = []
        for index in logic:
            cell, name, pins = self.instances[index]
            count = 0
            for pin in self.library[cell].inputs:
                if pin not in pins:
                    fail(f"input {pin} of {name} is not connected")
                node = self.net_id[pins[pin]]
                if node not in source_nets:
                    if node not in self.driver:
                        fail(f"net {pins[pin]} has no driver")
                    count += 1
                    waiting[node].append(index)
            pending[index] = count
            if count == 0:
                ready.append(index)
        net_level = {node: 0 for node in source_nets}
        order = []
        while ready:
            index = ready.pop()
            cell, name, pins = self.instances[index]
            library = self.library[cell]
            level[index] = 1 + max([net_level[self.net_id[pins[pin]]] for pin in library.inputs], default=0)
            order.append(index)
            for pin in library.outputs:
                if pin not in pins:
                    continue
                node = self.net_id[pins[pin]]
                net_level[node] = level[index]
                for follower in waiting[node]:
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        if len(order) != len(logic):
            fail(f"{len(logic) - len(order)} cells lie on combinational loops")
        self.logic = logic
        self.depth = max(level.values(), default=0)

        # groups of one cell type at one level, as index arrays
        groups = defaultdict(list)
        for index in order:
            groups[(level[index], self.instances[index][0])].append(index)
        self.groups = []
        for (depth, cell), members in sorted(groups.items()):
            library = self.library[cell]
            unused = self.net("__unused__")
            inputs = np.array([[self.net_id[self.instances[index][2][pin]] for pin in library.inputs]
                               for index in members], dtype=np.int64).reshape(len(members), len(library.inputs))
            outputs = np.array([[self.net_id.get(self.instances[index][2].get(pin, "__unused__"), unused)
                                 for pin in library.outputs] for index in members], dtype=np.int64)
            self.groups.append((depth, library, np.array(members), inputs, outputs))

    # Nets that reach only scan inputs, scan enables and the buffers between
    def find_shift_path(self):
        shift_only = {}

        def only_shift(node):
            if node in shift_only:
                return shift_only[node]
            shift_only[node] = False
            result = node not in self.output_ids and bool(self.sinks[node])
            for index, pin in self.sinks[node]:
                cell, _, pins = self.instances[index]
                library = self.library[cell]
                if library.kind == "flop" and pin in SCAN_PINS:
                    continue
                if library.kind == "gate" and pin == library.gate_test:
                    continue
                if library.kind == "logic" and len(library.inputs) == 1 and index not in self.clock_cell \
                        and all(only_shift(self.net_id[pins[output]]) for output in library.outputs if output in pins):
                    continue
                result = False
            shift_only[node] = result
            return result

        sys.setrecursionlimit(100000)
        self.shift_nets = {node for node in range(len(self.net_id)) if only_shift(node)}


# Minterm weights from the probabilities of one and of zero at each input, kept apart so that
# values near one lose nothing to rounding.
def weights(ones, zeros):
    count, width = ones.shape
    result = np.ones((count, 1))
    for k in range(width):
        result = np.concatenate([result * zeros[:, k:k + 1], result * ones[:, k:k + 1]], axis=1)
    return result


def differences(table, width):
    minterms = np.arange(len(table))
    return [np.abs(table - table[minterms ^ (1 << k)]) for k in range(width)]


def raise_to_one(c1, c0):
    return 0.5 + 0.5 * c1, 0.5 * c0


def lower_to_zero(c1, c0):
    return 0.5 * c1, 0.5 + 0.5 * c0


class Cop:
    """One pass of controllability and observability, with optional test points.

    Observability is summed as log(1 - O) over a net's loads, so that small values survive."""

    def __init__(self, design, observe_points=(), control_points=None):
        self.design = design
        control_points = control_points or {}
        net_count = len(design.net_id)
        c1 = np.full(net_count, 0.5)
        c0 = np.full(net_count, 0.5)
        for name, value in CAPTURE_CONSTANTS.items():
            if name in design.net_id:
                c1[design.net_id[name]] = value
                c0[design.net_id[name]] = 1 - value
        driver = {}
        for depth, library, members, inputs, outputs in design.groups:
            w = weights(c1[inputs], c0[inputs])
            for k, table in enumerate(library.tables):
                c1[outputs[:, k]] = w @ table
                c0[outputs[:, k]] = w @ (1 - table)
            if control_points:
                for node in outputs.ravel():
                    if node in control_points:
                        driver[node] = (c1[node], c0[node])
                        c1[node], c0[node] = control_points[node](c1[node], c0[node])
        self.c1 = c1
        self.c0 = c0
        self.driver = driver

        # flops capture only while every gate on their clock path is open
        enable = {}
        for gate in design.gates:
            cell, name, pins = design.instances[gate]
            library = design.library[cell]
            nodes = [design.net_id[pins[pin]] for pin in library.data_inputs]
            enable[gate] = (weights(c1[nodes][None, :], c0[nodes][None, :]) @ library.enable).item()
        self.enable = enable
        capture = {index: float(np.prod([enable[gate] for gate in path])) for index, path in design.flop_gates.items()}
        self.capture = capture

        # pseudo-outputs
        missed = np.zeros(net_count)
        for node in observe_points:
            missed[node] = -np.inf
        pin_o = np.zeros((len(design.instances), MAX_INPUTS))
        for index in design.flops:
            cell, name, pins = design.instances[index]
            library = design.library[cell]
            nodes = [design.net_id[pins[pin]] for pin in library.data_inputs]
            w = weights(c1[nodes][None, :], c0[nodes][None, :])
            for k, (node, difference) in enumerate(zip(nodes, library.state_differences)):
                value = min(1.0, capture[index] * (w @ difference).item())
                pin_o[index, k] = value
                missed[node] += np.log1p(-value)
        for gate in design.gates:
            cell, name, pins = design.instances[gate]
            library = design.library[cell]
            changes = 1.0
            for index in design.gated[gate]:
                others = np.prod([enable[other] for other in design.flop_gates[index] if other != gate])
                changes *= 1 - 0.5 * others
            observed = 1 - changes
            nodes = [design.net_id[pins[pin]] for pin in library.data_inputs]
            w = weights(c1[nodes][None, :], c0[nodes][None, :])
            for k, (node, difference) in enumerate(zip(nodes, library.enable_differences)):
                value = min(1.0, observed * (w @ difference).item())
                pin_o[gate, k] = value
                missed[node] += np.log1p(-value)
        for index, kind in enumerate(design.kind):
            if kind != "macro":
                continue
            cell, name, pins = design.instances[index]
            library = design.library[cell]
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if library.directions[base] == "input" and base not in library.clock_pins:
                    missed[design.net_id[net]] = -np.inf
        for node in design.output_ids:
            missed[node] = -np.inf

        # back through the logic, deepest level first
        scale = np.ones(net_count)
        for node in control_points:
            scale[node] = 0.5
        for depth, library, members, inputs, outputs in reversed(design.groups):
            out_o = np.minimum(1.0, -np.expm1(missed[outputs]) * scale[outputs])
            w = weights(c1[inputs], c0[inputs])
            for k in range(inputs.shape[1]):
                pin_missed = np.zeros(len(members))
                for j in range(len(library.tables)):
                    pin_missed += np.log1p(-np.minimum(1.0, out_o[:, j] * (w @ library.differences[j][k])))
                pin_o[members, k] = -np.expm1(pin_missed)
                np.add.at(missed, inputs[:, k], pin_missed)
        self.o = -np.expm1(missed) * scale
        self.pin_o = pin_o


class Faults:
    """Uncollapsed stuck-at faults on every pin of the capture logic, and their equivalence classes."""

    def __init__(self, design):
        self.design = design
        nets = []
        sites = []
        kinds = []
        cells = []
        for node in design.input_ids:
            if node in design.clock_net:
                continue
            nets.append(node)
            sites.append(design.inputs[design.input_ids.index(node)])
            kinds.append(("stem", None, None))
            cells.append(-1)
        for node in design.output_ids:
            nets.append(node)
            sites.append(design.outputs[design.output_ids.index(node)])
            kinds.append(("port", None, None))
            cells.append(-1)
        for index, (cell, name, pins) in enumerate(design.instances):
            kind = design.kind[index]
            library = design.library[cell]
            if index in design.clock_cell and kind == "logic":
                continue
            if kind == "logic":
                for pin in library.inputs:
                    nets.append(design.net_id[pins[pin]])
                    sites.append(f"{name}/{pin}")
                    kinds.append(("input", index, pin))
                    cells.append(index)
                for pin in library.outputs:
                    if pin in pins:
                        nets.append(design.net_id[pins[pin]])
                        sites.append(f"{name}/{pin}")
                        kinds.append(("stem", index, pin))
                        cells.append(index)
            elif kind in ("flop", "gate"):
                for pin in library.data_inputs:
                    nets.append(design.net_id[pins[pin]])
                    sites.append(f"{name}/{pin}")
                    kinds.append(("pseudo", index, pin))
                    cells.append(index)
                if kind == "flop":
                    for pin in library.outputs:
                        if pin in pins:
                            nets.append(design.net_id[pins[pin]])
                            sites.append(f"{name}/{pin}")
                            kinds.append(("stem", index, pin))
                            cells.append(index)
        self.nets = np.array(nets)
        self.sites = sites
        self.kinds = kinds
        self.cells = cells
        self.units = [design.unit(cell) if cell >= 0 else "ports" for cell in cells]
        self.spare = np.array([cell in design.spare_cells for cell in cells], dtype=bool)
        self.shift = np.array([node in design.shift_nets or (kind[0] == "pseudo" and self.scan_pin(kind))
                               or (kind[0] == "input" and self.feeds_shift_path(kind[1]))
                               for node, kind in zip(nets, kinds)], dtype=bool) & ~self.spare
        self.collapse()
        self.columns()

    def feeds_shift_path(self, index):
        cell, _, pins = self.design.instances[index]
        outputs = [self.design.net_id[pins[pin]] for pin in self.design.library[cell].outputs if pin in pins]
        return bool(outputs) and all(node in self.design.shift_nets for node in outputs)

    def scan_pin(self, kind):
        library = self.design.library[self.design.instances[kind[1]][0]]
        return kind[2] in SCAN_PINS if library.kind == "flop" else kind[2] == library.gate_test

    # Stem and branch of a net with one load are one fault, and so are an input stuck at a
    # controlling value and the output stuck at the value that it forces.
    def collapse(self):
        count = 2 * len(self.sites)
        parent = list(range(count))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(first, second):
            parent[find(first)] = find(second)

        design = self.design
        stem_of = {}
        branches = defaultdict(list)
        output_of = {}
        for number, (kind, index, pin) in enumerate(self.kinds):
            if kind == "stem":
                stem_of[self.nets[number]] = number
                if index is not None:
                    output_of[(index, pin)] = number
            else:
                branches[self.nets[number]].append(number)
        for node, members in branches.items():
            if len(members) == 1 and node in stem_of and len(design.sinks[node]) + (node in design.output_ids) == 1:
                for value in (0, 1):
                    join(2 * members[0] + value, 2 * stem_of[node] + value)
        for number, (kind, index, pin) in enumerate(self.kinds):
            if kind != "input":
                continue
            library = design.library[design.instances[index][0]]
            if len(library.outputs) != 1 or (index, library.outputs[0]) not in output_of:
                continue
            table = library.tables[0]
            k = library.inputs.index(pin)
            minterms = np.arange(len(table))
            for value in (0, 1):
                forced = table[((minterms >> k) & 1) == value]
                if forced.min() == forced.max():
                    join(2 * number + value, 2 * output_of[(index, library.outputs[0])] + int(forced[0]))
        self.classes = np.array([find(item) for item in range(count)])

    def columns(self):
        stems = []
        pins = []
        cells = []
        slots = []
        for number, (kind, index, pin) in enumerate(self.kinds):
            if kind == "stem":
                stems.append(number)
            elif kind in ("input", "pseudo"):
                library = self.design.library[self.design.instances[index][0]]
                order = library.inputs if kind == "input" else library.data_inputs
                pins.append(number)
                cells.append(index)
                slots.append(order.index(pin))
        self.stem_faults = np.array(stems, dtype=np.int64)
        self.pin_faults = np.array(pins, dtype=np.int64)
        self.pin_cells = np.array(cells, dtype=np.int64)
        self.pin_slots = np.array(slots, dtype=np.int64)
        self.port_faults = np.array([number for number, kind in enumerate(self.kinds) if kind[0] == "port"],
                                    dtype=np.int64)

    def probabilities(self, cop):
        o = np.zeros(len(self.sites))
        c1 = cop.c1[self.nets].copy()
        c0 = cop.c0[self.nets].copy()
        o[self.stem_faults] = cop.o[self.nets[self.stem_faults]]
        for number in self.stem_faults if cop.driver else ():
            if self.nets[number] in cop.driver:
                c1[number], c0[number] = cop.driver[self.nets[number]]
        o[self.port_faults] = 1.0
        o[self.pin_faults] = cop.pin_o[self.pin_cells, self.pin_slots]
        detection = np.empty(2 * len(self.sites))
        detection[0::2] = c1 * o
        detection[1::2] = c0 * o
        return detection, c1, c0, o


def coverage(detection, count):
    p = np.clip(detection, 0.0, 1.0)
    return 1 - np.exp(count * np.log1p(-np.minimum(p, 1 - 1e-15)))


def collapsed(faults, detection):
    classes = faults.classes
    unique, inverse = np.unique(classes, return_inverse=True)
    sums = np.bincount(inverse, weights=detection)
    counts = np.bincount(inverse)
    return sums / counts


# self-check on small netlists with textbook values
SELF_CHECKS = {
    "and_tree": ("""
module and_tree(clk, scan_en, si, a, b, c, d, e, y, z, q_out);
  input clk, scan_en, si, a, b, c, d, e;
  output y, z, q_out;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  AND2x2_ASAP7_75t_R g2 (.A(c), .B(d), .Y(n2));
  AND2x2_ASAP7_75t_R g3 (.A(n1), .B(n2), .Y(y));
  OR2x2_ASAP7_75t_R g4 (.A(n1), .B(e), .Y(z));
  XOR2x2_ASAP7_75t_R g5 (.A(q), .B(e), .Y(n5));
  SDFHx1_ASAP7_75t_R f (.CLK(clk), .D(n5), .SE(scan_en), .SI(si), .QN(q));
  BUFx2_ASAP7_75t_R g6 (.A(q), .Y(q_out));
endmodule
""", {
        "C(n1)": 0.25, "C(n2)": 0.25, "C(y)": 0.0625, "C(z)": 0.625, "C(n5)": 0.5, "C(q)": 0.5,
        "O(y)": 1.0, "O(n1)": 0.625, "O(n2)": 0.25, "O(a)": 0.3125, "O(c)": 0.125, "O(e)": 1.0,
        "O(si)": 0.0, "O(q)": 1.0,
        "P(a/0)": 0.15625, "P(y/0)": 0.0625, "P(y/1)": 0.9375, "P(c/1)": 0.0625,
        "P(scan_en/1)": 0.5, "P(scan_en/0)": 0.0,
    }),
    "clock_gate": ("""
module clock_gate(clk, scan_en, en, d1, d2, q1, q2);
  input clk, scan_en, en, d1, d2;
  output q1, q2;
  ICGx1_ASAP7_75t_R g (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R f1 (.CLK(gclk), .D(d1), .SE(scan_en), .SI(d2), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(gclk), .D(d2), .SE(scan_en), .SI(d1), .QN(q2));
endmodule
""", {
        "O(d1)": 0.5, "O(en)": 0.75, "P(en/0)": 0.375, "P(en/1)": 0.375, "O(q1)": 1.0,
    }),
    # Cluster c000 is tied. In c001 an ECO has taken the NAND, so its tie net is logic again,
    # while the inverter and the flop stay tied.
    "spares": ("""
module spares(clk, scan_en, si, a, b, y, z, q_out);
  input clk, scan_en, si, a, b;
  output y, z, q_out;
  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(y));
  SDFHx1_ASAP7_75t_R f (.CLK(clk), .D(y), .SE(scan_en), .SI(si), .QN(q_out));
  TIELOx1_ASAP7_75t_R spare_c000_tie (.L(spare_c000_low));
  NAND2x1_ASAP7_75t_R spare_c000_nand0 (.A(spare_c000_low), .B(spare_c000_low));
  INVx2_ASAP7_75t_R spare_c000_inv0 (.A(spare_c000_low));
  SDFHx1_ASAP7_75t_R spare_c000_flop0 (.CLK(clk), .D(spare_c000_low), .SE(spare_c000_low), .SI(spare_c000_low));
  TIELOx1_ASAP7_75t_R spare_c001_tie (.L(spare_c001_low));
  NAND2x1_ASAP7_75t_R spare_c001_nand0 (.A(a), .B(spare_c001_low), .Y(z));
  INVx2_ASAP7_75t_R spare_c001_inv0 (.A(spare_c001_low));
  SDFHx1_ASAP7_75t_R spare_c001_flop0 (.CLK(clk), .D(spare_c001_low), .SE(spare_c001_low), .SI(spare_c001_low));
endmodule
""", {
        "S(tied)": 22.0, "O(y)": 1.0, "P(y/0)": 0.75,
        "O(spare_c000_low)": 0.0, "P(spare_c000_low/1)": 0.0, "F(spare_c000_flop0/D/1)": 0.0,
        "O(spare_c001_low)": 0.5, "P(spare_c001_low/1)": 0.5, "F(spare_c001_flop0/D/1)": 0.0,
    }),
}


def self_check(libraries, overrides):
    failed = 0
    checked = 0
    for check, (text, expected) in SELF_CHECKS.items():
        cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.M))
        design = Design(text, read_liberty(libraries, cells))
        cop = Cop(design)
        faults = Faults(design)
        detection = faults.probabilities(cop)[0]
        for key, value in expected.items():
            value = overrides.pop(f"{check}:{key}", value)
            kind, name = key[0], key[2:-1]
            if kind == "C":
                got = cop.c1[design.net_id[name]]
            elif kind == "O":
                got = cop.o[design.net_id[name]]
            elif kind == "S":
                got = 2.0 * faults.spare.sum()
            elif kind == "F":
                site, stuck = name.rsplit("/", 1)
                got = detection[2 * faults.sites.index(site) + int(stuck)]
            else:
                net, stuck = name.split("/")
                node = design.net_id[net]
                number = [k for k, kind in enumerate(faults.kinds) if kind[0] == "stem" and faults.nets[k] == node]
                got = detection[2 * number[0] + int(stuck)]
            status = "ok" if abs(got - value) < 1e-9 else "FAIL"
            failed += status == "FAIL"
            checked += 1
            print(f"self-check {check} {key:24s} expected {value:.6f} got {got + 0.0:.6f} {status}")
    if overrides:
        fail(f"no such expectation: {' '.join(overrides)}")
    if failed:
        print(f"cop self-check: FAIL, {failed} of {checked} values differ")
        sys.exit(1)
    print(f"cop self-check: PASS, {checked} values")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--self-check", action="store_true")
    parser.add_argument("--expect", action="append", default=[], help="CHECK:KEY=VALUE, replaces one expectation")
    parser.add_argument("--report")
    parser.add_argument("--excerpt")
    parser.add_argument("--definition", help="chain definition of the same netlist")
    parser.add_argument("--layout", help="layout run and commit that the netlist comes from, for the header")
    parser.add_argument("--candidates", type=int, default=6, help="test points tried in each unit")
    args = parser.parse_args()

    if args.self_check:
        libraries = ([args.netlist] if args.netlist else []) + args.libraries
        overrides = {}
        for item in args.expect:
            key, value = item.split("=")
            overrides[key] = float(value)
        self_check(libraries, overrides)
        return
    if not args.netlist or not args.report or not args.excerpt:
        fail("a netlist, --report and --excerpt are needed")
    analyse(args)


def analyse(args):
    text = open(args.netlist).read()
    digest = hashlib.sha256(text.encode()).hexdigest()[:16]
    cell_names = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - {"module"}
    design = Design(text, read_liberty(args.libraries, cell_names))
    cop = Cop(design)
    faults = Faults(design)
    report = Report(args, design, faults, digest)
    if args.definition:
        report.definition(args.definition)
    report.summary(cop)
    report.test_points()
    report.write()


class Report:
    def __init__(self, args, design, faults, digest):
        self.args = args
        self.design = design
        self.faults = faults
        self.digest = digest
        self.lines = []
        self.excerpt = []

    def both(self, line=""):
        self.lines.append(line)
        self.excerpt.append(line)

    # COP observes every flop but the tied spares, so those must be exactly the definition's chain cells.
    def definition(self, path):
        design = self.design
        chains = scan_chains.read_definition(path)
        chained = {cell for chain in chains for cell in chain["cells"]}
        listed = {spare["name"] for spare in scan_chains.read_spares(path)}
        observed = {design.instances[index][1] for index in design.flops}
        spares = {design.instances[index][1] for index in design.spare_flops}
        if observed != chained or spares != listed:
            samples = [f"{name} observed, on no chain" for name in sorted(observed - chained)[:3]]
            samples += [f"{name} on a chain, not observed" for name in sorted(chained - observed)[:3]]
            samples += [f"{name} taken as a tied spare, not listed" for name in sorted(spares - listed)[:3]]
            samples += [f"{name} listed as a tied spare, not taken as one" for name in sorted(listed - spares)[:3]]
            fail(f"the flops do not match the chain definition {path}: {'; '.join(samples)}")
        self.definition_line = (f"chain definition {os.path.basename(path)}: its {len(chains)} chains hold the "
                                f"{len(observed)} observed flops, and it lists the {len(spares)} tied spare flops")

    def summary(self, cop):
        design, faults = self.design, self.faults
        detection, c1, c0, o = faults.probabilities(cop)
        self.cop = cop
        self.detection, self.c1, self.c0, self.o = detection, c1, c0, o
        total = len(detection)
        shift = np.repeat(faults.shift, 2)
        self.shift = shift
        spare = np.repeat(faults.spare, 2)
        self.spare = spare
        kinds = defaultdict(int)
        for index in range(len(design.instances)):
            kinds[design.kind[index] if index not in design.spare_cells else "spare"] += 1
        spare_flops = len(design.spare_flops)
        spare_ties = sum(1 for index in design.spare_cells if SPARE.match(design.instances[index][1]).group(2) == "tie")
        name = os.path.basename(self.args.netlist)
        self.both(f"netlist {name} sha256 {self.digest}...")
        if hasattr(self, "definition_line"):
            self.both(self.definition_line)
        self.both(f"cells: {len(design.logic) - kinds['spare'] + spare_flops} logic, {len(design.clock_cell)} clock "
                  f"tree buffers and gates, {kinds['flop']} scan flops, {kinds['gate']} clock gates, "
                  f"{kinds['macro']} macros, {kinds['spare']} tied spare cells ({kinds['spare'] - spare_flops - spare_ties} "
                  f"gates, {spare_flops} flops, {spare_ties} tie cells); logic depth {design.depth}")
        collapsed_detection = collapsed(faults, detection)
        self.both(f"faults: {total} uncollapsed (stuck-at 0 and 1 on {len(faults.sites)} pins and ports), "
                  f"{len(collapsed_detection)} after equivalence collapsing")
        self.both(f"faults on the shift path (SI and SE pins, clock-gate test enables, and the nets that "
                  f"reach only those): {int(shift.sum())}")

        # Tied spares are untestable by construction: stuck-at 0 on a net that holds 0 already,
        # stuck-at 1 behind open outputs and flops on no chain.
        stuck = np.tile([0, 1], len(faults.sites))
        tied = spare & (stuck == 0) & np.repeat(c1 == 0, 2)
        unobservable = spare & ~tied & np.repeat(o == 0, 2)
        clusters = {SPARE.match(design.instances[index][1]).group(1) for index in design.spare_cells}
        self.both(f"faults on tied spare cells and their tie nets: {int(spare.sum())} on {int(faults.spare.sum())} "
                  f"pins of {len(design.spare_cells)} cells in {len(clusters)} clusters, untestable: "
                  f"{int(tied.sum())} tied (stuck-at 0 on a net held at 0), {int(unobservable.sum())} unobservable "
                  f"(stuck-at 1 behind open outputs and flops on no chain)")

        # faults that COP gives no chance in capture
        zero = detection == 0
        constant = np.repeat((c1 == 0) | (c0 == 0), 2)
        blind = np.repeat(o == 0, 2)
        rest = zero & ~spare & ~shift
        self.both(f"faults with detection probability 0 in capture: {int(zero.sum())}, of which "
                  f"{int((zero & spare).sum())} on tied spares, {int((zero & shift).sum())} on the shift path, "
                  f"{int((rest & constant).sum())} on constant nets and {int((rest & ~constant & blind).sum())} on "
                  f"other unobservable pins")
        self.both("")
        self.both(f"{'estimated stuck-at coverage':43s} {'10^4 patterns':>14s} {'10^5 patterns':>14s}")
        rows = [("uncollapsed, all faults", detection),
                ("uncollapsed, tied spares left out", detection[~spare]),
                ("uncollapsed, shift path and spares left out", detection[~shift & ~spare]),
                ("collapsed, all classes", collapsed_detection)]
        self.coverage_rows = {}
        for label, values in rows:
            figures = [100 * coverage(values, count).mean() for count in PATTERN_COUNTS]
            self.coverage_rows[label] = figures
            self.both(f"{label:43s} {figures[0]:13.2f}% {figures[1]:13.2f}%")
        self.both("")

        # by unit
        units = np.repeat(np.array(faults.units), 2)
        self.fault_units = units
        self.both(f"{'unit':18s} {'faults':>7s} {'10^4':>7s} {'10^5':>7s} {'p < 1e-5':>8s} {'p = 0':>6s} "
                  f"{'shift path':>10s} {'off shift 10^5':>14s}")
        self.unit_figures = {}
        for unit in sorted(set(faults.units), key=lambda item: -int((units == item).sum())):
            mask = units == unit
            values = detection[mask]
            figures = [100 * coverage(values, count).mean() for count in PATTERN_COUNTS]
            functional = 100 * coverage(detection[mask & ~shift], PATTERN_COUNTS[1]).mean()
            hard = int(((values > 0) & (values < HARD)).sum())
            zeros = int((values == 0).sum())
            self.unit_figures[unit] = figures
            self.both(f"{unit:18s} {mask.sum():7d} {figures[0]:6.2f}% {figures[1]:6.2f}% {hard:8d} {zeros:6d} "
                      f"{int((mask & shift).sum()):10d} {functional:13.2f}%")
        self.both("")

        # hardest sites by unit, one line per net, away from the shift path
        self.lines.append("hardest faults with a nonzero detection probability, by unit, one for each net")
        self.hardest = {}
        candidates = np.where((detection > 0) & ~shift)[0]
        order = candidates[np.argsort(detection[candidates], kind="stable")]
        by_unit = defaultdict(list)
        seen = set()
        for item in order:
            number = item // 2
            unit = faults.units[number]
            if len(by_unit[unit]) == 25 or faults.nets[number] in seen:
                continue
            seen.add(faults.nets[number])
            by_unit[unit].append(item)
        self.excerpt.append("hardest faults by unit, one for each net (the report lists 25)")
        for unit in self.unit_figures:
            listed = by_unit.get(unit, [])
            self.hardest[unit] = listed
            if not listed:
                continue
            self.lines.append(f"  {unit}")
            self.excerpt.append(f"  {unit}")
            for rank, item in enumerate(listed):
                number = item // 2
                line = (f"    {faults.sites[number]} stuck-at {item % 2}: p {detection[item]:.3g}, "
                        f"C1 {c1[number]:.3g}, C0 {c0[number]:.3g}, O {o[number]:.3g}")
                self.lines.append(line)
                if rank < 3:
                    self.excerpt.append(line)
        self.both("")

    # A fault counts as hard when 10^5 patterns are more likely to miss it than to find it.
    # Candidate points sit where such faults gather: an observe point takes the faults of the
    # cells behind the net, a control point those of the cells that the net blocks.
    def candidates(self, unit):
        design, faults = self.design, self.faults
        detection = self.detection
        hard_pins = defaultdict(int)
        hard = (detection > 0) & (detection < 1 - 0.5 ** (1 / PATTERN_COUNTS[1])) & ~self.shift
        for item in np.where(hard & (self.fault_units == unit))[0]:
            number = item // 2
            if faults.cells[number] >= 0:
                hard_pins[faults.cells[number]] += 1
        observe = defaultdict(float)
        control = defaultdict(float)
        for index, count in hard_pins.items():
            cell, name, pins = design.instances[index]
            library = design.library[cell]
            if library.kind != "logic":
                continue
            # nets up to three levels after the cell
            for pin in library.outputs:
                if pin not in pins:
                    continue
                frontier = [self.design.net_id[pins[pin]]]
                for depth in range(3):
                    following = []
                    for node in frontier:
                        observe[node] += count / (depth + 1)
                        for sink, sink_pin in design.sinks[node]:
                            if design.kind[sink] == "logic" and sink not in design.clock_cell:
                                sink_library = design.library[design.instances[sink][0]]
                                following += [design.net_id[design.instances[sink][2][out]]
                                              for out in sink_library.outputs if out in design.instances[sink][2]]
                    frontier = following
            # side inputs near a constant
            for pin in library.inputs:
                node = design.net_id[pins[pin]]
                if min(self.cop.c1[node], self.cop.c0[node]) < 0.05:
                    control[node] += count
        ranked = sorted(observe.items(), key=lambda item: -item[1])[:self.args.candidates]
        points = [("observe", node) for node, _ in ranked]
        ranked = sorted(control.items(), key=lambda item: -item[1])[:self.args.candidates]
        for node, _ in ranked:
            if node in design.driver and design.kind[design.driver[node][0]] == "logic":
                points.append(("control-1" if self.cop.c1[node] < 0.5 else "control-0", node))
        return points

    # Registers around a net, named without their bit, to place a test point in the RTL
    def registers_near(self, node, forward):
        design = self.design
        found = []
        frontier = [node]
        seen = set()
        while frontier and len(found) < 3 and len(seen) < 20000:
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if forward:
                    ends = design.sinks[net]
                else:
                    ends = [design.driver[net]] if net in design.driver else []
                for index, _ in ends:
                    cell, name, pins = design.instances[index]
                    library = design.library[cell]
                    if design.kind[index] in ("flop", "macro", "gate"):
                        register = re.sub(r"(\[\d+\])?\$_\w+$", "", name)
                        if register not in found:
                            found.append(register)
                    elif design.kind[index] == "logic":
                        pins_out = library.outputs if forward else library.inputs
                        following += [design.net_id[pins[pin]] for pin in pins_out if pin in pins]
            frontier = following
        return found[:3]

    def trial(self, points):
        observe = [node for point, node in points if point == "observe"]
        control = {node: raise_to_one if point == "control-1" else lower_to_zero
                   for point, node in points if point != "observe"}
        return self.faults.probabilities(Cop(self.design, observe_points=observe, control_points=control))[0]

    def test_points(self):
        design, faults = self.design, self.faults
        detection = self.detection
        base = {count: coverage(detection, count).sum() for count in PATTERN_COUNTS}
        total = len(detection)
        units = self.fault_units
        names = {number: name for name, number in design.net_id.items()}
        self.both("test points, one at a time, where the hard faults of each unit gather")
        self.both(f"{'unit':20s} {'point':9s} {'net':44s} {'all 10^4':>9s} {'all 10^5':>9s} {'unit 10^5':>10s}")
        best = []
        places = []
        for unit in self.unit_figures:
            if unit in ("ports", "top", "spares"):
                continue
            choice = None
            for point, node in self.candidates(unit):
                values = self.trial([(point, node)])
                gain = {count: coverage(values, count).sum() - base[count] for count in PATTERN_COUNTS}
                mask = units == unit
                unit_gain = 100 * (coverage(values[mask], PATTERN_COUNTS[1]).mean()
                                   - coverage(detection[mask], PATTERN_COUNTS[1]).mean())
                self.lines.append(f"  tried {unit} {point} at {names[node]}: +{100 * gain[10_000] / total:.3f} and "
                                  f"+{100 * gain[100_000] / total:.3f} points of all faults, "
                                  f"+{unit_gain:.2f} of the unit's")
                if choice is None or gain[100_000] > choice[2][100_000]:
                    choice = (point, node, gain, unit_gain)
            if choice is None:
                continue
            best.append((choice[0], choice[1]))
            point, node, gain, unit_gain = choice
            self.both(f"{unit:20s} {point:9s} {names[node][-44:]:44s} {100 * gain[10_000] / total:+8.3f} "
                      f"{100 * gain[100_000] / total:+8.3f} {unit_gain:+9.2f}")
            places.append(f"  {names[node]}: from {', '.join(self.registers_near(node, False))} "
                          f"to {', '.join(self.registers_near(node, True))}")
        self.both("registers before and after each point")
        for line in places:
            self.both(line)
        if best:
            values = self.trial(best)
            figures = [100 * coverage(values, count).mean() for count in PATTERN_COUNTS]
            before = self.coverage_rows["uncollapsed, all faults"]
            self.both(f"all {len(best)} points together: {before[0]:.2f}% to {figures[0]:.2f}% at 10^4 patterns, "
                      f"{before[1]:.2f}% to {figures[1]:.2f}% at 10^5")
        self.both("")

    def write(self):
        name = os.path.basename(self.args.netlist)
        header = f"Generated by scripts/cop.py from {name}{f' of {self.args.layout}' if self.args.layout else ''}"
        with open(self.args.report, "w") as handle:
            handle.write(header + "\n" + "\n".join(self.lines) + "\n")
        with open(self.args.excerpt, "w") as handle:
            handle.write(header + " (excerpt of the testability report)\n" + "\n".join(self.excerpt) + "\n")
        print("\n".join(self.excerpt))


if __name__ == "__main__":
    main()
