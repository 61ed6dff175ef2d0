#!/usr/bin/env python3
"""Layer-by-layer difference of an ECO's GDS against its base's, for the metals and vias.

Writes one line a layer with the area that differs and its bounding box. Exits 1 when a
layer named by --frozen differs, or when a layer is missing from either file.
"""

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"eco_metal_gds_diff: FAILED, {message}")


def layer_map(lyt):
    with open(lyt) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        if re.fullmatch(r"[MV]\d", name):
            layers[name] = (int(layer), int(datatype))
    if not layers:
        fail(f"no metal or via layer in the layer map of {lyt}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--frozen", default="", help="comma-separated layers that must not differ")
    parser.add_argument("--layers", default="", help="comma-separated layers to compare; default every metal and via")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers = layer_map(args.tech)
    frozen = [name for name in args.frozen.split(",") if name]
    for name in frozen:
        if name not in layers:
            fail(f"frozen layer {name} is not in the layer map")

    if args.layers:
        missing = [name for name in args.layers.split(",") if name not in layers]
        if missing:
            fail(f"layers {', '.join(missing)} are not in the layer map")
        layers = {name: layers[name] for name in args.layers.split(",")}

    layouts = []
    for path in (args.base, args.result):
        layout = kdb.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    lines = []
    failures = []
    for name, (number, datatype) in sorted(layers.items()):
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(None)
                continue
            regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        if regions[0] is None and regions[1] is None:
            continue
        if None in regions:
            failures.append(f"{name} is in one GDS only")
            continue
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        if difference.is_empty():
            line = f"{name:3} ({number}/{datatype}): unchanged, {regions[0].count()} shapes"
        else:
            box = difference.bbox()
            line = (f"{name:3} ({number}/{datatype}): {area:.4f} um2 differs, in "
                    f"({box.left * layouts[0].dbu:.3f}, {box.bottom * layouts[0].dbu:.3f}) to "
                    f"({box.right * layouts[0].dbu:.3f}, {box.top * layouts[0].dbu:.3f}) um")
            if name in frozen:
                failures.append(f"frozen layer {name} differs")
        lines.append(line)
        print(f"eco_metal_gds_diff: {line}", flush=True)
    for failure in failures:
        lines.append(f"FAILED, {failure}")
        print(f"eco_metal_gds_diff: FAILED, {failure}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
