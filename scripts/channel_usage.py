#!/usr/bin/env python3
"""Global-route use of M4 to M7 in the pin channels between facing macros, from GCell dumps."""
import argparse
import sys

LAYERS = ("M4", "M5", "M6", "M7")


def read_dump(path):
    """GCell grid, macros and the usage lines of one dump of tools/gcell_usage.sh."""
    grid_x = grid_y = None
    macros = []
    usage = []
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "grid_x":
                grid_x = [int(v) for v in fields[1].split()]
            elif fields[0] == "grid_y":
                grid_y = [int(v) for v in fields[1].split()]
            elif fields[0] == "macro":
                macros.append(tuple(int(v) for v in fields[3:7]))
            elif fields[0] == "usage":
                usage.append((fields[1], int(fields[3]), int(fields[4]), float(fields[5]), float(fields[6])))
            elif fields[0] == "end":
                ended = int(fields[1]) == len(usage)
    if not grid_x or not grid_y or not macros or not ended:
        sys.exit(f"channel_usage: {path} is not a whole GCell dump")
    return grid_x, grid_y, macros, usage


def channels(macros, low, high, dbu):
    """Boxes between two macros that face each other across low to high um. The pieces of one
    channel, between a column of macros and the macros facing it, join across gaps of up to
    4 um between them."""
    found = []
    for wx0, wy0, wx1, wy1 in macros:
        for ex0, ey0, ex1, ey1 in macros:
            gap = (ex0 - wx1) / dbu
            if low <= gap <= high and ey0 < wy1 and ey1 > wy0:
                found.append((wx1, max(wy0, ey0), ex0, min(wy1, ey1)))
    joined = []
    for box in sorted(set(found)):
        last = joined[-1] if joined else None
        if last and last[0] == box[0] and last[2] == box[2] and box[1] - last[3] <= 4.0 * dbu:
            joined[-1] = (last[0], last[1], last[2], max(last[3], box[3]))
        else:
            joined.append(box)
    return joined


def channel_use(path, low, high, dbu):
    grid_x, grid_y, macros, usage = read_dump(path)
    boxes = channels(macros, low, high, dbu)
    if not boxes:
        sys.exit(f"channel_usage: {path} holds no pin channel")
    # A GCell belongs to a channel when its centre lies inside
    centre_x = [(a + b) / 2 for a, b in zip(grid_x, grid_x[1:] + [grid_x[-1] + (grid_x[-1] - grid_x[-2])])]
    centre_y = [(a + b) / 2 for a, b in zip(grid_y, grid_y[1:] + [grid_y[-1] + (grid_y[-1] - grid_y[-2])])]
    totals = {box: {layer: [0, 0] for layer in LAYERS} for box in boxes}
    for layer, x, y, capacity, used in usage:
        if layer not in LAYERS:
            continue
        for box in boxes:
            if box[0] <= centre_x[x] < box[2] and box[1] <= centre_y[y] < box[3]:
                totals[box][layer][0] += capacity
                totals[box][layer][1] += used
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+", help="NAME=DUMP, one for each layout")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--low", type=float, default=4.0, help="narrowest channel, um")
    parser.add_argument("--high", type=float, default=12.0, help="widest channel, um")
    args = parser.parse_args()

    runs = []
    for item in args.dumps:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"channel_usage: give NAME=DUMP, not {item}")
        runs.append((name, channel_use(path, args.low, args.high, args.dbu)))
    boxes = list(runs[0][1])
    for name, totals in runs[1:]:
        if list(totals) != boxes:
            sys.exit(f"channel_usage: the channels of {name} differ from those of {runs[0][0]}")

    print(f"{'channel (um)':34} {'layer':6} " + "  ".join(f"{name:>22}" for name, _ in runs))
    for box in boxes:
        label = f"x {box[0] / args.dbu:.2f}-{box[2] / args.dbu:.2f}, y {box[1] / args.dbu:.2f}-{box[3] / args.dbu:.2f}"
        for layer in LAYERS + ("M4-M7",):
            cells = []
            for _, totals in runs:
                if layer == "M4-M7":
                    capacity = sum(totals[box][l][0] for l in LAYERS)
                    used = sum(totals[box][l][1] for l in LAYERS)
                else:
                    capacity, used = totals[box][layer]
                cells.append(f"{used:7.0f} of {capacity:7.0f} {100.0 * used / capacity if capacity else 0.0:5.1f}%")
            print(f"{label:34} {layer:6} " + "  ".join(f"{c:>22}" for c in cells))
            label = ""


if __name__ == "__main__":
    main()
