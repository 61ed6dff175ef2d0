#!/usr/bin/env python3
"""Places the spare clusters of the layout on free row sites, following the logic's density."""
import argparse
import sys

import numpy

# kinds of a full and of a small cluster, in the two lines that a cluster takes
FULL = [["flop", "tie", "inv", "inv", "buf"], ["nand", "nand", "nor", "nor", "xor", "ao", "oa"]]
SMALL = [["flop", "tie", "inv", "buf"], ["nand", "nor", "xor", "ao", "oa"]]
KINDS = ["inv", "buf", "nand", "nor", "xor", "ao", "oa", "flop"]


def read_layout(path):
    layout = {"rows": [], "macros": [], "fixed": [], "cells": [], "masters": {}, "straps": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        tag = words[0]
        if tag == "dbu":
            layout["dbu"] = int(words[1])
        elif tag == "site":
            layout["site"] = int(words[1])
            layout["row_height"] = int(words[2])
        elif tag == "core":
            layout["core"] = [int(word) for word in words[1:5]]
        elif tag == "master":
            layout["masters"][words[1]] = (words[2], int(words[3]), words[4] == "1")
        elif tag == "strap":
            layout["straps"].append([int(word) for word in words[1:5]])
        elif tag == "row":
            layout["rows"].append((int(words[1]), int(words[2]), int(words[3]), words[4]))
        elif tag in ("macro", "fixed", "cell"):
            layout[tag + "s" if tag != "fixed" else "fixed"].append([int(word) for word in words[1:5]])
        else:
            sys.exit(f"spare_plan: unknown line in {path}: {line.strip()}")
    for key in ("dbu", "site", "core"):
        if key not in layout:
            sys.exit(f"spare_plan: {path} has no {key} line")
    missing = [kind for kind in KINDS + ["tie"] if kind not in layout["masters"]]
    if missing:
        sys.exit(f"spare_plan: no master for {' '.join(missing)}")
    return layout


class Rows:
    """Free intervals of the rows, by row y."""

    def __init__(self, layout, keepout):
        self.site = layout["site"]
        self.height = layout["row_height"]
        self.segments = {}
        self.orient = {}
        for x0, y0, x1, orient in layout["rows"]:
            self.segments.setdefault(y0, []).append((x0, x1))
            self.orient[y0] = orient
        self.ys = numpy.array(sorted(self.segments))
        self.blocked = {y: [] for y in self.segments}
        for x0, y0, x1, y1 in layout["fixed"]:
            self.block(x0, y0, x1, y1)
        self.straps = {y: [] for y in self.segments}
        for x0, y0, x1, y1 in layout["straps"]:
            for y in self.ys[(self.ys + self.height > y0) & (self.ys < y1)]:
                self.straps[int(y)].append((x0 - self.site, x1 + self.site))
        # Sites beside the macros are kept for the hold buffers of their inputs.
        for x0, y0, x1, y1 in layout["macros"]:
            self.block(x0 - keepout, y0, x1 + keepout, y1)

    def block(self, x0, y0, x1, y1):
        for y in self.ys[(self.ys + self.height > y0) & (self.ys < y1)]:
            self.blocked[int(y)].append((x0, x1))

    def segment_at(self, y, x):
        for x0, x1 in self.segments.get(y, []):
            if x0 <= x < x1:
                return x0, x1
        return None

    def fits(self, y, x0, x1, clear=()):
        segment = self.segment_at(y, x0)
        if segment is None or x1 > segment[1]:
            return False
        if not all(x1 <= b0 or x0 >= b1 for b0, b1 in self.blocked[y]):
            return False
        return all(c1 <= b0 or c0 >= b1 for c0, c1 in clear for b0, b1 in self.straps[y])


def line_widths(layout, lines):
    return [sum(layout["masters"][kind][1] for kind in line) for line in lines]


def m2_spans(layout, line, x):
    """Spans of the cells with M2 shapes in a line that starts at x."""
    spans = []
    for kind in line:
        _, width, m2 = layout["masters"][kind]
        if m2:
            spans.append((x, x + width))
        x += width
    return spans


def merged_macros(macros, gap):
    """Macros side by side with less than gap between them, as one outline.

    A cell in the channel between two such macros would otherwise be moved from one halo into
    the other, and stay in a channel where no cluster fits."""
    boxes = [list(box) for box in macros]
    merged = True
    while merged:
        merged = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                overlap_y = a[1] < b[3] and b[1] < a[3]
                apart = max(a[0], b[0]) - min(a[2], b[2])
                if overlap_y and apart < gap:
                    boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[second]
                    merged = True
                    break
            if merged:
                break
    return boxes


def place_cluster(rows, layout, target, lines, reach):
    """Nearest spot to target where both lines fit on two adjacent rows."""
    tx, ty = target
    widths = line_widths(layout, lines)
    span = max(widths)
    site = rows.site
    order = numpy.argsort(numpy.abs(rows.ys + rows.height - ty))
    best = None
    for index in order[:200]:
        y = int(rows.ys[index])
        upper = y + rows.height
        if upper not in rows.segments:
            continue
        dy = abs(upper - ty)
        if best is not None and dy >= best[0]:
            break
        for step in range(0, int(reach / site), 4):
            for sign in (1, -1) if step else (1,):
                x = (int(tx - span / 2) // site + sign * step) * site
                dx = abs(x + span / 2 - tx)
                if best is not None and dx + dy >= best[0]:
                    continue
                if (rows.fits(y, x, x + widths[0], m2_spans(layout, lines[0], x)) and
                        rows.fits(upper, x, x + widths[1], m2_spans(layout, lines[1], x))):
                    best = (dx + dy, x, y)
    if best is None:
        return None
    _, x, y = best
    cells = []
    for line, row_y in zip(lines, (y, y + rows.height)):
        cursor = x
        for kind in line:
            width = layout["masters"][kind][1]
            cells.append((kind, cursor, row_y, width))
            cursor += width
        rows.blocked[row_y].append((x, cursor))
    return cells


def segment_width(rows, x, y):
    index = numpy.argmin(numpy.abs(rows.ys - y))
    segment = rows.segment_at(int(rows.ys[index]), x)
    return 0 if segment is None else segment[1] - segment[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--tile", type=float, default=16.0, help="um")
    parser.add_argument("--dense", type=float, default=0.6, help="cell area over row area")
    parser.add_argument("--reach", type=float, default=16.0, help="um, at insertion")
    parser.add_argument("--keepout", type=float, default=2.5, help="um from a macro")
    parser.add_argument("--halo", type=float, default=1.08, help="um of macro halo")
    parser.add_argument("--narrow", type=float, default=12.0, help="um of row for a full cluster")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    dbu = layout["dbu"]
    rows = Rows(layout, int(args.keepout * dbu))
    cells = numpy.array(layout["cells"], dtype=float)
    if len(cells) == 0:
        sys.exit("spare_plan: no placed cells")
    centers = numpy.column_stack(((cells[:, 0] + cells[:, 2]) / 2, (cells[:, 1] + cells[:, 3]) / 2))
    areas = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])

    # Global placement leaves some cells over the macros, where legalization takes them to the
    # nearer side, so they count there.
    halo = int(args.halo * dbu)
    core_x0, _, core_x1, _ = layout["core"]
    for mx0, my0, mx1, my1 in merged_macros(layout["macros"], 2 * halo + 2 * rows.site):
        inside = ((centers[:, 0] > mx0 - halo) & (centers[:, 0] < mx1 + halo) &
                  (centers[:, 1] > my0 - halo) & (centers[:, 1] < my1 + halo))
        left, right = mx0 - halo - rows.site, mx1 + halo + rows.site
        to_left = numpy.abs(centers[:, 0] - left) < numpy.abs(centers[:, 0] - right)
        to_left = (to_left & (left > core_x0)) | (right >= core_x1)
        centers[inside & to_left, 0] = left
        centers[inside & ~to_left, 0] = right
    tile = args.tile * dbu
    reach = args.reach * dbu
    x0, y0, x1, y1 = layout["core"]

    # row area of each tile
    row_area = {}
    for rx0, ry0, rx1, _ in layout["rows"]:
        for tx in range(int((rx0 - x0) // tile), int((rx1 - 1 - x0) // tile) + 1):
            left = max(rx0, x0 + tx * tile)
            right = min(rx1, x0 + (tx + 1) * tile)
            key = (tx, int((ry0 - y0) // tile))
            row_area[key] = row_area.get(key, 0.0) + (right - left) * rows.height

    # targets: the centroid of each tile's cells, two in a dense tile
    keys = ((centers[:, 0] - x0) // tile).astype(int), ((centers[:, 1] - y0) // tile).astype(int)
    targets = []
    dense_tiles = 0
    for key in sorted(set(zip(*keys))):
        members = (keys[0] == key[0]) & (keys[1] == key[1])
        density = areas[members].sum() / max(row_area.get(key, 0.0), 1.0)
        points = centers[members]
        if density >= args.dense and len(points) > 1:
            dense_tiles += 1
            middle = numpy.median(points[:, 0])
            for half in (points[points[:, 0] < middle], points[points[:, 0] >= middle]):
                if len(half):
                    targets.append(half.mean(axis=0))
        else:
            targets.append(points.mean(axis=0))

    clusters = []
    nearest = numpy.full(len(centers), numpy.inf)

    def add(target):
        width = segment_width(rows, target[0], target[1])
        lines = FULL if width >= args.narrow * dbu else SMALL
        placed = place_cluster(rows, layout, target, lines, 25.0 * dbu)
        if placed is None:
            return False
        clusters.append(placed)
        # distance to a cluster: to its farthest member, so that every kind lies within it
        far = numpy.zeros(len(centers))
        for _, cx, cy, cw in placed:
            far = numpy.maximum(far, numpy.abs(centers[:, 0] - (cx + cw / 2)) +
                                numpy.abs(centers[:, 1] - (cy + rows.height / 2)))
        numpy.minimum(nearest, far, out=nearest)
        return True

    for target in targets:
        add(target)
    first = len(clusters)

    # Cells still out of reach get a cluster at the centre of their densest group.
    failed = 0
    while True:
        out = numpy.nonzero(nearest > reach)[0]
        if len(out) == 0:
            break
        points = centers[out]
        sample = points[:: max(1, len(points) // 400)]
        counts = [(numpy.abs(points - point).sum(axis=1) < 8 * dbu).sum() for point in sample]
        target = sample[int(numpy.argmax(counts))]
        if not add(target):
            failed += 1
            nearest[numpy.abs(centers - target).sum(axis=1) < dbu] = 0
            if failed > 20:
                sys.exit("spare_plan: no room for clusters near %d cells" % len(out))
    if failed:
        sys.exit(f"spare_plan: {failed} clusters found no room")

    with open(args.output, "w") as handle:
        for number, placed in enumerate(clusters):
            seen = {}
            for kind, cx, cy, _ in placed:
                if kind == "tie":
                    name = f"spare_c{number:03d}_tie"
                else:
                    name = f"spare_c{number:03d}_{kind}{seen.get(kind, 0)}"
                    seen[kind] = seen.get(kind, 0) + 1
                handle.write(f"{name} {layout['masters'][kind][0]} {cx} {cy} {rows.orient[cy]}\n")
    full = sum(1 for placed in clusters if len(placed) == sum(map(len, FULL)))
    count = sum(len(placed) for placed in clusters)
    area = sum(width * rows.height for placed in clusters for _, _, _, width in placed) / dbu / dbu
    print(f"spare_plan: {len(clusters)} clusters ({full} full, {len(clusters) - full} small; {first} from "
          f"{len(targets)} tile targets, {dense_tiles} dense tiles), {count} cells, {area:.1f} um2, "
          f"every one of {len(centers)} cells within {args.reach} um")


if __name__ == "__main__":
    main()
