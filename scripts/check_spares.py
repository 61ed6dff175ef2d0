#!/usr/bin/env python3
"""Checks the spare clusters of a placed or routed DEF: reach, content, ties and placement."""
import argparse
import gzip
import re
import sys

import numpy

KINDS = {
    "inv": ("INVx2_ASAP7_75t_L", ["A"], "Y"),
    "buf": ("BUFx2_ASAP7_75t_L", ["A"], "Y"),
    "nand": ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "nor": ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "xor": ("XOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "ao": ("AO21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    "oa": ("OA21x2_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    "flop": ("SDFHx1_ASAP7_75t_L", ["D", "SI", "SE"], "QN"),
}
TIE = "TIELOx1_ASAP7_75t_L"
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")
SPARE = re.compile(r"^spare_(c\d+)_(tie|([a-z]+)\d+)$")

results = []


def result(passed, name, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = {}
    pins = {}
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    sys.exit(f"check_spares: unplaced or unread component line: {line.strip()}")
                components[words[1]] = (words[2], match.group(1), int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if inst.startswith("spare_"):
                        pins[(inst, pin)] = net
    if units is None:
        sys.exit(f"check_spares: no UNITS in {path}")
    return units, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--reach", type=float, default=20.0, help="um, Manhattan")
    parser.add_argument("--report", help="per-cluster table")
    parser.add_argument("--sole", help="file for the clusters that are the only one in reach of some cell")
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    units, components, pins = read_def(args.def_file)

    # clusters and the logic cells
    clusters = {}
    logic = []
    unknown = set()
    for name, (master, status, x, y) in components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        center = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            kind = "tie" if match.group(2) == "tie" else match.group(3)
            clusters.setdefault(match.group(1), []).append((name, kind, master, status, center))
        elif name.startswith("spare_"):
            result(False, "spare_names", f"{name} is named as a spare but not by the cluster rule")
        elif not NOT_LOGIC.match(master):
            logic.append(center)
    if unknown:
        sys.exit(f"check_spares: no LEF size for {' '.join(sorted(unknown))}")
    if not clusters:
        result(False, "clusters", "no spare cells in the layout")
        return 1
    logic = numpy.array(logic)

    # content: every kind, its master, fixed in place, one tie
    incomplete = []
    wrong = []
    for cluster, members in sorted(clusters.items()):
        kinds = {kind for _, kind, _, _, _ in members}
        if set(KINDS) - kinds or "tie" not in kinds:
            incomplete.append(cluster)
        for name, kind, master, status, _ in members:
            expected = TIE if kind == "tie" else KINDS.get(kind, ("?",))[0]
            if master != expected or status != "FIXED":
                wrong.append(f"{name} {master} {status}")
    count = sum(len(members) for members in clusters.values())
    result(not incomplete, "cluster_kinds", f"{len(clusters)} clusters, {len(incomplete)} without every kind"
           + (f": {' '.join(incomplete[:10])}" if incomplete else ""))
    result(not wrong, "cluster_cells", f"{count} spare cells, {len(wrong)} of a wrong master or not fixed"
           + (f": {'; '.join(wrong[:10])}" if wrong else ""))

    # ties: every input on its cluster's tie net, outputs open, the flop's clock on a clock net
    faults = []
    for cluster, members in clusters.items():
        tie_net = pins.get((f"spare_{cluster}_tie", "L"))
        if tie_net is None:
            faults.append(f"spare_{cluster}_tie has no net on L")
        for name, kind, _, _, _ in members:
            if kind == "tie":
                continue
            _, inputs, output = KINDS[kind]
            for pin in inputs:
                if tie_net is None or pins.get((name, pin)) != tie_net:
                    faults.append(f"{name}/{pin} on {pins.get((name, pin))}")
            if (name, output) in pins:
                faults.append(f"{name}/{output} drives {pins[(name, output)]}")
            if kind == "flop":
                clock = pins.get((name, "CLK"))
                if clock is None or clock == tie_net:
                    faults.append(f"{name}/CLK on {clock}")
    result(not faults, "cluster_ties", f"{len(faults)} spare pins off their tie, driving or unclocked"
           + (f": {'; '.join(faults[:10])}" if faults else ""))

    # reach: to a cluster, the distance to its farthest member
    nearest = numpy.full(len(logic), numpy.inf)
    reaches = {}
    rows = []
    for cluster, members in sorted(clusters.items()):
        if cluster in incomplete:
            continue
        far = numpy.zeros(len(logic))
        for _, kind, _, _, (cx, cy) in members:
            if kind != "tie":
                far = numpy.maximum(far, numpy.abs(logic[:, 0] - cx) + numpy.abs(logic[:, 1] - cy))
        numpy.minimum(nearest, far, out=nearest)
        reaches[cluster] = far <= args.reach
        xs = [center[0] for *_, center in members]
        ys = [center[1] for *_, center in members]
        rows.append(f"{cluster}\t{len(members)}\t{min(xs):.2f}\t{min(ys):.2f}\t{max(xs):.2f}\t{max(ys):.2f}")
    out = numpy.nonzero(nearest > args.reach)[0]
    worst = float(nearest.max())
    text = (f"{len(logic)} logic cells, {len(out)} beyond {args.reach:g} um of a cluster with every kind; "
            f"farthest {worst:.2f} um, 99th percentile {numpy.percentile(nearest, 99):.2f} um")
    if len(out):
        text += "; e.g. " + "; ".join(f"({logic[i, 0]:.1f}, {logic[i, 1]:.1f}) at {nearest[i]:.1f} um"
                                      for i in out[:5])
    result(len(out) == 0, "reach", text)

    if args.sole:
        covering = sum(reach.astype(int) for reach in reaches.values())
        with open(args.sole, "w") as handle:
            for cluster, reach in sorted(reaches.items()):
                if (reach & (covering == 1)).any():
                    handle.write(f"{cluster}\t{int((reach & (covering == 1)).sum())}\n")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("cluster\tcells\tx0\ty0\tx1\ty1\n")
            handle.write("\n".join(rows) + "\n")
    print(f"check_spares: {len(results)} checks, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
