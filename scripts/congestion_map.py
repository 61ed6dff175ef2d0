#!/usr/bin/env python3
"""Congestion map of a global route, drawn from its GCell capacity and usage."""

import argparse
import re
import sys

import numpy as np
import klayout.db as kdb
import klayout.lay as klay

# fill at which each color stop sits
STOPS = [
    (0.25, (0x10, 0x1c, 0x6e)),
    (0.45, (0x1f, 0x78, 0xb4)),
    (0.60, (0x33, 0xa0, 0x2c)),
    (0.75, (0xe6, 0xd2, 0x1e)),
    (0.90, (0xf0, 0x80, 0x10)),
    (1.00, (0xd0, 0x10, 0x10)),
]


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_dump(path):
    header = {}
    macros = []
    usage = []
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind in ("design", "dbu", "die", "grid_x", "grid_y", "log_overflow"):
                    if kind in header:
                        fail(f"{path}:{number}: second {kind} line")
                    header[kind] = fields[1:]
                elif kind == "macro":
                    name, master = fields[1], fields[2]
                    box = [int(value) for value in fields[3:7]]
                    layers = set(fields[7].split(",")) if fields[7] else set()
                    macros.append((name.replace("\\", ""), master, box, layers))
                elif kind == "usage":
                    usage.append((fields[1], int(fields[3]), int(fields[4]), float(fields[5]), float(fields[6])))
                elif kind == "end":
                    ended = int(fields[1])
                else:
                    fail(f"{path}:{number}: unknown line {kind!r}")
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    for kind in ("design", "dbu", "die", "grid_x", "grid_y", "log_overflow"):
        if kind not in header:
            fail(f"{path}: no {kind} line")
    if ended is None or ended != len(usage):
        fail(f"{path}: truncated, {len(usage)} usage lines against end line {ended}")
    if not usage:
        fail(f"{path}: no GCell usage")
    return header, macros, usage


def macro_label(name):
    """Short label of a memory, from its instance name."""
    rules = [
        (r"^u_pred\.g_set\[(\d)\]\.g_bank\[(\d)\]\.u_jmem\.", lambda m: f"j {m[1]}.{m[2]}"),
        (r"^(?:u_pipe(\d)|g_pipe(\d)\.u_pipe\d)\.u_imem\.", lambda m: f"i {m[1] or m[2]}"),
        (r"^u_nbr\.g_pipe\[(\d)\]\.u_list_(hi|lo)\.", lambda m: f"{m[2]} {m[1]}"),
        (r"^u_nbr\.g_pipe\[(\d)\]\.u_count\.", lambda m: f"n{m[1]}"),
        (r"^u_acc\.g_pipe\[(\d)\]\.u_(fx|fy|fz|pot)\.", lambda m: f"{m[2]}{m[1]}"),
    ]
    for pattern, label in rules:
        match = re.match(pattern, name)
        if match:
            return label(match)
    fail(f"no label for macro {name}")


def color(fill):
    """RGB in 0..1 for each fill, white where a GCell overflows."""
    positions = [stop for stop, _ in STOPS]
    rgb = np.empty(fill.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = np.interp(fill, positions, [value[channel] for _, value in STOPS]) / 255.0
    return rgb


def raster(rows, x0, y0, pitch_x, pitch_y):
    """Image of RGB rows, the lowest first, with its lower left corner at (x0, y0)."""
    height, width = rows.shape[:2]
    image = klay.Image(width, height, kdb.DCplxTrans(), *(rows[..., channel].ravel().tolist() for channel in range(3)))
    # An image's matrix places its centre, not its corner.
    image.matrix = kdb.Matrix3d(pitch_x, 0, x0 + width * pitch_x / 2, 0, pitch_y, y0 + height * pitch_y / 2, 0, 0, 1)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="GCell usage dump of the global route")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    header, macros, usage = read_dump(args.dump)
    dbu = int(header["dbu"][0])
    die = [int(value) / dbu for value in header["die"]]
    grid_x = np.array([int(value) for value in header["grid_x"][0].split()]) / dbu
    grid_y = np.array([int(value) for value in header["grid_y"][0].split()]) / dbu
    log_tracks, log_cells = (int(value) for value in header["log_overflow"][:2])

    # capacity and usage by layer
    layers = sorted({entry[0] for entry in usage}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    shape = (len(layers), len(grid_x), len(grid_y))
    capacity = np.zeros(shape)
    used = np.zeros(shape)
    for name, x, y, cap, use in usage:
        if x >= shape[1] or y >= shape[2]:
            fail(f"GCell ({x}, {y}) of {name} is off the grid")
        capacity[layers.index(name), x, y] = cap
        used[layers.index(name), x, y] = use

    # A macro's obstructions fill its lower layers, which are left out of the fill there.
    counted = np.ones(shape, dtype=bool)
    centre_x = (grid_x + np.append(grid_x[1:], die[2])) / 2
    centre_y = (grid_y + np.append(grid_y[1:], die[3])) / 2
    for name, master, box, blocked in macros:
        inside_x = (centre_x > box[0] / dbu) & (centre_x < box[2] / dbu)
        inside_y = (centre_y > box[1] / dbu) & (centre_y < box[3] / dbu)
        for index, layer in enumerate(layers):
            if layer in blocked:
                counted[index][np.ix_(inside_x, inside_y)] = False
    total_capacity = np.where(counted, capacity, 0).sum(axis=0)
    fill = np.where(total_capacity > 0, np.where(counted, used, 0).sum(axis=0) / np.maximum(total_capacity, 1), 0)
    excess = np.maximum(used - capacity, 0)
    overflow = excess.sum(axis=0)

    # figures, and the router's own overflow figure from its log
    tracks = int(excess.sum())
    cells = int((excess > 0).sum())
    print(f"congestion_map: {len(grid_x)} x {len(grid_y)} GCells, layers {' '.join(layers)}")
    for index, layer in enumerate(layers):
        if excess[index].sum() > 0:
            print(f"congestion_map: {layer} overflow {int(excess[index].sum())} tracks in {int((excess[index] > 0).sum())} GCells")
    print(f"congestion_map: overflow {tracks} tracks in {cells} GCell layers, the log {log_tracks} tracks on {log_cells} edges")
    hottest = np.unravel_index(np.argmax(fill), fill.shape)
    print(f"congestion_map: fill median {np.median(fill):.1%}, 99th percentile {np.percentile(fill, 99):.1%}, "
          f"highest {fill.max():.1%} at ({grid_x[hottest[0]]:.2f}, {grid_y[hottest[1]]:.2f}) um")
    if (tracks, cells) != (log_tracks, log_cells):
        fail("the dump's overflow differs from the router's log, so it is not the same global route")

    # heat map as an image, one pixel a GCell; rows run from the bottom
    pitch_x = float(np.median(np.diff(grid_x)))
    pitch_y = float(np.median(np.diff(grid_y)))
    rgb = color(fill)
    rgb[overflow > 0] = 1.0
    rows = np.transpose(rgb, (1, 0, 2))
    heat = raster(rows, grid_x[0], grid_y[0], pitch_x, pitch_y)

    # outlines, labels and legend as layout shapes
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    text = layout.layer(2, 0)
    marker = layout.layer(3, 0)
    generator = kdb.TextGenerator.default_generator()

    def write(string, x, y, height, centred=False):
        region = generator.text(string, layout.dbu, height / generator.dheight())
        if centred:
            box = region.bbox()
            x -= box.width() * layout.dbu / 2
            y -= box.height() * layout.dbu / 2
        top.shapes(text).insert(region.transformed(kdb.Trans(int(round(x * dbu)), int(round(y * dbu)))))

    top.shapes(outline).insert(kdb.DBox(*die))
    for name, master, box, blocked in macros:
        shape_box = kdb.DBox(*(value / dbu for value in box))
        top.shapes(outline).insert(shape_box)
        label_height = min(3.0, shape_box.width() / 4)
        write(macro_label(name), shape_box.center().x, shape_box.center().y, label_height, centred=True)
    for x, y in zip(*np.nonzero(overflow)):
        centre = kdb.DPoint(centre_x[x], centre_y[y])
        top.shapes(marker).insert(kdb.DBox(centre.x - 1.6, centre.y - 1.6, centre.x + 1.6, centre.y + 1.6))

    # color bar east of the die
    bar_x = die[2] + 8
    bar_y0 = die[1] + 40
    bar_height = die[3] - die[1] - 90
    steps = 200
    values = np.linspace(STOPS[0][0], 1.0, steps)
    bar = color(values)
    legend = raster(bar.reshape(steps, 1, 3), bar_x, bar_y0, 8.0, bar_height / steps)
    for tick in (0.25, 0.5, 0.75, 1.0):
        y = bar_y0 + (tick - STOPS[0][0]) / (1.0 - STOPS[0][0]) * bar_height
        write(f"{tick:.0%}", bar_x + 10, y - 1.5, 3.0)
    write("fill", bar_x, bar_y0 + bar_height + 5, 3.2)
    top.shapes(marker).insert(kdb.DBox(bar_x + 2, bar_y0 - 14, bar_x + 6, bar_y0 - 10))
    write("overflow", bar_x + 10, bar_y0 - 13.5, 3.0)
    write(f"{tracks} tracks", bar_x, bar_y0 - 21, 3.0)
    write(f"{cells} GCells", bar_x, bar_y0 - 26, 3.0)
    design, database = header["design"][:2]
    write(f"{design} global route, {database}, fill by GCell", die[0] + 2, die[3] + 3, 3.6)
    write("fill is used tracks over capacity on M2 to M7 (M5 to M7 over macros), reserve and blockages as used",
          die[0] + 2, die[1] - 7, 2.6)
    write("j s.b j-record set s bank b   i p i-record   hi lo p lists   n p count   fx fy fz pot p accumulators",
          die[0] + 2, die[1] - 12.5, 2.6)

    view.select_cell(top.cell_index(), index)
    view.add_missing_layers()
    for node in view.each_layer():
        source = node.source_layer
        node.dither_pattern = 1
        node.width = 1
        node.fill_color = node.frame_color = 0xffffff
        if source == 2:
            node.dither_pattern = 0
        elif source == 3:
            node.width = 2
            node.frame_color = 0xff40ff
    view.insert_image(heat)
    view.insert_image(legend)
    view.max_hier()
    area = kdb.DBox(die[0] - 2, die[1] - 15, bar_x + 30, die[3] + 9)
    view.zoom_box(area)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
