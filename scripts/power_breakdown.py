#!/usr/bin/env python3
"""Power excerpt of a sign-off power run or an idle power run, by class, unit, clock level, clock gate, delay line,
logic block and hold class."""

import argparse
import collections
import csv
import json
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
FLOW_CELLS = {"rebuffer": "repair", "remap": "remap", "hold": "hold", "input": "ports", "output": "ports",
              "load_slew": "slew"}
FLOW_COLUMNS = ["repair", "remap", "hold", "ports", "slew", "other"]
PIPELINES = "u_pipe0, u_pipe1"
SMALL_MW = 0.05
BEGIN = ".. power_breakdown begin"
END = ".. power_breakdown end"
COMPARE_BEGIN = ".. power_compare begin"
COMPARE_END = ".. power_compare end"
IDLE_BEGIN = ".. idle_compare begin"
IDLE_END = ".. idle_compare end"
IDLE_FIGURES = {"power_mw": "power_mw", "internal_power_mw": "internal_mw", "switching_power_mw": "switching_mw",
                "leakage_power_mw": "leakage_mw", "clock_power_mw": "clock_mw",
                "sequential_power_mw": "sequential_mw", "combinational_power_mw": "combinational_mw",
                "macro_power_mw": "macro_mw"}
TOP_GATES = 12
CHANGED_ROWS = ("u_fd_delay,u_skip_delay,u_mr1_delay,u_h2_delay,u_control_23,u_rsqrt.u_y0_delay,u_hit_delay,"
                "head_x,head_y,head_z,u_j_delay,head_mass,head_index,mass_24,mass_29,g_table,eps2")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def strip_index(part):
    return re.sub(r"\[\d+\]", "", part.split("$")[0])


# inputs

def read_instances(path):
    power = {}
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}:1: header is {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power field is not a number: {row[2:]}")
            if any(math.isnan(value) or value < 0 for value in values):
                raise Failure(f"{path}:{number}: negative or undefined power {values}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise Failure(f"{path}:{number}: parts add up to {internal + switching + leakage}, total is {total}")
            name = plain(row[0])
            if name in power:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            power[name] = tuple(value * 1e3 for value in values)
            cells[name] = row[1]
    if not power:
        raise Failure(f"{path}: no instances")
    return power, cells


def read_dump(path):
    ports = []
    nodes = {}
    sinks = []
    drivers = {}
    loads = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind == "port" and len(fields) == 2:
                ports.append(fields[1])
            elif kind == "node" and len(fields) == 6 and fields[3].isdigit():
                nodes[plain(fields[1])] = (fields[2], int(fields[3]), plain(fields[4]))
            elif kind == "sink" and len(fields) == 5:
                sinks.append((plain(fields[1]), fields[2], fields[3], plain(fields[4])))
            elif kind in ("drive", "load") and len(fields) == 4:
                net = plain(fields[1])
                pin = (plain(fields[2]), fields[3])
                if kind == "load":
                    loads[net].append(pin)
                elif net in drivers:
                    raise Failure(f"{path}:{number}: net {net} has two drivers")
                else:
                    drivers[net] = pin
            else:
                raise Failure(f"{path}:{number}: cannot parse: {line.rstrip()}")
    if not ports or not nodes or not sinks or not drivers:
        raise Failure(f"{path}: no clock ports, nodes, sinks or nets")
    return ports, nodes, sinks, drivers, loads


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["checks"]["power"]["figures"]
        return {name: entry["value"] for name, entry in figures.items()}
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: no power figures ({error})")


def read_idle_figures(path):
    figures = {}
    try:
        for line in Path(path).read_text().splitlines():
            key, _, value = line.partition(" ")
            figures[key] = value
        result = {name: float(figures[key]) for name, key in IDLE_FIGURES.items()}
        result["workload_ns"] = float(figures["window_to_ns"]) - float(figures["window_from_ns"])
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"{path}: no idle power figures ({error})")
    return result


def read_activity(path):
    activity = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["net", "t0", "t1", "tx", "tc"]:
            raise Failure(f"{path}:1: header is {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.split("\t")
            if len(fields) != 5 or not all(field.strip().isdigit() for field in fields[1:]):
                raise Failure(f"{path}:{number}: cannot parse: {line.rstrip()}")
            activity[plain(fields[0])] = tuple(int(field) for field in fields[1:])
    if not activity:
        raise Failure(f"{path}: no nets")
    return activity


# names

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[1]
    return parts[0]


def local_parts(name):
    parts = name.split(".")
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[2:]
    return parts[1:]


def delay_line(name):
    parts = local_parts(name)
    for position, part in enumerate(parts[1:], start=1):
        stage = re.fullmatch(r"g_(stage|entry)\[(\d+)\]", part)
        if stage:
            bit = re.search(r"\[(\d+)\]", parts[position + 1]) if position + 1 < len(parts) else None
            return (".".join(parts[:position]), int(stage.group(2)), int(bit.group(1)) if bit else 0,
                    "buffer" if stage.group(1) == "entry" else "shift")
    return None


def buffer_entry(name):
    line = delay_line(name)
    return bool(line) and line[3] == "buffer"


def block_of(name):
    line = delay_line(name)
    if line:
        return line[0]
    parts = local_parts(name)
    if not parts:
        return "(unit)"
    if parts[0] == "u_rsqrt" and len(parts) > 1:
        return "u_rsqrt." + strip_index(parts[1])
    return strip_index(parts[0])


def gate_family(name):
    parts = [part for part in local_parts(name) if part not in ("u_gate", "u_icg")]
    return re.sub(r"\$_\d+$", "", re.sub(r"\[\d+\]", "[]", ".".join(parts))) or name


def flow_kind(name):
    match = re.fullmatch(r"([a-z_]+?)\d+", name)
    if match and match.group(1) in FLOW_CELLS:
        return FLOW_CELLS[match.group(1)]
    return None


# rst

def mw(value):
    return f"{value:.2f}"


def table(title, header, rows, total, note=None):
    body = [header] + rows + [total]
    widths = [max(len(str(row[column])) for row in body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                         for column, value in enumerate(row)).rstrip()

    out = [title, "~" * len(title), ""]
    if note:
        out += [note, ""]
    return out + [rule, line(header), rule] + [line(row) for row in rows + [total]] + [rule, ""]


class Checks:
    def __init__(self):
        self.failures = []

    def close(self, what, value, expected):
        if abs(value - expected) > TOLERANCE * abs(expected):
            self.failures.append(f"{what}: {value:.4f} mW against {expected:.4f} mW")


# breakdown

def breakdown(args):
    power, cells = read_instances(args.instances)
    ports, nodes, sinks, drivers, loads = read_dump(args.netlist)
    idle = bool(getattr(args, "idle", False))
    figures = read_idle_figures(args.report) if idle else read_figures(args.report)
    fixed = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    if not fixed:
        raise Failure(f"{args.limits}: no power.macro_mw")
    # The specification gives SRAM power only for an enabled macro, so idle power has no fixed part.
    if idle:
        fixed = {cell: 0.0 for cell in fixed}
    checks = Checks()
    total_of = lambda names: sum(power[name][3] for name in names)

    # classes
    for name in list(nodes) + [sink[0] for sink in sinks]:
        if name not in power:
            raise Failure(f"{args.netlist}: {name} is not in {args.instances}")
    macros = {name for name, cell in cells.items() if cell in fixed}
    registers = set()
    for name, master, pin, driver in sinks:
        if name in macros:
            continue
        if not REGISTER_CELL.match(master) or pin != "CLK":
            raise Failure(f"{args.netlist}: the clock reaches {name} ({master}) at pin {pin}")
        registers.add(name)
    for name, cell in cells.items():
        if REGISTER_CELL.match(cell) and name not in registers:
            raise Failure(f"register {name} ({cell}) is on no traced clock")
        if cell.startswith("ICG") and name not in nodes:
            raise Failure(f"clock gate {name} is on no traced clock")

    def category(name):
        if name in nodes:
            return "clock"
        if name in registers:
            return "registers"
        if name in macros:
            return "macros"
        return "logic"

    fixed_total = sum(fixed[cells[name]] for name in macros)
    grand = total_of(power) + fixed_total
    checks.close("total against the run's power_mw", grand, figures["power_mw"])
    for index, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        checks.close(f"{figure} against the run", sum(values[index] for values in power.values()), figures[figure])
    members = collections.defaultdict(list)
    for name in power:
        members[category(name)].append(name)
    summary = {"power": {"Total": grand}, "classes": {}, "cells": {}, "rows": {}, "estimates": {}}
    for index, part in enumerate(("Internal", "Switching", "Leakage")):
        summary["power"][part] = sum(values[index] for values in power.values())

    # clock tree
    children = collections.defaultdict(list)
    fed = collections.defaultdict(list)
    for name, (master, depth, driver) in nodes.items():
        children[driver].append(name)
    for name, master, pin, driver in sinks:
        fed[driver].append(name)
    is_gate = lambda name: name in nodes and nodes[name][0].startswith("ICG")
    level = {}
    gated = {}
    for name in sorted(nodes, key=lambda name: nodes[name][1]):
        master, depth, driver = nodes[name]
        gated[name] = gated.get(driver, False) or is_gate(driver)
        if is_gate(name):
            level[name] = "gate"
        elif fed[name]:
            level[name] = "leaf"
        elif driver.startswith("port:") or is_gate(driver):
            level[name] = "root"
        else:
            level[name] = "trunk"

    below = {}
    for port in ports:
        stack = [("port:" + port, False)]
        while stack:
            current, done = stack.pop()
            if done:
                below[current] = len(fed[current]) + sum(below[child] for child in children[current])
            else:
                stack.append((current, True))
                stack.extend((child, False) for child in children[current])

    # Each clock cell's power is shared equally over the sink instances below it.
    share = collections.defaultdict(lambda: collections.Counter())
    stack = [("port:" + port, collections.Counter()) for port in ports]
    while stack:
        current, carried = stack.pop()
        for child in children[current]:
            if below.get(child, 0) == 0:
                raise Failure(f"clock cell {child} feeds no register or macro")
            part = collections.Counter(carried)
            key = level[child] if level[child] in ("leaf", "gate") else "tree"
            part[key] += power[child][3] / below[child]
            stack.append((child, part))
        for sink in fed[current]:
            share[sink].update(carried)
    clock_of = lambda name: sum(share[name].values())
    checks.close("clock tree shared over its sinks", sum(clock_of(name) for name in share),
                 total_of(members["clock"]))

    # logic cones
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins in loads.items():
        for inst, pin in pins:
            inputs[inst].append((pin, net))
    for net, (inst, pin) in drivers.items():
        outputs[inst].append(net)
    clock_pins = {(name, pin) for name, master, pin, driver in sinks}
    label = {}
    queue = collections.deque()

    def seed(inst, pins, tag):
        for pin, net in inputs[inst]:
            wanted = pin in pins if pins else (inst, pin) not in clock_pins
            if wanted:
                queue.append((net, tag))

    def reach():
        while queue:
            net, tag = queue.popleft()
            driver = drivers.get(net)
            if not driver or driver[0].startswith("port:"):
                continue
            inst = driver[0]
            if inst in label or inst in registers or inst in macros or inst in nodes:
                continue
            label[inst] = tag
            for pin, onward in inputs[inst]:
                queue.append((onward, tag))

    # A cell goes to the nearest register, SRAM, clock gate or port that it
    # feeds with data. The scan pins are walked last, so that a buffer shared
    # by a scan link and the logic stays with the logic.
    for name in sorted(registers):
        seed(name, {"D"}, (unit_of(name) or "(top)", block_of(name)))
    for name in sorted(macros):
        seed(name, set(), (unit_of(name) or "(top)", block_of(name)))
    for name in sorted(nodes):
        if is_gate(name):
            seed(name, {"ENA"}, (unit_of(name) or "(top)", "clock gate enables"))
    for net in sorted(loads):
        if any(inst.startswith("port:") for inst, pin in loads[net]):
            queue.append((net, ("(ports)", "output ports")))
    reach()
    for name in sorted(registers):
        seed(name, {"SE", "SI"}, ("(scan)", "scan enable and links"))
    reach()

    def home(name):
        unit = unit_of(name)
        if unit:
            return unit
        if category(name) == "clock":
            return "(clock)"
        return label[name][0] if name in label else "(unreached)"

    # A still register's output did not toggle. Where its leaf buffer toggled,
    # its internal power is what a running clock alone costs.
    still = {name for name in registers if power[name][1] == 0.0}
    leaf_of = {name: driver for name, master, pin, driver in sinks}
    # The entries of a write-once buffer are clocked once in N cycles, so they
    # are left out of the cost of a clock edge.
    clocked_still = [power[name][0] for name in still
                     if power.get(leaf_of[name], (0.0, 0.0))[1] > 0.0 and not buffer_entry(name)]
    if not clocked_still:
        raise Failure("no still register on a running clock, so the cost of a clock edge is unknown")
    quiet_internal = statistics.median(clocked_still)
    pipes = sorted({unit_of(name) for name in registers if (unit_of(name) or "").startswith("u_pipe")})
    pipe_logic = [name for name in members["logic"] if home(name) in pipes]
    out = [f"Total {grand:.2f} mW against the run's {figures['power_mw']:.2f} mW, over its "
           f"{'idle' if idle else 'workload'} window of {figures['workload_ns']:.0f} ns.", ""]

    # by unit
    units = collections.defaultdict(collections.Counter)
    for name in power:
        if category(name) != "clock":
            units[home(name)][category(name)] += power[name][3]
    for name in macros:
        units[home(name)]["macros"] += fixed[cells[name]]
    for name in share:
        units[home(name)]["clock"] += clock_of(name)
    columns = ["registers", "logic", "clock", "macros"]
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1][column] for column in columns)):
        total = sum(entry[column] for column in columns)
        if total > 0.0:
            rows.append([unit] + [mw(entry[column]) for column in columns] + [mw(total), f"{100 * total / grand:.1f}"])
    unit_total = sum(sum(entry[column] for column in columns) for entry in units.values())
    checks.close("by unit", unit_total, grand)
    summary["units"] = {unit: sum(entry[column] for column in columns) for unit, entry in units.items()}
    summary["unit_parts"] = {unit: {column: entry[column] for column in columns} for unit, entry in units.items()}
    out += table("By unit", ["Unit", "Registers", "Logic", "Clock tree", "Macros", "Total (mW)", "%"], rows,
                 ["Total"] + [mw(sum(entry[column] for entry in units.values())) for column in columns] +
                 [mw(unit_total), "100.0"],
                 "The clock tree is shared over the registers and SRAMs that it feeds, and the flow's cells at the top level "
                 "go to the unit whose logic they feed. A macro's fixed figure is counted with its pins.")

    # by class
    rows = []
    for key, label_text, figure in (("clock", "Clock network", "clock_power_mw"),
                                    ("registers", "Registers", "sequential_power_mw"),
                                    ("logic", "Combinational", "combinational_power_mw"),
                                    ("macros", "Macros, pins", None)):
        values = [sum(power[name][index] for name in members[key]) for index in range(4)]
        rows.append([label_text, len(members[key])] + [mw(value) for value in values] +
                    [f"{100 * values[3] / grand:.1f}"])
        if figure:
            checks.close(f"{label_text} against the run's {figure}", values[3], figures[figure])
        summary["classes"][label_text.split(",")[0]] = values[3] + (fixed_total if key == "macros" else 0.0)
    rows.append(["Macros, fixed", len(macros), "..", "..", "..", mw(fixed_total), f"{100 * fixed_total / grand:.1f}"])
    checks.close("macros against the run's macro_power_mw", total_of(members["macros"]) + fixed_total,
                 figures["macro_power_mw"])
    out += table("By class", ["Class", "Cells", "Internal", "Switching", "Leakage", "Total (mW)", "%"], rows,
                 ["Total", len(power)] + [mw(sum(values[index] for values in power.values())) for index in range(3)] +
                 [mw(grand), "100.0"],
                 "Fill, decap and tap cells are among the combinational cells, at zero power.")

    # clock tree by level
    names = {"root": "Root buffers", "trunk": "Trunk buffers", "leaf": "Leaf buffers", "gate": "Clock gates"}
    levels = collections.defaultdict(list)
    for name in nodes:
        if level[name] == "gate":
            where = ""
        elif level[name] == "leaf" and all(sink in macros for sink in fed[name]):
            where = "free clock, to SRAMs"
        else:
            where = "under a gate" if gated[name] else "free clock"
        levels[list(names).index(level[name]), where].append(name)
    summary["cells"]["Registers"] = len(registers)
    summary["cells"]["Clock gates"] = sum(1 for name in nodes if is_gate(name))
    for key, text in (("root", "Clock buffers, root"), ("trunk", "Clock buffers, trunk"), ("leaf", "Clock buffers, leaf")):
        summary["cells"][text] = sum(1 for name in nodes if level[name] == key)
    summary["levels"] = {(names[list(names)[key[0]]], key[1]): (len(group), total_of(group))
                         for key, group in levels.items()}
    rows = []
    for key in sorted(levels):
        group = levels[key]
        rows.append([names[list(names)[key[0]]], key[1], len(group),
                     mw(sum(power[name][0] for name in group)), mw(sum(power[name][1] for name in group)),
                     mw(total_of(group))])
    out += table("Clock tree by level", ["Level", "Clock", "Cells", "Internal", "Switching", "Total (mW)"], rows,
                 ["Total", "", len(nodes), mw(sum(power[name][0] for name in nodes)),
                  mw(sum(power[name][1] for name in nodes)), mw(total_of(nodes))],
                 "A leaf buffer drives register or SRAM clock pins, and a root buffer is driven by a port or a gate.")

    # clock gates and their trees
    families = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name in nodes:
        if not is_gate(name):
            continue
        subtree = 0.0
        stack = list(children[name])
        while stack:
            current = stack.pop()
            subtree += power[current][3]
            stack.extend(children[current])
        entry = families[unit_of(name) or "(top)", gate_family(name)]
        entry[0] += 1
        entry[1] += power[name][3]
        entry[2] += subtree
        entry[3] += below[name]
    order = sorted(families, key=lambda key: (-families[key][1] - families[key][2], key))
    small = [key for key in order if families[key][1] + families[key][2] < SMALL_MW]
    rows = [[key[0], key[1], families[key][0], families[key][3], mw(families[key][1]), mw(families[key][2]),
             mw(families[key][1] + families[key][2])] for key in order if key not in small]
    if small:
        rows.append([f"other ({len(small)} groups)", "", sum(families[key][0] for key in small),
                     sum(families[key][3] for key in small), mw(sum(families[key][1] for key in small)),
                     mw(sum(families[key][2] for key in small)),
                     mw(sum(families[key][1] + families[key][2] for key in small))])
    out += table("Clock gates and the trees below them",
                 ["Unit", "Gates", "Count", "Sinks", "Gates (mW)", "Tree below", "Total (mW)"], rows,
                 ["Total", "", sum(entry[0] for entry in families.values()),
                  sum(entry[3] for entry in families.values()), mw(sum(entry[1] for entry in families.values())),
                  mw(sum(entry[2] for entry in families.values())),
                  mw(sum(entry[1] + entry[2] for entry in families.values()))])

    # clock tree by what it feeds
    def feed_group(name):
        unit = unit_of(name) or "(top)"
        if unit in pipes:
            line = delay_line(name)
            kind = "macros" if name in macros else (line[0] if line else "other registers")
            return PIPELINES, kind
        return unit, "macros" if name in macros else "registers"

    line_shape = collections.defaultdict(lambda: [0, 0, 0, "shift"])
    for name in registers:
        line = delay_line(name)
        if line:
            shape = line_shape[line[0] if unit_of(name) in pipes else (unit_of(name), line[0])]
            shape[0] = max(shape[0], line[2] + 1)
            shape[1] = max(shape[1], line[1] + 1 + (line[3] == "buffer"))
            shape[2] += 1
            shape[3] = line[3]
    buffers = sorted(str(kind) for kind, shape in line_shape.items() if shape[3] == "buffer")

    def shape_text(kind):
        return f"{line_shape[kind][0]} x {line_shape[kind][1]}" if kind in line_shape else ""

    feeds = collections.defaultdict(collections.Counter)
    for name in share:
        entry = feeds[feed_group(name)]
        entry["sinks"] += 1
        entry.update(share[name])
    rows = []
    for key, entry in sorted(feeds.items(), key=lambda item: -sum(item[1][part] for part in ("leaf", "gate", "tree"))):
        rows.append([key[0], key[1], shape_text(key[1]), entry["sinks"], mw(entry["leaf"]), mw(entry["gate"]),
                     mw(entry["tree"]), mw(entry["leaf"] + entry["gate"] + entry["tree"])])
    out += table("Clock tree by the sinks it feeds",
                 ["Unit", "Sinks", "W x N", "Count", "Leaves", "Gates", "Root, trunk", "Total (mW)"], rows,
                 ["Total", "", "", sum(entry["sinks"] for entry in feeds.values())] +
                 [mw(sum(entry[part] for entry in feeds.values())) for part in ("leaf", "gate", "tree")] +
                 [mw(sum(clock_of(name) for name in share))],
                 "Each clock cell's power is shared equally over the register and SRAM instances below it. "
                 "The two pipelines are summed, and W x N gives a delay line's width and stages.")

    # leaves by the activity of their registers
    leaf_groups = collections.defaultdict(list)
    for name in nodes:
        if level[name] != "leaf" or not any(sink in registers for sink in fed[name]):
            continue
        held = sum(1 for sink in fed[name] if sink in still) / len(fed[name])
        if power[name][1] == 0.0:
            key = "leaf stopped"
        elif held == 1.0:
            key = "every register still"
        elif held >= 0.5:
            key = "half or more still"
        else:
            key = "less than half still"
        leaf_groups[key].append(name)
    rows = [[key, len(leaf_groups[key]), sum(len(fed[name]) for name in leaf_groups[key]),
             mw(total_of(leaf_groups[key]))]
            for key in ("every register still", "half or more still", "less than half still", "leaf stopped")]
    leaves = [name for group in leaf_groups.values() for name in group]
    out += table("Leaf buffers by the registers they clock", ["Registers", "Leaves", "Sinks", "Total (mW)"], rows,
                 ["Total", len(leaves), sum(len(fed[name]) for name in leaves), mw(total_of(leaves))],
                 "A leaf is stopped where its output did not toggle in the window.")

    # registers by unit
    def register_row(label_text, group, shape=""):
        internal = sum(power[name][0] for name in group)
        switching = sum(power[name][1] for name in group)
        total = total_of(group)
        clock = sum(clock_of(name) for name in group)
        quiet = [name for name in group if name in still]
        quiet_cost = total_of(quiet) + sum(clock_of(name) for name in quiet)
        return [label_text, shape, len(group), mw(internal), mw(switching), mw(total), mw(clock), mw(total + clock),
                len(quiet), mw(quiet_cost)]

    header = ["Unit", "W x N", "Count", "Internal", "Switching", "Total (mW)", "Clock share", "With clock", "Still",
              "Still, with clock"]
    by_unit = collections.defaultdict(list)
    for name in registers:
        by_unit[unit_of(name) or "(top)"].append(name)
    rows = [register_row(unit, group) for unit, group in by_unit.items()]
    rows.sort(key=lambda row: (-float(row[7]), row[0]))
    rows = [row[:1] + row[2:] for row in rows]
    total_row = register_row("Total", list(registers))
    checks.close("registers by unit", total_of(registers), figures["sequential_power_mw"])
    out += table("Registers by unit", header[:1] + header[2:], rows, total_row[:1] + total_row[2:],
                 "A still register's output did not toggle in the window while its clock ran.")

    by_block = collections.defaultdict(list)
    for name in registers:
        if unit_of(name) in pipes:
            by_block[block_of(name)].append(name)
    rows = [register_row(block, group, shape_text(block)) for block, group in by_block.items()]
    rows.sort(key=lambda row: (-float(row[7]), row[0]))
    kept = [row for row in rows if float(row[7]) >= SMALL_MW]
    small = [name for block, group in by_block.items() if block not in {row[0] for row in kept} for name in group]
    if small:
        kept.append(register_row(f"other ({len(rows) - len(kept)} groups)", small))
    pipe_registers = [name for group in by_block.values() for name in group]
    for block, group in by_block.items():
        summary["rows"][block] = [len(group), total_of(group) + sum(clock_of(name) for name in group), 0.0]
    out += table("Pipeline registers by delay line and block", ["Registers"] + header[1:], kept,
                 register_row("Total", pipe_registers),
                 f"Both pipelines summed. A still register on a running clock costs {quiet_internal * 1e3:.2f} uW "
                 "of internal power (median) on top of its clock share." +
                 (f" {', '.join(buffers)} are write-once buffers, whose N stages are held in N - 1 entries and an "
                  "output register, and the buffers' entries are left out of the median." if buffers else ""))

    # logic by unit
    logic_units = collections.defaultdict(collections.Counter)
    for name in members["logic"]:
        kind = flow_kind(name)
        entry = logic_units[home(name)]
        if unit_of(name):
            entry["named"] += power[name][3]
            entry["cells"] += 1
        elif power[name][3] > 0.0 or kind:
            entry[kind or "other"] += power[name][3]
    kinds = ["named"] + FLOW_COLUMNS
    rows = []
    for unit, entry in sorted(logic_units.items(), key=lambda item: -sum(item[1][kind] for kind in kinds)):
        total = sum(entry[kind] for kind in kinds)
        if total > 0.0 or entry["cells"]:
            rows.append([unit, entry["cells"]] + [mw(entry[kind]) for kind in kinds] + [mw(total)])
    logic_total = sum(sum(entry[kind] for kind in kinds) for entry in logic_units.values())
    checks.close("combinational logic by unit", logic_total, total_of(members["logic"]))
    out += table("Combinational logic by unit",
                 ["Unit", "Cells", "In the unit", "Repair", "Remap", "Hold", "Ports", "Slew", "Other", "Total (mW)"],
                 rows, ["Total", sum(entry["cells"] for entry in logic_units.values())] +
                 [mw(sum(entry[kind] for entry in logic_units.values())) for kind in kinds] + [mw(logic_total)],
                 "Cells named in a unit stay there. The flow's cells at the top level (repair buffers, remapped "
                 "drivers, hold and port buffers) go to the unit of the nearest register, SRAM, clock gate or port "
                 "that they feed with data, and cells that feed only scan pins to (scan).")

    # pipeline logic by block
    blocks = collections.defaultdict(collections.Counter)
    for name in pipe_logic:
        tag = label.get(name)
        unit = home(name)
        block = tag[1] if tag and tag[0] == unit else f"feeds {tag[0] if tag else '(nothing)'}"
        blocks[block][unit] += power[name][3]
        blocks[block]["cells"] += 1
    for block, entry in blocks.items():
        summary["rows"].setdefault(block, [0, 0.0, 0.0])[2] = sum(entry[pipe] for pipe in pipes)
    rows = []
    for block, entry in sorted(blocks.items(), key=lambda item: -sum(item[1][pipe] for pipe in pipes)):
        rows.append([block, entry["cells"]] + [mw(entry[pipe]) for pipe in pipes] +
                    [mw(sum(entry[pipe] for pipe in pipes))])
    kept = [row for row in rows if float(row[-1]) >= SMALL_MW]
    small = [block for block in blocks if block not in {row[0] for row in kept}]
    if small:
        kept.append([f"other ({len(small)} groups)", sum(blocks[block]["cells"] for block in small)] +
                    [mw(sum(blocks[block][pipe] for block in small)) for pipe in pipes] +
                    [mw(sum(blocks[block][pipe] for block in small for pipe in pipes))])
    checks.close("pipeline logic by block", sum(sum(entry[pipe] for pipe in pipes) for entry in blocks.values()),
                 total_of(pipe_logic))
    out += table("Pipeline logic by datapath block", ["Block", "Cells"] + pipes + ["Total (mW)"], kept,
                 ["Total", len(pipe_logic)] + [mw(sum(entry[pipe] for entry in blocks.values())) for pipe in pipes] +
                 [mw(total_of(pipe_logic))],
                 "A cell goes to the block of the nearest register that it feeds, the flow's top-level cells "
                 "included. A delay line's row is the logic in front of it.")

    # hold buffers
    holds = sorted(name for name in power if flow_kind(name) == "hold")
    hold_set = set(holds)
    hold_classes = collections.defaultdict(lambda: [0, 0, 0.0])
    walked = 0
    for name in holds:
        head = next((drivers.get(net) for pin, net in inputs[name]), None)
        if head and head[0] in hold_set:
            continue
        from_port = bool(head) and head[0].startswith("port:")
        if head and not from_port and re.match(r"^(BUF|INV)", cells.get(head[0], "")):
            from_port = any((drivers.get(net) or ("",))[0].startswith("port:") for pin, net in inputs[head[0]])
        chain = []
        classes = set()
        frontier = [name]
        while frontier:
            step = []
            for member in frontier:
                chain.append(member)
                for net in outputs[member]:
                    for inst, pin in loads[net]:
                        if inst.startswith("port:"):
                            classes.add("output_port")
                        elif inst in hold_set:
                            step.append(inst)
                        elif inst in macros:
                            classes.add("sram")
                        elif pin in ("SI", "SE"):
                            classes.add("scan_link" if pin == "SI" else "scan_enable")
                        elif is_gate(inst):
                            classes.add("clock_gate")
                        elif inst in registers:
                            classes.add("register")
                        else:
                            classes.add("other")
            frontier = step
        if from_port:
            kind = "input_port"
        elif len(classes) == 1:
            kind = classes.pop()
        else:
            kind = "mixed(" + ",".join(sorted(classes)) + ")" if classes else "unloaded"
        entry = hold_classes[kind]
        entry[0] += 1
        entry[1] += len(chain)
        entry[2] += total_of(chain)
        walked += len(chain)
    if walked != len(holds):
        checks.failures.append(f"hold chains hold {walked} buffers, the run lists {len(holds)}")
    checks.close("hold buffers by class", sum(entry[2] for entry in hold_classes.values()), total_of(holds))
    summary["cells"]["Hold buffers"] = walked
    summary["holds"] = {kind: tuple(entry) for kind, entry in hold_classes.items()}
    rows = [[kind, entry[0], entry[1], mw(entry[2])]
            for kind, entry in sorted(hold_classes.items(), key=lambda item: -item[1][2])]
    out += table("Hold buffers by the pins they repair", ["Class", "Chains", "Buffers", "Total (mW)"], rows,
                 ["Total", sum(entry[0] for entry in hold_classes.values()), walked, mw(total_of(holds))])

    if idle:
        out += idle_gates(args, power, nodes, children, fed, registers, macros, drivers, inputs, outputs, label,
                          summary)
        if checks.failures:
            raise Failure("totals do not add up:\n  " + "\n  ".join(checks.failures))
        return out, summary

    # macros
    by_macro = collections.defaultdict(list)
    for name in macros:
        by_macro[cells[name]].append(name)
    rows = [[cell, len(group), f"{fixed[cell]:.1f}", mw(fixed[cell] * len(group)), mw(total_of(group)),
             mw(fixed[cell] * len(group) + total_of(group))] for cell, group in sorted(by_macro.items())]
    out += table("Macros", ["Macro", "Count", "Each (mW)", "Fixed", "Pins", "Total (mW)"], rows,
                 ["Total", len(macros), "", mw(fixed_total), mw(total_of(macros)), mw(fixed_total + total_of(macros))],
                 "The fixed figure of each macro is the specification's. Pins is the switching power of the nets "
                 "that the macros drive.")

    # delay lines as buffers
    logic_cell = total_of([name for name in pipe_logic if unit_of(name)]) / max(
        1, sum(1 for name in pipe_logic if unit_of(name)))
    free = [name for name in nodes if not gated[name] and level[name] in ("root", "trunk")]
    gates = [name for name in nodes if is_gate(name)]
    gate_cost = (total_of(free) + total_of(gates)) / len(gates)
    rows = []
    sums = [0.0, 0.0]
    for block, group in sorted(by_block.items(), key=lambda item: -len(item[1])):
        if block not in line_shape or line_shape[block][1] < 3 or line_shape[block][3] == "buffer":
            continue
        width, stages, count, kind = line_shape[block]
        copies = len({unit_of(name) for name in group})
        word = count / stages
        internal = sum(power[name][0] for name in group) / count
        clock = sum(clock_of(name) for name in group) / count
        switching = sum(power[name][1] for name in group)
        today = count * (internal + clock) + switching
        written = 2 * word * (internal + clock)
        idle = word * (stages - 1) * max(0.0, internal - quiet_internal)
        mux = word * (stages - 1) * logic_cell
        added_gates = stages * copies * gate_cost
        after = written + idle + switching + mux + added_gates
        sums[0] += today
        sums[1] += today - after
        summary["estimates"][block] = today - after
        rows.append([block, f"{width} x {stages}", mw(today), mw(written), mw(idle), mw(switching), mw(mux),
                     mw(added_gates), mw(after), mw(today - after)])
    out += table("Delay lines as write-once buffers, estimate",
                 ["Line", "W x N", "Today", "Written", "Idle D pins", "Fan-out", "Read mux", "Gates", "After",
                  "Saving (mW)"], rows, ["Total", "", mw(sums[0])] + [""] * 6 + [mw(sums[1])],
                 f"Both pipelines summed, with the registers that synthesis kept. Today is the line's registers with "
                 f"their clock share. After, the entry "
                 f"written and the output register are clocked every cycle at today's cost per register, the idle "
                 f"entries keep the internal power that the data on their D pins causes (today's per register less "
                 f"{quiet_internal * 1e3:.2f} uW), the write fan-out keeps today's switching power, the read "
                 f"multiplexer costs W x (N - 1) cells at the pipelines' average of {logic_cell * 1e3:.2f} uW, and "
                 f"each entry's gate {gate_cost * 1e3:.1f} uW, the average gate with its share of the free clock's "
                 f"root and trunk.")

    if checks.failures:
        raise Failure("totals do not add up:\n  " + "\n  ".join(checks.failures))
    return out, summary


# clock gates at idle

def idle_gates(args, power, nodes, children, fed, registers, macros, drivers, inputs, outputs, label, summary):
    activity = read_activity(args.activity)
    is_gate = lambda name: name in nodes and nodes[name][0].startswith("ICG")
    total_of = lambda names: sum(power[name][3] for name in names)
    out = []

    def toggles(net, what):
        if net not in activity:
            raise Failure(f"{args.activity}: no activity for {what} (net {net})")
        return activity[net]

    def pin_net(inst, wanted):
        nets = [net for pin, net in inputs[inst] if pin == wanted]
        if len(nets) != 1:
            raise Failure(f"{args.netlist}: {inst} has {len(nets)} nets on pin {wanted}")
        return nets[0]

    # clock port and gate above each clock cell
    port = {}
    above = {}
    for name in sorted(nodes, key=lambda name: nodes[name][1]):
        driver = nodes[name][2]
        if driver.startswith("port:"):
            port[name], above[name] = driver[5:], None
        else:
            port[name] = port[driver]
            above[name] = driver if is_gate(driver) else above[driver]
    port_toggles = {}
    for net, (inst, pin) in drivers.items():
        if inst.startswith("port:") and inst[5:] in set(port.values()):
            port_toggles[inst[5:]] = toggles(net, f"port {inst[5:]}")[3]
    for name in set(port.values()):
        if not port_toggles.get(name):
            raise Failure(f"clock port {name} did not toggle in the window")

    # The free clock's buffers are shared equally over the gates, registers and
    # SRAMs that they reach before a gate.
    free = [name for name in nodes if not is_gate(name) and above[name] is None]
    ends = {}
    for name in sorted(free, key=lambda name: -nodes[name][1]):
        ends[name] = len(fed[name]) + sum(1 if is_gate(child) else ends[child] for child in children[name])
        if ends[name] == 0:
            raise Failure(f"clock buffer {name} feeds no gate, register or macro")
    # An SRAM with two clock pins is an end twice.
    free_share = collections.Counter()
    stack = [("port:" + name, 0.0) for name in set(port.values())]
    while stack:
        current, carried = stack.pop()
        for child in children[current]:
            if is_gate(child):
                free_share[child] += carried
            else:
                stack.append((child, carried + power[child][3] / ends[child]))
        for sink in fed[current]:
            free_share[sink] += carried
    if abs(sum(free_share.values()) - total_of(free)) > TOLERANCE * max(total_of(free), 1e-9):
        raise Failure(f"the free clock shared over its ends gives {sum(free_share.values()):.4f} mW, "
                      f"its cells {total_of(free):.4f} mW")

    # each gate's branch, down to the next gate
    branches = {}
    for gate in sorted(name for name in nodes if is_gate(name)):
        buffers, sinks, nested = [], list(fed[gate]), 0
        stack = list(children[gate])
        while stack:
            current = stack.pop()
            if is_gate(current):
                nested += 1
                continue
            buffers.append(current)
            sinks.extend(fed[current])
            stack.extend(children[current])
        t0, t1, unknown, enable_toggles = toggles(pin_net(gate, "ENA"), f"the enable of {gate}")
        passed = toggles(outputs[gate][0], f"the output of {gate}")[3] if outputs[gate] else 0
        group = [sink for sink in sinks if sink in registers]
        branches[gate] = {
            "unit": unit_of(gate) or "(top)", "family": gate_family(gate), "nested": nested,
            "sinks": len(sinks), "gate": power[gate][3], "buffers": total_of(buffers),
            "registers": sum(power[sink][0] for sink in group),
            "macros": total_of(sink for sink in sinks if sink in macros),
            "free": free_share.get(gate, 0.0),
            "enable": t1 / (t0 + t1) if t0 + t1 else 0.0, "enable_toggles": enable_toggles,
            "passed": passed / port_toggles[port[gate]]}
        entry = branches[gate]
        entry["branch"] = entry["gate"] + entry["buffers"] + entry["registers"] + entry["macros"]
        entry["total"] = entry["branch"] + entry["free"]

    def row_of(label_text, group):
        return [label_text, len(group), sum(1 for entry in group if entry["passed"] > 0),
                sum(entry["sinks"] for entry in group)] + [
            mw(sum(entry[part] for entry in group)) for part in ("gate", "buffers", "registers", "free", "total")]

    by_unit = collections.defaultdict(list)
    for entry in branches.values():
        by_unit[entry["unit"]].append(entry)
    rows = [row_of(unit, group) for unit, group in sorted(by_unit.items(), key=lambda item: -sum(
        entry["total"] for entry in item[1]))]
    out += table("Clock gates at idle by unit",
                 ["Unit", "Gates", "Passing", "Sinks", "Gates (mW)", "Buffers", "Registers", "Free clock",
                  "Total (mW)"], rows, row_of("Total", list(branches.values())),
                 "A gate's branch is the gate, the clock buffers below it down to the next gate, and the internal "
                 "power of the registers that they clock. Free clock is the gate's equal share of the free clock's "
                 "buffers above it. A gate is passing where its output toggled in the window. " +
                 nested_text([sum(entry["nested"] for entry in branches.values())]))

    order = sorted(branches, key=lambda gate: (-branches[gate]["total"], gate))
    top = order[:TOP_GATES]
    rest = [branches[gate] for gate in order[TOP_GATES:]]

    def gate_row(gate):
        entry = branches[gate]
        return [gate, f"{100 * entry['enable']:.1f}", f"{100 * entry['passed']:.1f}", entry["sinks"],
                mw(entry["branch"]), mw(entry["free"]), mw(entry["total"])]

    header = ["Gate", "Enable high %", "Passed %", "Sinks", "Branch", "Free clock", "Total (mW)"]
    rows = [gate_row(gate) for gate in top]
    rows.append([f"other ({len(rest)} gates)", "", "", sum(entry["sinks"] for entry in rest),
                 mw(sum(entry["branch"] for entry in rest)), mw(sum(entry["free"] for entry in rest)),
                 mw(sum(entry["total"] for entry in rest))])
    everything = list(branches.values())
    total_row = ["Total", "", "", sum(entry["sinks"] for entry in everything),
                 mw(sum(entry["branch"] for entry in everything)), mw(sum(entry["free"] for entry in everything)),
                 mw(sum(entry["total"] for entry in everything))]
    summary["top_gates"] = (rows, total_row)
    out += table("Top gated branches at idle", header, rows, total_row,
                 "Enable high is the share of the window in which the gate's enable was 1, and passed the share of "
                 "the clock's edges that its output repeated.")

    # what the free clock feeds
    feeds = collections.defaultdict(collections.Counter)
    for name, value in free_share.items():
        unit = unit_of(name) or "(top)"
        kind = "gates" if is_gate(name) else "macros" if name in macros else "registers"
        feeds[unit][kind] += value
        feeds[unit][kind + " count"] += 1
        if kind == "registers":
            feeds[unit]["register power"] += power[name][0]
    rows = []
    for unit, entry in sorted(feeds.items(), key=lambda item: -(item[1]["gates"] + item[1]["registers"] +
                                                                  item[1]["register power"] + item[1]["macros"])):
        rows.append([unit, entry["gates count"], mw(entry["gates"]), entry["registers count"],
                     mw(entry["register power"]), mw(entry["registers"]), mw(entry["macros"])])
    out += table("Free clock at idle by what it feeds",
                 ["Unit", "Gates", "To gates", "Free registers", "Registers (mW)", "To registers", "To SRAMs"], rows,
                 ["Total", sum(entry["gates count"] for entry in feeds.values()),
                  mw(sum(entry["gates"] for entry in feeds.values())),
                  sum(entry["registers count"] for entry in feeds.values()),
                  mw(sum(entry["register power"] for entry in feeds.values())),
                  mw(sum(entry["registers"] for entry in feeds.values())),
                  mw(sum(entry["macros"] for entry in feeds.values()))],
                 "The free clock's buffers shared over the gates, registers and SRAMs that they clock directly. "
                 "Registers (mW) is the internal power of the registers on the free clock.")

    # write-once buffers by part, both pipelines summed
    parts = collections.defaultdict(collections.Counter)
    pipes = lambda name: (unit_of(name) or "").startswith("u_pipe")
    for name in registers:
        if pipes(name) and buffer_entry(name):
            parts[block_of(name)]["entries"] += 1
    for name in registers:
        block = block_of(name)
        if not pipes(name) or block not in parts or buffer_entry(name):
            continue
        kind = "pointer" if pointer_register(name, block) else "output"
        parts[block][kind] += 1
        parts[block][kind + " mW"] += power[name][3] + (free_share.get(name, 0.0) if kind == "pointer" else 0.0)
        if kind == "output":
            parts[block]["output toggles"] += toggles(pin_net(name, "D"), f"the D pin of {name}")[3]
    for gate, entry in branches.items():
        local = local_parts(gate)
        marks = [index for index, part in enumerate(local) if part.startswith("g_entry[")]
        if pipes(gate) and marks and ".".join(local[:marks[0]]) in parts:
            counter = parts[".".join(local[:marks[0]])]
            counter["gates"] += 1
            counter["gates mW"] += entry["gate"] + entry["buffers"]
            counter["entries mW"] += entry["registers"]
            counter["free mW"] += entry["free"]
    for name, tag in label.items():
        if pipes(name) or tag[0].startswith("u_pipe"):
            if tag[1] in parts:
                parts[tag[1]]["logic mW"] += power[name][3]
    for entry in parts.values():
        entry["cycles"] = port_toggles["clk"] / 2
    out += buffers_table(parts, "Write-once buffers at idle")
    summary["buffers"] = parts

    # free clock buffers by where their ends lie
    reached = {}
    for name in sorted(free, key=lambda name: -nodes[name][1]):
        reached[name] = list(fed[name])
        for child in children[name]:
            reached[name] += [child] if is_gate(child) else reached[child]

    def buffer_part(name):
        block = block_of(name)
        return pipes(name) and block in parts and (buffer_entry(name) or name not in registers or
                                                   pointer_register(name, block))

    spread = collections.defaultdict(lambda: [0, 0.0])
    for name in free:
        inside = [pipes(end) for end in reached[name]]
        where = "pipelines alone" if all(inside) else "other units alone" if not any(inside) else "both"
        spread[where][0] += 1
        spread[where][1] += power[name][3]
        if all(buffer_part(end) and (end in registers or is_gate(end)) for end in reached[name]):
            spread["buffers' gates and pointers alone"][0] += 1
            spread["buffers' gates and pointers alone"][1] += power[name][3]
    kinds = ["pipelines alone", "both", "other units alone"]
    out += table("Free clock buffers by the ends they reach", ["Ends", "Cells", "Total (mW)"],
                 [[kind, spread[kind][0], mw(spread[kind][1])] for kind in kinds + ["buffers' gates and pointers alone"]
                  if kind in kinds or spread[kind][0]],
                 ["Total", sum(spread[kind][0] for kind in kinds), mw(sum(spread[kind][1] for kind in kinds))],
                 "An end is a gate, register or SRAM on the free clock. The last row, where there is one, is part "
                 "of the first and holds the buffers that reach only the write-once buffers' entry gates and "
                 "pointers.")
    summary["spread"] = {kind: tuple(entry) for kind, entry in spread.items()}

    summary["gate_units"] = {unit: [len(group), sum(1 for entry in group if entry["passed"] > 0),
                                    sum(entry["branch"] for entry in group), sum(entry["free"] for entry in group)]
                             for unit, group in by_unit.items()}
    families = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for entry in branches.values():
        family = families[entry["unit"], entry["family"]]
        family[0] += 1
        family[1] += entry["passed"] > 0
        family[2] += entry["branch"]
        family[3] += entry["free"]
    summary["gate_families"] = dict(families)
    summary["free"] = {unit: dict(entry) for unit, entry in feeds.items()}
    summary["nested_gates"] = sum(entry["nested"] for entry in branches.values())
    return out


def pointer_register(name, block):
    rest = local_parts(name)[len(block.split(".")):]
    return bool(rest) and rest[0].startswith("pointer")


def nested_text(counts):
    if not any(counts):
        return "No gate sits below another."
    return f"{' and '.join(str(count) for count in counts)} gates sit below another, each a branch of its own."


def buffers_table(parts, title):
    if not parts:
        return []
    columns = ["gates mW", "entries mW", "free mW", "pointer mW", "output mW", "logic mW"]
    rows = []
    for block, entry in sorted(parts.items(), key=lambda item: -sum(item[1][column] for column in columns)):
        rows.append([block, entry["entries"], entry["gates"], mw(entry["gates mW"]), mw(entry["entries mW"]),
                     mw(entry["free mW"]), entry["pointer"], mw(entry["pointer mW"]), entry["output"],
                     f"{entry['output toggles'] / entry['output'] / entry['cycles']:.2f}",
                     mw(entry["output mW"]), mw(entry["logic mW"]), mw(sum(entry[column] for column in columns))])
    sums = {column: sum(entry[column] for entry in parts.values()) for column in
            columns + ["entries", "gates", "pointer", "output", "output toggles"]}
    cycles = next(iter(parts.values()))["cycles"]
    return table(title,
                 ["Buffer", "Entries", "Gates", "Gates (mW)", "Entries (mW)", "Free clock", "Pointer",
                  "Pointer (mW)", "Output", "D toggles", "Output (mW)", "Logic", "Total (mW)"], rows,
                 ["Total", sums["entries"], sums["gates"], mw(sums["gates mW"]), mw(sums["entries mW"]),
                  mw(sums["free mW"]), sums["pointer"], mw(sums["pointer mW"]), sums["output"],
                  f"{sums['output toggles'] / sums['output'] / cycles:.2f}",
                  mw(sums["output mW"]), mw(sums["logic mW"]), mw(sum(sums[column] for column in columns))],
                 "Both pipelines summed. Gates is the entries' gates with the buffers below them, entries the "
                 "entries' internal power, and free clock the gates' share of the free clock. The pointer's "
                 "registers are on the free clock and carry their share of it. The output register is on the "
                 "line's last stage clock, and its figure is its own. D toggles is the mean toggle count of its D "
                 "pins in a core clock cycle. Logic is the cells in front of the buffer, the read multiplexer "
                 "among them.")


# before and after

def change(before, after, digits=2):
    return f"{after - before:+.{digits}f}"


def compare(before, after, labels, row_names):
    first, second = labels
    out = []

    rows = []
    for part in ("Total", "Internal", "Switching", "Leakage"):
        rows.append([part, mw(before["power"][part]), mw(after["power"][part]), change(before["power"][part],
                     after["power"][part]), f"{100 * (after['power'][part] / before['power'][part] - 1):+.1f}"])
    for part in ("Clock network", "Registers", "Combinational", "Macros"):
        rows.append([part, mw(before["classes"][part]), mw(after["classes"][part]),
                     change(before["classes"][part], after["classes"][part]),
                     f"{100 * (after['classes'][part] / before['classes'][part] - 1):+.1f}"])
    out += table("Power by part and class", ["mW", first, second, "Change", "%"], rows[1:], rows[0],
                 "Internal, switching and leakage leave out the SRAMs' fixed figures, which the macro class holds.")

    units = sorted(set(before["units"]) | set(after["units"]), key=lambda unit: -before["units"].get(unit, 0.0))
    rows = [[unit, mw(before["units"].get(unit, 0.0)), mw(after["units"].get(unit, 0.0)),
             change(before["units"].get(unit, 0.0), after["units"].get(unit, 0.0))]
            for unit in units if max(before["units"].get(unit, 0.0), after["units"].get(unit, 0.0)) >= 0.005]
    out += table("By unit", ["Unit", first, second, "Change (mW)"], rows,
                 ["Total", mw(sum(before["units"].values())), mw(sum(after["units"].values())),
                  change(sum(before["units"].values()), sum(after["units"].values()))])

    rows = []
    sums = [0.0, 0.0]
    for name in row_names:
        if name not in before["rows"] and name not in after["rows"]:
            raise Failure(f"row {name} is in neither run's pipeline registers or logic")
        old = before["rows"].get(name, [0, 0.0, 0.0])
        new = after["rows"].get(name, [0, 0.0, 0.0])
        saving = old[1] + old[2] - new[1] - new[2]
        sums[0] += saving
        estimate = before["estimates"].get(name)
        if estimate is not None:
            sums[1] += estimate
        rows.append([name, old[0], new[0], mw(old[1]), mw(new[1]), mw(old[2]), mw(new[2]), mw(saving),
                     mw(estimate) if estimate is not None else ".."])
    out += table("Delay lines and particle copies",
                 ["Row", f"Registers {first}", second, f"With clock {first}", second, f"Logic {first}", second,
                  "Saving", "Estimate"], rows,
                 ["Total", "", "", "", "", "", "", mw(sums[0]), mw(sums[1])],
                 f"Both pipelines summed, in mW. With clock is the row's "
                 "registers with their clock share, logic the pipeline cells that feed them, and the saving is the "
                 f"fall of both. The estimate is the table of write-once buffers in {first}'s excerpt.")

    kinds = [kind for kind in before["cells"] if kind.startswith("Clock")]
    rows = [[kind, before["cells"][kind], after["cells"][kind], f"{after['cells'][kind] - before['cells'][kind]:+d}"]
            for kind in kinds]
    totals = [sum(run["cells"][kind] for kind in kinds) for run in (before, after)]
    out += table("Clock network cells", ["Cells", first, second, "Change"], rows,
                 ["Total", totals[0], totals[1], f"{totals[1] - totals[0]:+d}"],
                 f"The clock network drives {before['cells']['Registers']} registers in {first} and "
                 f"{after['cells']['Registers']} in {second}.")

    kinds = sorted(set(before["holds"]) | set(after["holds"]), key=lambda kind: -before["holds"].get(kind, (0, 0, 0))[1])
    empty = (0, 0, 0.0)
    rows = [[kind, before["holds"].get(kind, empty)[1], after["holds"].get(kind, empty)[1],
             mw(before["holds"].get(kind, empty)[2]), mw(after["holds"].get(kind, empty)[2])] for kind in kinds]
    out += table("Hold buffers by the pins they repair",
                 ["Class", f"Buffers {first}", second, f"mW {first}", second], rows,
                 ["Total", before["cells"]["Hold buffers"], after["cells"]["Hold buffers"],
                  mw(sum(entry[2] for entry in before["holds"].values())),
                  mw(sum(entry[2] for entry in after["holds"].values()))])
    return out


def compare_idle(before, after, labels, row_names):
    first, second = labels
    out = []

    rows = []
    for part in ("Total", "Internal", "Switching", "Leakage"):
        old, new = before["power"][part], after["power"][part]
        rows.append([part, mw(old), mw(new), change(old, new), f"{100 * (new / old - 1):+.1f}" if old else ".."])
    for part in ("Clock network", "Registers", "Combinational", "Macros"):
        old, new = before["classes"][part], after["classes"][part]
        rows.append([part, mw(old), mw(new), change(old, new), f"{100 * (new / old - 1):+.1f}" if old else ".."])
    out += table("Idle power by part and class", ["mW", first, second, "Change", "%"], rows[1:], rows[0],
                 "The SRAMs have no idle figure, so the macro class is the power of the nets that they drive.")

    columns = ["registers", "logic", "clock", "macros"]
    units = sorted(set(before["unit_parts"]) | set(after["unit_parts"]),
                   key=lambda unit: -sum(after["unit_parts"].get(unit, {}).get(column, 0.0) for column in columns))
    rows = []
    sums = [[0.0] * 2 for column in columns]
    for unit in units:
        parts = [[run["unit_parts"].get(unit, {}).get(column, 0.0) for run in (before, after)] for column in columns]
        for index, pair in enumerate(parts):
            sums[index][0] += pair[0]
            sums[index][1] += pair[1]
        old, new = sum(pair[0] for pair in parts), sum(pair[1] for pair in parts)
        if max(old, new) >= 0.005:
            rows.append([unit] + [mw(value) for pair in parts[:3] for value in pair] + [mw(old), mw(new),
                                                                                      change(old, new)])
    old, new = sum(pair[0] for pair in sums), sum(pair[1] for pair in sums)
    out += table("Idle power by unit", ["Unit", f"Registers {first}", second, f"Logic {first}", second,
                                        f"Clock tree {first}", second, f"Total {first}", second, "Change"], rows,
                 ["Total"] + [mw(value) for pair in sums[:3] for value in pair] + [mw(old), mw(new), change(old, new)],
                 "The clock tree of a unit is its registers' and SRAMs' equal share of every clock cell above "
                 "them, the gates included. Total also holds the power of the nets that the SRAMs drive.")

    keys = sorted(set(before["levels"]) | set(after["levels"]), key=lambda key: (
        ["Root buffers", "Trunk buffers", "Leaf buffers", "Clock gates"].index(key[0]), key[1]))
    rows = []
    for key in keys:
        (cells_old, old), (cells_new, new) = (run["levels"].get(key, (0, 0.0)) for run in (before, after))
        rows.append([key[0], key[1], cells_old, cells_new, mw(old), mw(new), change(old, new)])
    totals = [sum(entry[1] for entry in run["levels"].values()) for run in (before, after)]
    out += table("Clock network at idle by level",
                 ["Level", "Clock", f"Cells {first}", second, f"mW {first}", second, "Change"], rows,
                 ["Total", "", sum(entry[0] for entry in before["levels"].values()),
                  sum(entry[0] for entry in after["levels"].values()), mw(totals[0]), mw(totals[1]),
                  change(*totals)],
                 "A leaf buffer drives register or SRAM clock pins, and a root buffer is driven by a port or a gate.")

    units = sorted(set(before["gate_units"]) | set(after["gate_units"]),
                   key=lambda unit: -sum(after["gate_units"].get(unit, [0, 0, 0.0, 0.0])[2:]))
    empty = [0, 0, 0.0, 0.0]
    rows = []
    for unit in units:
        old, new = before["gate_units"].get(unit, empty), after["gate_units"].get(unit, empty)
        rows.append([unit, old[0], new[0], old[1], new[1], mw(old[2]), mw(new[2]), mw(old[3]), mw(new[3]),
                     mw(old[2] + old[3]), mw(new[2] + new[3]), change(old[2] + old[3], new[2] + new[3])])
    sums = [[sum(entry[index] for entry in run["gate_units"].values()) for index in range(4)]
            for run in (before, after)]
    out += table("Clock gates at idle by unit",
                 ["Unit", f"Gates {first}", second, f"Passing {first}", second, f"Branches {first}", second,
                  f"Free clock {first}", second, f"Total {first}", second, "Change"], rows,
                 ["Total", sums[0][0], sums[1][0], sums[0][1], sums[1][1], mw(sums[0][2]), mw(sums[1][2]),
                  mw(sums[0][3]), mw(sums[1][3]), mw(sums[0][2] + sums[0][3]), mw(sums[1][2] + sums[1][3]),
                  change(sums[0][2] + sums[0][3], sums[1][2] + sums[1][3])],
                 "A gate's branch is the gate, the clock buffers below it down to the next gate, and the internal "
                 "power of the registers that they clock. Free clock is each gate's equal share of the free "
                 "clock's buffers above it. A gate is passing where its output toggled in the window. " +
                 nested_text([before["nested_gates"], after["nested_gates"]]))

    keys = sorted(set(before["gate_families"]) | set(after["gate_families"]),
                  key=lambda key: -sum(after["gate_families"].get(key, empty)[2:]))
    rows = []
    small = [[0, 0, 0.0], [0, 0, 0.0]]
    count = 0
    for key in keys:
        old, new = before["gate_families"].get(key, empty), after["gate_families"].get(key, empty)
        if max(old[2] + old[3], new[2] + new[3]) < SMALL_MW:
            count += 1
            for index, entry in enumerate((old, new)):
                small[index][0] += entry[0]
                small[index][1] += entry[1]
                small[index][2] += entry[2] + entry[3]
            continue
        rows.append([key[0], key[1], old[0], new[0], old[1], new[1], mw(old[2] + old[3]), mw(new[2] + new[3]),
                     change(old[2] + old[3], new[2] + new[3])])
    if count:
        rows.append([f"other ({count} groups)", "", small[0][0], small[1][0], small[0][1], small[1][1],
                     mw(small[0][2]), mw(small[1][2]), change(small[0][2], small[1][2])])
    out += table("Clock gates at idle by group",
                 ["Unit", "Gates", f"Count {first}", second, f"Passing {first}", second, f"mW {first}", second,
                  "Change"], rows,
                 ["Total", "", sums[0][0], sums[1][0], sums[0][1], sums[1][1], mw(sums[0][2] + sums[0][3]),
                  mw(sums[1][2] + sums[1][3]), change(sums[0][2] + sums[0][3], sums[1][2] + sums[1][3])],
                 "Each group's branches with their share of the free clock.")

    header = ["Gate", "Enable high %", "Passed %", "Sinks", "Branch", "Free clock", "Total (mW)"]
    for label_text, run in ((first, before), (second, after)):
        out += table(f"Top gated branches at idle, {label_text}", header, *run["top_gates"],
                     "Enable high is the share of the window in which the gate's enable was 1, and passed the share "
                     "of the clock's edges that its output repeated." if label_text == first else None)

    units = sorted(set(before["free"]) | set(after["free"]),
                   key=lambda unit: -sum(after["free"].get(unit, {}).get(part, 0.0)
                                         for part in ("gates", "registers", "register power", "macros")))
    rows = []
    for unit in units:
        old, new = before["free"].get(unit, {}), after["free"].get(unit, {})
        rows.append([unit, old.get("gates count", 0), new.get("gates count", 0), mw(old.get("gates", 0.0)),
                     mw(new.get("gates", 0.0)), old.get("registers count", 0), new.get("registers count", 0),
                     mw(old.get("register power", 0.0) + old.get("registers", 0.0)),
                     mw(new.get("register power", 0.0) + new.get("registers", 0.0)),
                     mw(old.get("macros", 0.0)), mw(new.get("macros", 0.0))])
    sums = [{part: sum(entry.get(part, 0.0) for entry in run["free"].values())
             for part in ("gates count", "gates", "registers count", "register power", "registers", "macros")}
            for run in (before, after)]
    out += table("Free clock at idle by what it feeds",
                 ["Unit", f"Gates {first}", second, f"To gates {first}", second, f"Free registers {first}", second,
                  f"With clock {first}", second, f"To SRAMs {first}", second], rows,
                 ["Total", int(sums[0]["gates count"]), int(sums[1]["gates count"]), mw(sums[0]["gates"]),
                  mw(sums[1]["gates"]), int(sums[0]["registers count"]), int(sums[1]["registers count"]),
                  mw(sums[0]["register power"] + sums[0]["registers"]),
                  mw(sums[1]["register power"] + sums[1]["registers"]), mw(sums[0]["macros"]), mw(sums[1]["macros"])],
                 "In mW. To gates is the free clock's buffers shared over the gates that they clock. With clock is "
                 "the internal power of the registers on the free clock with their share of it.")

    kinds = ["pipelines alone", "both", "other units alone", "buffers' gates and pointers alone"]
    rows = []
    for kind in kinds:
        old, new = before["spread"].get(kind, (0, 0.0)), after["spread"].get(kind, (0, 0.0))
        if kind in kinds[:3] or old[0] or new[0]:
            rows.append([kind, old[0], new[0], mw(old[1]), mw(new[1]), change(old[1], new[1])])
    sums = [[sum(run["spread"].get(kind, (0, 0.0))[index] for kind in kinds[:3]) for index in (0, 1)]
            for run in (before, after)]
    out += table("Free clock buffers by the ends they reach",
                 ["Ends", f"Cells {first}", second, f"mW {first}", second, "Change"], rows,
                 ["Total", sums[0][0], sums[1][0], mw(sums[0][1]), mw(sums[1][1]), change(sums[0][1], sums[1][1])],
                 "An end is a gate, register or SRAM on the free clock, and the pipelines are u_pipe0 and u_pipe1. "
                 "The last row is part of the first and holds the buffers that reach only the write-once "
                 "buffers' entry gates and pointers.")
    for label_text, run in ((first, before), (second, after)):
        out += buffers_table(run["buffers"], f"Write-once buffers at idle, {label_text}")

    rows = []
    sums = [0.0, 0.0]
    for name in row_names:
        if name not in before["rows"] and name not in after["rows"]:
            raise Failure(f"row {name} is in neither run's pipeline registers or logic")
        old = before["rows"].get(name, [0, 0.0, 0.0])
        new = after["rows"].get(name, [0, 0.0, 0.0])
        sums[0] += old[1] + old[2]
        sums[1] += new[1] + new[2]
        rows.append([name, old[0], new[0], mw(old[1]), mw(new[1]), mw(old[2]), mw(new[2]),
                     change(old[1] + old[2], new[1] + new[2])])
    out += table("Delay lines and particle copies at idle",
                 ["Row", f"Registers {first}", second, f"With clock {first}", second, f"Logic {first}", second,
                  "Change"], rows, ["Total", "", "", "", "", "", "", change(*sums)],
                 "Both pipelines summed, in mW. With clock is the row's registers with their share of every clock "
                 "cell above them, the entries' gates included, and logic the pipeline cells that feed them.")
    return out


def replace_block(path, begin, end, text):
    old = path.read_text()
    if old.count(begin) != 1 or old.count(end) != 1:
        raise Failure(f"{path} needs one '{begin}' and one '{end}' line")
    head, rest = old.split(begin)
    tail = rest.split(end)[1]
    path.write_text(head + begin + "\n\n" + text + "\n" + end + tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--report", help="the run's report.json (default: beside power/)")
    parser.add_argument("--netlist", required=True, help="the dump written by scripts/clock_network.tcl")
    parser.add_argument("--limits", default="signoff/ripple_fpe.limits.toml")
    parser.add_argument("--into", help="rst file whose generated block is replaced")
    parser.add_argument("--before-instances", help="instances.tsv of an earlier run, for a before and after block")
    parser.add_argument("--before-report", help="the earlier run's report.json (default: beside power/)")
    parser.add_argument("--before-netlist", help="the earlier layout's dump")
    parser.add_argument("--labels", default="before,after", help="column names of the two runs")
    parser.add_argument("--rows", default=CHANGED_ROWS, help="pipeline rows to set side by side")
    parser.add_argument("--idle", action="store_true",
                        help="read an idle power run: instances.tsv, idle_power.txt and activity.tsv of make idle-power")
    args = parser.parse_args()
    def report_of(instances):
        if args.idle:
            return str(Path(instances).resolve().parent / "idle_power.txt")
        return str(Path(instances).resolve().parent.parent / "report.json")

    if not args.report:
        args.report = report_of(args.instances)
    args.activity = str(Path(args.instances).resolve().parent / "activity.tsv")
    if bool(args.before_instances) != bool(args.before_netlist):
        parser.error("--before-instances and --before-netlist go together")
    try:
        lines, summary = breakdown(args)
        text = "\n".join(lines)
        comparison = None
        if args.before_instances:
            earlier = argparse.Namespace(instances=args.before_instances, netlist=args.before_netlist,
                                         limits=args.limits, idle=args.idle,
                                         report=args.before_report or report_of(args.before_instances),
                                         activity=str(Path(args.before_instances).resolve().parent / "activity.tsv"))
            labels = args.labels.split(",")
            if len(labels) != 2:
                raise Failure(f"--labels needs two names, got {args.labels}")
            side_by_side = compare_idle if args.idle else compare
            comparison = "\n".join(side_by_side(breakdown(earlier)[1], summary, labels, args.rows.split(",")))
        if args.into and args.idle:
            if not comparison:
                raise Failure("--into with --idle writes the comparison alone, which needs --before-instances")
            replace_block(Path(args.into), IDLE_BEGIN, IDLE_END, comparison)
        elif args.into:
            path = Path(args.into)
            if comparison:
                replace_block(path, COMPARE_BEGIN, COMPARE_END, comparison)
            replace_block(path, BEGIN, END, text)
        else:
            print(text)
            if comparison:
                print(comparison)
    except (Failure, OSError) as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
