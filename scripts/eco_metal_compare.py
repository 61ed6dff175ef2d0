#!/usr/bin/env python3
"""Compare a metal-only ECO's final DEF with its base DEF.

Cells, ports and special nets (the supply wiring, M8 and M9 with their vias) must be exactly
as in the base, and so must every net that the change list does not name. The nets that it
names must have gained and lost exactly the pins that it gives. Exits 1 on any other change.
"""

import argparse
import re
import sys
from pathlib import Path

from def_layout import DefError, component, flat, net_pins, net_wiring, read_def


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def netlist_pins(path):
    """Each cell's pin-to-net map of a flat netlist, with escaped names unescaped."""
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1] if ");" in text else text
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--changed", required=True, help="changed_nets.txt of the ECO session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--base-netlist", help="the base's netlist, compared cell by cell with --netlist")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(f"eco_metal_compare: {text}")

    edits = {}
    with open(args.changed) as handle:
        for line in handle:
            words = line.split()
            if words:
                edits[words[0]] = words[2:]
    if not edits:
        failures.append(f"{args.changed} names no net")

    try:
        base = read_def(args.base)
        result = read_def(args.result)
    except DefError as error:
        sys.exit(f"eco_metal_compare: FAILED, {error}")

    # text outside the sections; comment lines may differ
    def frame(parts):
        return [value for kind, value in parts["frame"] if kind != "text" or not value.startswith("#")]
    base_frame, result_frame = frame(base), frame(result)
    if base_frame != result_frame:
        differing = sum(1 for a, b in zip(base_frame, result_frame) if a != b) + abs(len(base_frame) - len(result_frame))
        failures.append(f"{differing} lines outside the cells, ports and nets differ (design, rows, tracks, vias or rules)")
    else:
        note(f"design, rows, tracks, vias and rules: {len(base_frame)} lines, unchanged")

    # cells
    base_cells = {name: component(text) for name, text in base["COMPONENTS"]}
    result_cells = {name: component(text) for name, text in result["COMPONENTS"]}
    added = sorted(set(result_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(result_cells))
    kinds = {"resized": [], "moved": [], "re-oriented": [], "status changed": [], "otherwise changed": []}
    for name in set(base_cells) & set(result_cells):
        old, new = base_cells[name], result_cells[name]
        if old["master"] != new["master"]:
            kinds["resized"].append(name)
        if (old["x"], old["y"]) != (new["x"], new["y"]):
            kinds["moved"].append(name)
        if old["orient"] != new["orient"]:
            kinds["re-oriented"].append(name)
        if old["status"] != new["status"]:
            kinds["status changed"].append(name)
        if old["other"] != new["other"]:
            kinds["otherwise changed"].append(name)
    counts = [f"{len(added)} added", f"{len(removed)} removed"] + [f"{len(names)} {kind}" for kind, names in kinds.items()]
    note(f"cells: {len(base_cells)} in the base, {', '.join(counts)}")
    for label, names in [("added", added), ("removed", removed)] + list(kinds.items()):
        if names:
            failures.append(f"{len(names)} cells {label}, first {', '.join(sorted(names)[:5])}")

    # ports and special nets, entry by entry
    for section, label in (("PINS", "ports"), ("SPECIALNETS", "special nets")):
        old = {name: flat(text) for name, text in base[section]}
        new = {name: flat(text) for name, text in result[section]}
        differing = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
        if differing:
            failures.append(f"{len(differing)} {label} differ: {', '.join(differing[:5])}")
        else:
            size = sum(len(text) for text in old.values())
            note(f"{label}: {len(old)} entries ({size} characters of text), unchanged")

    # nets
    old = dict(base["NETS"])
    new = dict(result["NETS"])
    beyond = []
    for name in sorted(set(old) | set(new)):
        if name in edits:
            continue
        if name not in new:
            beyond.append((name, "removed"))
        elif name not in old:
            beyond.append((name, "added without eco_net"))
        elif flat(old[name]) != flat(new[name]):
            reasons = []
            if sorted(net_pins(old[name])) != sorted(net_pins(new[name])):
                reasons.append("pins changed")
            if net_wiring(old[name]) != net_wiring(new[name]):
                reasons.append("wiring changed")
            beyond.append((name, ", ".join(reasons) or "pin order changed"))
    rewired = 0
    for name, changes in edits.items():
        if name not in new:
            failures.append(f"changed net {name} is missing from the result")
            continue
        expected = set(net_pins(old[name])) if name in old else set()
        for change in changes:
            if change == "new":
                continue
            inst, pin = change[1:].rsplit("/", 1)
            (expected.discard if change[0] == "-" else expected.add)((inst, pin))
        if set(net_pins(new[name])) != expected:
            failures.append(f"changed net {name} does not have the pins that the change list gives")
        if name not in old or net_wiring(old[name]) != net_wiring(new[name]):
            rewired += 1
    note(f"nets: {len(old)} in the base, {len(new)} in the result; {len(edits)} of the change list, "
         f"{rewired} of them with new wiring; {len(beyond)} others changed")
    for name, reason in beyond:
        note(f"  net {name} changed beyond the change list: {reason}")
    if beyond:
        failures.append(f"{len(beyond)} nets beyond the change list changed")

    # netlists, cell by cell
    if args.base_netlist and args.netlist and not Path(args.netlist).exists():
        failures.append(f"no netlist {args.netlist} of the result to compare")
    elif args.base_netlist and args.netlist:
        old_cells = netlist_pins(args.base_netlist)
        new_cells = netlist_pins(args.netlist)
        expected = set()
        for changes in edits.values():
            for change in changes:
                if change != "new":
                    expected.add(change[1:].rsplit("/", 1)[0].replace("\\", ""))
        if not old_cells or len(old_cells) != len(new_cells) or set(old_cells) != set(new_cells):
            failures.append(f"netlist cells differ: {len(old_cells)} in the base, {len(new_cells)} in the result")
        else:
            differing = sorted(name for name in old_cells if old_cells[name] != new_cells[name])
            unexpected = [name for name in differing if name not in expected]
            note(f"netlist: {len(new_cells)} cells, {len(differing)} with other connections, "
                 f"{len(unexpected)} of them outside the change list")
            if unexpected:
                failures.append(f"netlist cells outside the change list differ: {', '.join(unexpected[:5])}")

    for failure in failures:
        note(f"FAILED, {failure}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        sys.exit(1)
    note("PASS")


if __name__ == "__main__":
    main()
