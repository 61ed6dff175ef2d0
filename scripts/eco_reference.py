#!/usr/bin/env python3
"""Writes an ECO's reference netlist: the patched synthesis with each new register named as its spare."""
import argparse
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist synthesized from the patched RTL")
    parser.add_argument("changes", help="change list with '# register NAME on SPARE' lines")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    renames = []
    for line in open(args.changes):
        match = re.match(r"^# register (\S+) on (\S+)\s*$", line)
        if match:
            renames.append((match.group(1).replace("\\", ""), match.group(2)))
    text = open(args.netlist).read()
    for register, spare in renames:
        if re.search(r"\s" + re.escape(spare) + r"\s*\(", text):
            sys.exit(f"eco_reference: {spare} is already an instance of {args.netlist}")
        pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(verilog_name(register)) + r"(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + spare + " " + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"eco_reference: register {register} found {count} times in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"eco_reference: {len(renames)} new registers named as their spares in {args.output}")


if __name__ == "__main__":
    main()
