#!/usr/bin/env python3
"""Port arcs of ripple_fpe timed through its Liberty view against the flat block."""
import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"model_accuracy: no ports in {path}")
    return {row["port"]: row for row in rows}


def number(value):
    return None if value == "-" else float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--sign-corner", default="FF", help="corner whose hold slack must agree in sign")
    parser.add_argument("runs", nargs="+", help="CORNER:MODEL_CSV:FLAT_CSV")
    args = parser.parse_args()

    failures = 0
    for run in args.runs:
        corner, model_path, flat_path = run.split(":")
        model = read(model_path)
        flat = read(flat_path)
        if sorted(model) != sorted(flat):
            print(f"FAIL {corner} ports: the two runs time different ports")
            failures += 1
            continue

        misses = []
        signs = 0
        worst = {"setup": (0.0, ""), "hold": (0.0, "")}
        compared = 0
        untimed = []
        for port in sorted(model):
            for check in ("setup", "hold"):
                seen = number(model[port][f"{check}_slack"])
                truth = number(flat[port][f"{check}_slack"])
                if seen is None and truth is None:
                    if check == "setup":
                        untimed.append(port)
                    continue
                if seen is None or truth is None:
                    misses.append(f"{port} {check} timed in one run only (view {seen}, flat {truth})")
                    continue
                compared += 1
                difference = seen - truth
                if abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port)
                if abs(difference) > args.tolerance:
                    misses.append(f"{port} {check} slack {seen:.1f} ps through the view, {truth:.1f} ps flat")
                if check == "hold" and corner == args.sign_corner and (seen < 0) != (truth < 0):
                    signs += 1
                    misses.append(f"{port} hold slack {seen:.1f} ps through the view, {truth:.1f} ps flat, "
                                  f"signs differ")

        detail = (f"{compared} slacks, worst setup difference {worst['setup'][0]:+.1f} ps ({worst['setup'][1]}), "
                  f"worst hold difference {worst['hold'][0]:+.1f} ps ({worst['hold'][1]}), tolerance "
                  f"{args.tolerance:g} ps")
        if corner == args.sign_corner:
            detail += f", {signs} hold slacks of differing sign"
        if untimed:
            detail += f"; untimed in both: {', '.join(untimed)}"
        if misses:
            failures += 1
            print(f"FAIL {corner} port arcs: {detail}")
            for miss in misses[:20]:
                print(f"  {miss}")
            if len(misses) > 20:
                print(f"  and {len(misses) - 20} more")
        else:
            print(f"PASS {corner} port arcs: {detail}")
        for check in ("setup", "hold"):
            worst_flat = min(number(r[f"{check}_slack"]) for r in flat.values() if r[f"{check}_slack"] != "-")
            worst_view = min(number(r[f"{check}_slack"]) for r in model.values() if r[f"{check}_slack"] != "-")
            print(f"  {corner} worst {check} slack of the port arcs: {worst_view:.1f} ps through the view, "
                  f"{worst_flat:.1f} ps flat")
    print(f"model_accuracy: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
