#!/usr/bin/env python3
"""Excerpt of sign-off's peak-workload drop analysis, with the drop at 1.25 times peak power."""
import argparse
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 3.0


def report_fields(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(Total power|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|"
                         r"Percentage drop)\s*:\s*([-\d.e+]+)", line)
        if match:
            fields[match.group(1)] = float(match.group(2))
    missing = {"Total power", "Average IR drop", "Worstcase IR drop", "Percentage drop"} - set(fields)
    if missing:
        sys.exit(f"ir_excerpt: {path} has no {', '.join(sorted(missing))}")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--corner", action="append", default=[], metavar="CORNER:RUN:REPORT",
                        help="report.json of a power and drop run of the same layout at another corner")
    parser.add_argument("--reference", action="append", default=[], metavar="CORNER:RUN:VDD:VSS",
                        help="worst drop in percent of each rail of the earlier release at a corner")
    parser.add_argument("--reference-release", default="1.0")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    figures = json.loads(Path(args.report).read_text())["figures"]
    for name in ("power_mw", "macro_power_mw", "bench_peak_start_ns", "bench_peak_end_ns", "ir_drop_pct"):
        if name not in figures:
            sys.exit(f"ir_excerpt: {args.report} has no figure {name}")

    # The tile map and its worst figures come from the cell voltages themselves.
    mapped = subprocess.run([sys.executable, str(Path(__file__).with_name("ir_map.py")), args.ir_dir, f"{args.tile:g}"],
                            capture_output=True, text=True)
    if mapped.returncode != 0:
        sys.exit(f"ir_excerpt: ir_map.py failed: {mapped.stderr.strip()}")
    maps = {}
    worst = {}
    rail = None
    for line in mapped.stdout.splitlines():
        head = re.match(r"(VDD|VSS): worst drop in mV per", line)
        tail = re.match(r"(VDD|VSS): ([\d.]+) mV worst, ([\d.]+)% of ([\d.]+) V, over (\d+) cell pins", line)
        if head:
            rail = head.group(1)
            maps[rail] = []
        elif tail:
            worst[tail.group(1)] = (float(tail.group(2)), float(tail.group(3)), float(tail.group(4)), int(tail.group(5)))
            rail = None
        elif rail and line.strip():
            maps[rail].append(line)
    if sorted(worst) != ["VDD", "VSS"]:
        sys.exit("ir_excerpt: ir_map.py gave no worst drop for both rails")

    rows = []
    for rail in ("VDD", "VSS"):
        fields = report_fields(Path(args.ir_dir) / f"{rail}.log")
        drop_mv, drop_pct, supply, pins = worst[rail]
        scaled_mv = SCALE * drop_mv
        scaled_pct = 100 * scaled_mv / (1000 * supply)
        rows.append((rail, f"{1000 * fields['Average IR drop']:.1f}",
                     f"{drop_mv:.1f}", f"{drop_pct:.2f}", f"{scaled_mv:.1f}", f"{scaled_pct:.2f}",
                     "yes" if scaled_pct <= LIMIT_PCT else "no"))

    # Worst drop of each rail at every corner, from sign-off's drop items
    def corner_drops(report):
        items = json.loads(Path(report).read_text())["checks"]["ir"]["items"]
        drops = {}
        for item in items:
            match = re.match(r"drop/(VDD|VSS)$", item["name"])
            value = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item["text"])
            if match and value:
                drops[match.group(1)] = float(value.group(1))
        if sorted(drops) != ["VDD", "VSS"]:
            sys.exit(f"ir_excerpt: {report} gives no drop item for both rails")
        return drops, json.loads(Path(report).read_text())["figures"]["power_mw"]

    corners = [("TT", args.run, {"VDD": worst["VDD"][1], "VSS": worst["VSS"][1]}, figures["power_mw"])]
    for entry in args.corner:
        name, run, report = entry.split(":", 2)
        drops, power = corner_drops(report)
        corners.append((name, run, drops, power))
    order = {"SS": 0, "TT": 1, "FF": 2}
    corners.sort(key=lambda corner: order.get(corner[0], 3))
    references = {}
    for entry in args.reference:
        name, run, vdd, vss = entry.split(":")
        references[name] = (run, float(vdd), float(vss))
    corner_rows = []
    for name, run, drops, power in corners:
        earlier = references.get(name)
        corner_rows.append((name, run, f"{power:.2f}", f"{drops['VDD']:.2f}, {SCALE * drops['VDD']:.2f}",
                            f"{drops['VSS']:.2f}, {SCALE * drops['VSS']:.2f}",
                            f"{earlier[1]:.2f}, {SCALE * earlier[1]:.2f}" if earlier else "..",
                            f"{earlier[2]:.2f}, {SCALE * earlier[2]:.2f}" if earlier else "..",
                            earlier[0] if earlier else ".."))
    earlier = args.reference_release
    corner_headings = ("Corner", "Run", "Power (mW)", "VDD (%), at 1.25 x", "VSS (%), at 1.25 x",
                       f"{earlier} VDD", f"{earlier} VSS", f"{earlier} run")
    corner_widths = [max(len(corner_headings[k]), *(len(row[k]) for row in corner_rows))
                     for k in range(len(corner_headings))]
    corner_rule = " ".join("=" * width for width in corner_widths)

    def corner_line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, corner_widths)).rstrip()

    headings = ("Rail", "Mean drop (mV)", "Worst drop (mV)", "Worst (%)",
                f"At {SCALE:g} x (mV)", f"At {SCALE:g} x (%)", f"Within {LIMIT_PCT:g}%")
    widths = [max(len(headings[k]), *(len(row[k]) for row in rows)) for k in range(len(headings))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    window = f"{figures['bench_peak_start_ns']:g} to {figures['bench_peak_end_ns']:g} ns"
    text = [
        f".. Generated by scripts/ir_excerpt.py from the drop analysis of sign-off run {args.run}",
        "",
        "Peak-workload IR drop",
        "=====================",
        "",
        f"This is the static drop of Ripple-FPE's grid at the peak workload, from sign-off run ``{args.run}`` "
        f"on layout ``{args.layout}`` (commit ``{args.commit}``). The workload window is the bench's peak, "
        f"{window}, at {figures['power_mw']:.1f} mW in all, of which {figures['macro_power_mw']:.1f} mW are "
        f"the SRAMs at the specification's power for each macro. The figures rest on that SRAM power, so "
        f"they are estimates. The grid is fed from the bump array at its M9 sites, and the drop counts "
        f"from the bumps down to the cells' pins.",
        "",
        f"The specification allows {LIMIT_PCT:g}% on each rail at {SCALE:g} times peak-workload power. Static "
        f"drop is linear in the load currents, because the grid is a network of resistors fed at fixed "
        f"voltages, so the drop at {SCALE:g} times the power is {SCALE:g} times the measured drop. Sign-off "
        f"holds the measured drop to {LIMIT_PCT / SCALE:g}% for the same reason.",
        "",
        rule,
        line(headings),
        rule,
        *[line(row) for row in rows],
        rule,
        "",
        f"The drops are those of the {worst['VDD'][3]:,} cell supply pins on each rail that the analysis "
        f"reports (fill, tap and decap cells among them), against {worst['VDD'][2]:g} V.",
        "",
    ]
    if len(corner_rows) > 1 or references:
        text += [
            "By corner",
            "---------",
            "",
            "The worst drop of each rail at each corner, measured and at 1.25 times, from the power and "
            f"drop runs of the same layout, with release {args.reference_release}'s figures beside them. Each corner's "
            "supply is the kit's (0.63 V at SS, 0.7 V at TT, 0.77 V at FF).",
            "",
            corner_rule,
            corner_line(corner_headings),
            corner_rule,
            *[corner_line(row) for row in corner_rows],
            corner_rule,
            "",
        ]
    text += [
        "Worst drop by tile",
        "------------------",
        "",
        f"Each entry is the worst drop in mV among the cell pins in a {args.tile:g} um tile, north at the top "
        f"and x counted from the west edge. A dash marks a tile without cell pins, such as one inside a "
        f"macro.",
        "",
    ]
    for rail in ("VDD", "VSS"):
        text += [f"{rail}::", ""] + [f"  {row}" for row in maps[rail]] + [""]
    wrapped = []
    for paragraph in text:
        is_prose = paragraph and paragraph[0].isupper() and not paragraph.startswith(("VDD", "VSS", "=", "Rail", "Corner", "SS ", "TT ", "FF "))
        wrapped.append(textwrap.fill(paragraph, 100) if is_prose and len(paragraph) > 100 else paragraph)
    Path(args.output).write_text("\n".join(wrapped))
    print(f"ir_excerpt: VDD {rows[0][5]}%, VSS {rows[1][5]}% at {SCALE:g} x, written to {args.output}")


if __name__ == "__main__":
    main()
