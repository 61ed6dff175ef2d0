#!/usr/bin/env python3
"""Adds spare clusters to a flat netlist, for the trial of the checks before any layout."""
import argparse
import sys

KINDS = [
    ("inv", "INVx2_ASAP7_75t_L", ["A"]),
    ("buf", "BUFx2_ASAP7_75t_L", ["A"]),
    ("nand", "NAND2x1_ASAP7_75t_L", ["A", "B"]),
    ("nor", "NOR2x1_ASAP7_75t_L", ["A", "B"]),
    ("xor", "XOR2x1_ASAP7_75t_L", ["A", "B"]),
    ("ao", "AO21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    ("oa", "OA21x2_ASAP7_75t_L", ["A1", "A2", "B"]),
]


def cluster(number, clock):
    tie = f"spare_c{number:03d}_low"
    lines = [f"  wire {tie};", f"  TIELOx1_ASAP7_75t_L spare_c{number:03d}_tie (.L({tie}));"]
    for kind, master, inputs in KINDS:
        pins = ", ".join(f".{pin}({tie})" for pin in inputs)
        lines.append(f"  {master} spare_c{number:03d}_{kind}0 ({pins});")
    lines.append(f"  SDFHx1_ASAP7_75t_L spare_c{number:03d}_flop0 (.CLK({clock}), .D({tie}), .SI({tie}), .SE({tie}));")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--clusters", type=int, default=4)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    text = open(args.netlist).read()
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("spare_netlist: no endmodule in " + args.netlist)
    added = []
    for number in range(args.clusters):
        added += cluster(number, args.clock)
    with open(args.output, "w") as out:
        out.write(text[:end] + "\n".join(added) + "\n" + text[end:])
    print(f"spare_netlist: {args.clusters} clusters added to {args.netlist}")


if __name__ == "__main__":
    main()
