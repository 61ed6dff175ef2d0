#!/usr/bin/env python3
"""Hold buffers of routed netlists by the pin they end at: unit and kind of the last load.

Each buffer named holdN is followed through further hold buffers to the cells it feeds, and
counted once for each such load, by the load's unit (the first level of its name) and kind
(a flop's D, a scan flop's SI, an SRAM input, another cell's input). Figures of several
netlists are printed side by side.
"""
import argparse
import collections
import re
import sys

HOLD = re.compile(r"hold\d+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Y", "Q", "QN")


def read(path):
    with open(path) as handle:
        text = handle.read()
    drives, loads, holds = {}, collections.defaultdict(list), []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        for pin, net in PIN.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUTS:
                drives[name] = net
            else:
                loads[net].append((name, pin, cell))
        if HOLD.fullmatch(name):
            holds.append(name)
    if not holds:
        sys.exit(f"hold_buffer_sinks: no holdN instance in {path}")
    return drives, loads, holds


def ends(name, drives, loads, seen):
    found = []
    for load, pin, cell in loads.get(drives.get(name), ()):
        if HOLD.fullmatch(load):
            if load not in seen:
                seen.add(load)
                found += ends(load, drives, loads, seen)
        else:
            found.append((load, pin, cell))
    return found


def kind(pin, cell):
    if cell.startswith("fake"):
        return "SRAM input"
    if pin == "SI":
        return "scan input SI"
    if pin == "D":
        return "flop D"
    return "cell input"


def count(path):
    drives, loads, holds = read(path)
    table = collections.Counter()
    for name in holds:
        for load, pin, cell in ends(name, drives, loads, {name}):
            unit = load.split(".")[0] if "." in load else "top level"
            table[(unit, kind(pin, cell))] += 1
    return len(holds), table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="label=path of a routed netlist")
    arguments = parser.parse_args()
    results = []
    for entry in arguments.netlists:
        label, _, path = entry.partition("=")
        if not path:
            parser.error(f"give label=path, not {entry}")
        results.append((label, *count(path)))
    keys = sorted(set().union(*(table for _, _, table in results)),
                  key=lambda key: -max(table[key] for _, _, table in results))
    print("unit".ljust(22) + "load".ljust(16) + "".join(label.rjust(10) for label, _, _ in results))
    for key in keys:
        print(key[0].ljust(22) + key[1].ljust(16) + "".join(str(table[key]).rjust(10) for _, _, table in results))
    print("hold buffers".ljust(38) + "".join(str(total).rjust(10) for _, total, _ in results))


if __name__ == "__main__":
    main()
