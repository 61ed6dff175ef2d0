#!/usr/bin/env python3
"""Hand-off views of ripple_fpe against the routed block: supply pins, obstructions, Liberty, die SDC."""
import argparse
import json
import csv
import hashlib
import re
import sys

failures = 0


def result(ok, item, detail, samples=()):
    global failures
    samples = list(samples)
    tail = f"; {'; '.join(samples[:10])}" if samples else ""
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}{tail}")
    if not ok:
        failures += 1


def inside(box, outer, slack=0.0005):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and
            box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


# LEF view

def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    port = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "ports": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "PORT" and pin:
                port = []
                pins[pin]["ports"].append(port)
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(v) for v in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif port is not None:
                    port.append((layer, box))
            elif words[0] == "END":
                if len(words) == 1 and in_obs:
                    in_obs = False
                elif len(words) == 1 and port is not None:
                    port = None
                elif len(words) == 2 and words[1] == pin:
                    pin = None
    if size is None:
        sys.exit(f"check_views: no SIZE in {path}")
    return size, pins, obstructions


# routed DEF: die, M9 straps, and every layer that wires, vias and placed masters use

def read_def(path, tech_vias):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    layers = set()
    masters = set()
    generated_vias = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (0.0, 0.0, (values[2] - values[0]) / units, (values[3] - values[1]) / units)
            elif re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS":
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    via_name = start.group(1)
                if match:
                    generated_vias[via_name] = set(match.groups())
                for layer in re.findall(r"\+ RECT (\S+)", line):
                    generated_vias.setdefault(via_name, set()).add(layer)
            elif section == "COMPONENTS":
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    masters.add(match.group(1))
            elif section == "PINS":
                for layer in re.findall(r"\+ LAYER (\S+)", line):
                    layers.add(layer)
            elif section in ("SPECIALNETS", "NETS"):
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", line):
                    layers.add(layer)
                for via in re.findall(r"\)\s+([A-Za-z]\w*)", line):
                    if via in generated_vias:
                        layers |= generated_vias[via]
                    elif via in tech_vias:
                        layers |= tech_vias[via]
                    elif via not in ("RECT", "MASK", "VIRTUAL"):
                        sys.exit(f"check_views: via {via} of the routed DEF is in no LEF")
                if section == "SPECIALNETS":
                    wire = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                    if wire and net in straps:
                        width, x0, y0, x1, y1 = wire.groups()
                        x0, y0 = int(x0), int(y0)
                        x1 = x0 if x1 == "*" else int(x1)
                        y1 = y0 if y1 == "*" else int(y1)
                        half = int(width) / 2
                        straps[net].append(((min(x0, x1) - half) / units, min(y0, y1) / units,
                                            (max(x0, x1) + half) / units, max(y0, y1) / units))
    if die is None:
        sys.exit(f"check_views: no DIEAREA in {path}")
    return die, straps, layers, masters


def read_tech(paths):
    """Via definitions and every master's layers, from the technology and cell LEFs."""
    vias = {}
    master_layers = {}
    for path in paths:
        via = None
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and not line.startswith(" "):
                    via = words[1]
                    vias[via] = set()
                elif words[0] == "MACRO":
                    macro = words[1]
                    master_layers[macro] = set()
                elif words[0] == "LAYER" and len(words) >= 2:
                    if via:
                        vias[via].add(words[1])
                    elif macro:
                        master_layers[macro].add(words[1])
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == via:
                        via = None
                    elif words[1] == macro:
                        macro = None
    return vias, master_layers


def read_sources(path):
    points = {"VDD": [], "VSS": []}
    rail = None
    header = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") and "bumps" in line:
                header = line.strip("# \n")
            start = re.match(r"\s*sources\.(\w+)\s*=", line)
            if start:
                rail = start.group(1)
            for layer, x, y in re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', line):
                points[rail].append((layer, float(x), float(y)))
    return points, header


# Liberty

def lib_groups(path):
    """Header attributes, and each pin's capacitance and timing groups with their tables."""
    header = {}
    pins = {}
    stack = []
    table = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            opener = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', stripped)
            kinds = [kind for kind, _ in stack]
            if opener:
                kind, name = opener.groups()
                stack.append((kind, name))
                if kind == "pin" and "cell" in kinds:
                    pins[name] = {"timing": [], "capacitance": None}
                elif kind == "timing":
                    pin = next(n for k, n in reversed(stack) if k == "pin")
                    pins[pin]["timing"].append({"related": None, "type": None, "early": False, "tables": {}})
                elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") and "timing" in kinds:
                    pin = next(n for k, n in reversed(stack) if k == "pin")
                    table = [kind, name, []]
                    pins[pin]["timing"][-1]["tables"][kind] = table
            elif stack:
                top = stack[-1][0]
                if top == "library":
                    attribute = re.match(r"(nom_\w+)\s*:\s*([-\d.]+)", stripped)
                    if attribute:
                        header[attribute.group(1)] = float(attribute.group(2))
                voltage = re.match(r'voltage_map\("(\w+)",\s*([-\d.]+)\)', stripped)
                if voltage and top == "library":
                    header[f"voltage_{voltage.group(1)}"] = float(voltage.group(2))
                if top == "pin" and "cell" in kinds:
                    pin = stack[-1][1]
                    capacitance = re.match(r"capacitance\s*:\s*([-\d.]+)", stripped)
                    if capacitance and pins[pin]["capacitance"] is None:
                        pins[pin]["capacitance"] = float(capacitance.group(1))
                if top == "timing":
                    pin = next(n for k, n in reversed(stack) if k == "pin")
                    group = pins[pin]["timing"][-1]
                    field = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', stripped)
                    if field and field.group(1) == "sdf_cond":
                        group["early"] = True
                    elif field:
                        group["related" if field.group(1) == "related_pin" else "type"] = field.group(2).strip()
                if table is not None and top == table[0]:
                    table[2] += [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', stripped)]
            if stripped.startswith("}") and stack:
                closed = stack.pop()
                if table is not None and closed[0] == table[0]:
                    table = None
    if not pins:
        sys.exit(f"check_views: no pins read from {path}")
    return header, pins


def lib_templates(path):
    templates = {}
    name = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"\s*lu_table_template\((\w+)\)", line)
            if start:
                name = start.group(1)
                templates[name] = {}
            elif name:
                index = re.match(r'\s*index_(\d)\("([^"]+)"\)', line)
                if index:
                    templates[name][int(index.group(1))] = [float(v) for v in index.group(2).split(",")]
                if line.strip().startswith("}"):
                    name = None
    return templates


def lookup_load(table, template, load):
    """Delay at zero input slew and a total load, interpolated linearly in the load."""
    loads = template[2]
    row = table[0]
    if load <= loads[0]:
        upper = 1
    else:
        upper = next((k for k, value in enumerate(loads) if value >= load), len(loads) - 1)
    lower = upper - 1
    share = (load - loads[lower]) / (loads[upper] - loads[lower])
    return row[lower] + share * (row[upper] - row[lower])


def kit_pin_cap(path, cell, pin):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    block = text[start:text.find("cell (", start + 10)]
    match = re.search(rf"pin \({pin}\)\s*\{{.*?\bcapacitance : ([\d.]+);", block, re.S)
    if start < 0 or not match:
        sys.exit(f"check_views: no {cell}/{pin} capacitance in {path}")
    return float(match.group(1))


def kit_nominals(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(nom_\w+)\s*:\s*([-\d.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            if len(values) == 3:
                break
    return values


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            hashed.update(chunk)
    return hashed.hexdigest()


def netlist_ports(path):
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    ports |= {f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def def_pins(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if match and "USE POWER" not in line and "USE GROUND" not in line:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lefs", nargs="+", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--grid-sources", required=True, help="feed points that the grid script wrote for this layout")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--kit-slow", required=True)
    parser.add_argument("--kit-fast", required=True)
    parser.add_argument("--flat-slow", required=True)
    parser.add_argument("--flat-fast", required=True)
    parser.add_argument("--flop", required=True, help="the wrapper's capture register, CELL/PIN")
    parser.add_argument("--derate", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--die-sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", required=True, help="design.json, whose clock periods the die SDC carries")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--copies", nargs="+", required=True, help="VIEW=SOURCE pairs that must be equal")
    args = parser.parse_args()

    tech_vias, master_layers = read_tech(args.tech_lefs)
    size, pins, obstructions = read_lef(args.lef)
    die, straps, used, masters = read_def(args.def_file, tech_vias)
    for master in masters:
        if master not in master_layers:
            sys.exit(f"check_views: master {master} of the routed DEF is in no LEF given")
        used |= master_layers[master]

    # the large views and the constraints are the routed block's own files
    differing = []
    for pair in args.copies:
        view, source = pair.split("=")
        if digest(view) != digest(source):
            differing.append(f"{view} differs from {source}")
    result(not differing, "view_copies", f"{len(args.copies)} views equal the routed block's files or the "
           f"committed constraints", differing)

    import klayout.db
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    outline = (box.left, box.bottom, box.right, box.top) if box else None
    result(tops == ["ripple_fpe"] and outline is not None and all(abs(a - b) < 0.0005 for a, b in zip(outline, die)),
           "gds_outline", f"{len(tops)} top cells ({', '.join(tops[:3])}), extent {outline}, die {die}")

    ported = netlist_ports(args.netlist)
    pinned = def_pins(args.def_file)
    result(ported == pinned, "netlist_ports", f"{len(ported)} ports in the netlist, {len(pinned)} signal pins in "
           f"the routed DEF", sorted(ported ^ pinned))

    # supply pins
    points, header = read_sources(args.sources)
    grid_points, _ = read_sources(args.grid_sources)
    result(points == grid_points, "supply_sources",
           f"sign-off's sources hold {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points, "
           f"{'equal to' if points == grid_points else 'not equal to'} those the grid script wrote for this layout")

    rects = {}
    ports = {}
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if rail not in pins or pins[rail]["use"] != use:
            result(False, "lef_supply_pins", f"no {rail} pin of use {use}")
            continue
        ports[rail] = pins[rail]["ports"]
        rects[rail] = [(layer, box) for port in ports[rail] for layer, box in port]
    if sorted(ports) != ["VDD", "VSS"]:
        print(f"check_views: {failures} failed")
        sys.exit(1)

    wrong_layer = [f"{rail} {box} on {layer}" for rail in rects for layer, box in rects[rail] if layer != "M9"]
    result(not wrong_layer, "lef_supply_layer", f"{sum(len(v) for v in rects.values())} supply rectangles on M9",
           wrong_layer)

    off_strap = [f"{rail} {box}" for rail in rects for _, box in rects[rail]
                 if not any(inside(box, strap) for strap in straps[rail])]
    result(not off_strap, "lef_supply_straps",
           f"every supply rectangle lies on an M9 strap of its rail in the routed DEF "
           f"({len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps)", off_strap)

    # Feed points are the sites' own: each lies in one rectangle of its rail, and each
    # rectangle holds feed points
    stray = []
    empty = []
    for rail in rects:
        other = "VSS" if rail == "VDD" else "VDD"
        for layer, x, y in points[rail]:
            holders = [box for _, box in rects[rail] if inside((x, y, x, y), box)]
            if len(holders) != 1:
                stray.append(f"{rail} point ({x}, {y}) in {len(holders)} rectangles")
            if any(inside((x, y, x, y), box) for _, box in rects[other]):
                stray.append(f"{rail} point ({x}, {y}) in a {other} rectangle")
        for _, box in rects[rail]:
            if not any(inside((x, y, x, y), box) for _, x, y in points[rail]):
                empty.append(f"{rail} {box}")
    result(not stray and not empty, "lef_supply_sites",
           f"each of the {len(points['VDD']) + len(points['VSS'])} feed points lies in exactly one supply "
           f"rectangle of its rail, and every rectangle holds feed points", stray + empty)

    # One port a bump: its sites span one pad, the pads stand on the pitch
    bad_pads = []
    centres = {}
    for rail in ports:
        centres[rail] = []
        for port in ports[rail]:
            boxes = [box for _, box in port]
            x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
            clipped = y0 <= die[1] + 0.001 or y1 >= die[3] - 0.001
            if len({(b[1], b[3]) for b in boxes}) != 1 or (not clipped and abs((y1 - y0) - args.pad) > 0.001):
                bad_pads.append(f"{rail} port at y {y0:.3f} to {y1:.3f} is no {args.pad:g} um pad")
            if x1 - x0 > args.pad + 0.001:
                bad_pads.append(f"{rail} port at x {x0:.3f} to {x1:.3f} is wider than a pad")
            centres[rail].append(((x0 + x1) / 2, (y0 + y1) / 2))
    ys = sorted({round(y, 3) for rail in centres for _, y in centres[rail]})
    steps = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
    if steps != {round(args.pitch, 3)}:
        bad_pads.append(f"pad rows at {ys}, not {args.pitch:g} um apart")
    count = re.match(r"(\d+) x (\d+) bumps", header)
    expected = int(count.group(1)) * int(count.group(2)) if count else None
    found = len(ports["VDD"]) + len(ports["VSS"])
    if expected != found:
        bad_pads.append(f"{found} supply ports for the {header or 'unknown'} array")
    result(not bad_pads, "lef_supply_pads",
           f"{len(ports['VDD'])} VDD and {len(ports['VSS'])} VSS ports, one a bump, each one {args.pad:g} um "
           f"pad high, rows {args.pitch:g} um apart ({header})", bad_pads)

    # bump map against the view's ports
    with open(args.bumps) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    mismatched = []
    for rail in ports:
        mapped = sorted(tuple(sorted(tuple(float(v) for v in site.split(":")) for site in row["m9_sites_um"].split()))
                        for row in rows if row["rail"] == rail)
        viewed = sorted(tuple(sorted(box for _, box in port)) for port in ports[rail])
        if mapped != viewed:
            mismatched.append(f"{rail}: {len(mapped)} bumps in the map, {len(viewed)} ports in the view, sites differ")
    for row in rows:
        box = tuple(float(row[k]) for k in ("pad_x0_um", "pad_y0_um", "pad_x1_um", "pad_y1_um"))
        centre = (float(row["centre_x_um"]), float(row["centre_y_um"]))
        half = float(row["pad_um"]) / 2
        nominal = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
        expected_box = (max(nominal[0], die[0]), max(nominal[1], die[1]), min(nominal[2], die[2]), min(nominal[3], die[3]))
        if any(abs(a - b) > 0.001 for a, b in zip(box, expected_box)):
            mismatched.append(f"bump {row['site']} pad {box} is not its {row['pad_um']} um pad clipped at the die")
    result(not mismatched, "bump_map", f"{len(rows)} bumps, each pad and its M9 sites as in the view", mismatched)

    # obstructions over every layer that the block uses
    die_box = (0.0, 0.0, size[0], size[1])
    uncovered = [layer for layer in sorted(used)
                 if not any(inside(die_box, box) for box in obstructions.get(layer, []))]
    result(not uncovered, "lef_obstructions",
           f"{len(used)} layers used by wires, vias, pins and cells ({' '.join(sorted(used))}), each obstructed "
           f"over the whole {size[0]:g} x {size[1]:g} um", [f"{layer} not covered" for layer in uncovered])

    # Liberty: corner, order of the corners, clock port without a driver
    views = {}
    for corner, lib, kit in (("SS", args.slow_lib, args.kit_slow), ("FF", args.fast_lib, args.kit_fast)):
        header_values, lib_pins = lib_groups(lib)
        views[corner] = (header_values, lib_pins, lib_templates(lib))
        nominal = kit_nominals(kit)
        differing = [f"{key} {header_values.get(key)} against the kit's {value}" for key, value in nominal.items()
                     if header_values.get(key) is None or abs(header_values[key] - value) > 1e-6]
        if abs(header_values.get("voltage_VDD", -1) - nominal.get("nom_voltage", -2)) > 1e-6:
            differing.append(f"VDD map {header_values.get('voltage_VDD')}")
        arcs = sum(len(p["timing"]) for p in lib_pins.values())
        result(not differing and arcs > 0, f"liberty_corner_{corner}",
               f"{lib}: nom_process {header_values.get('nom_process')}, nom_temperature "
               f"{header_values.get('nom_temperature')}, nom_voltage {header_values.get('nom_voltage')}, "
               f"as the kit's {corner} library; {arcs} timing groups", differing)

    slow_pins, fast_pins = views["SS"][1], views["FF"][1]
    compared = 0
    inverted = []
    for pin, entry in slow_pins.items():
        if pin not in fast_pins:
            inverted.append(f"{pin} missing from the fast view")
            continue
        slow_groups = {(g["related"], g["type"], g["early"]): g for g in entry["timing"]}
        fast_groups = {(g["related"], g["type"], g["early"]): g for g in fast_pins[pin]["timing"]}
        for key, group in slow_groups.items():
            if key not in fast_groups:
                inverted.append(f"{pin} {key} missing from the fast view")
                continue
            for kind in ("cell_rise", "cell_fall"):
                if kind in group["tables"] and kind in fast_groups[key]["tables"]:
                    slow_value = group["tables"][kind][2][0][0]
                    fast_value = fast_groups[key]["tables"][kind][2][0][0]
                    compared += 1
                    if slow_value <= fast_value:
                        inverted.append(f"{pin} {key[1]} {kind} {slow_value} ps slow, {fast_value} ps fast")
    result(compared > 0 and not inverted, "liberty_slow_over_fast",
           f"{compared} delay tables, each slower in the slow view at its first entry", inverted)

    # Clock-to-output arcs at the flat run's load against the flat arrivals. The die's clock
    # port is ideal there, so a driving cell counted into the view shows as a constant excess.
    cell, flop_pin = args.flop.split("/")
    excess = []
    summary = []
    for corner, flat_path, kit in (("SS", args.flat_slow, args.kit_slow), ("FF", args.flat_fast, args.kit_fast)):
        _, lib_pins, templates = views[corner]
        load = kit_pin_cap(kit, cell, flop_pin)
        with open(flat_path) as handle:
            flat = {row["port"]: row for row in csv.DictReader(handle)}
        differences = []
        for port, row in flat.items():
            if row["direction"] != "out" or row["setup_arrival"] == "-":
                continue
            if port not in lib_pins:
                excess.append(f"{corner} {port} has no pin in the view")
                continue
            late = [g for g in lib_pins[port]["timing"]
                    if g["type"] == "rising_edge" and g["related"] == row["clock"] and not g["early"]]
            if not late:
                excess.append(f"{corner} {port} has no late clock-to-output arc from {row['clock']}")
                continue
            total = lib_pins[port]["capacitance"] + load
            kind = "cell_rise" if row["setup_edge"] == "rise" else "cell_fall"
            delay = max(lookup_load(group["tables"][kind][2], templates[group["tables"][kind][1]], total)
                        for group in late)
            difference = args.derate * delay - float(row["setup_arrival"])
            differences.append((difference, port))
            if abs(difference) > args.tolerance:
                excess.append(f"{corner} {port}: view {args.derate * delay:.1f} ps, flat {float(row['setup_arrival']):.1f} ps")
        if not differences:
            excess.append(f"{corner}: no output of the flat run to compare")
            continue
        worst = max(differences, key=lambda item: abs(item[0]))
        mean = sum(d for d, _ in differences) / len(differences)
        summary.append(f"{corner} {len(differences)} outputs, mean {mean:+.1f} ps, worst {worst[0]:+.1f} ps ({worst[1]})")
    result(not excess, "liberty_clock_driver",
           f"late clock-to-output arcs of the flat run's edge at an ideal clock pin and the register load, times the die's "
           f"{args.derate:g} derate, against the flat arrivals within {args.tolerance:g} ps: {'; '.join(summary)}",
           excess)

    # die-level SDC against the specification's clocks and port budgets
    limits = open(args.limits).read()
    periods = {}
    for block in re.split(r"\[\[timing\.clock\]\]", limits)[1:]:
        names = re.findall(r'"(\w+)"', re.search(r"name\s*=\s*\[([^\]]*)\]", block).group(1))
        modes = re.search(r"modes\s*=\s*\[([^\]]*)\]", block).group(1)
        if "func" in modes:
            period = float(re.search(r"period_ns\s*=\s*([\d.]+)", block).group(1)) * 1000
            hold, setup = (float(v) * 1000 for v in re.search(r"uncertainty_ns\s*=\s*\[([\d.]+),\s*([\d.]+)\]",
                                                               block).groups())
            for name in names:
                periods[name] = (period, setup, hold)
    # The die SDC carries the grade's period from design.json, which the specification's period
    # bounds from above.
    wrong = []
    design_clocks = {clock["port"]: clock["period_ns"] * 1000 for clock in json.load(open(args.design))["clocks"]}
    for name, (longest, setup, hold) in list(periods.items()):
        if name not in design_clocks:
            wrong.append(f"{name} has no period in {args.design}")
            continue
        if design_clocks[name] > longest + 0.05:
            wrong.append(f"{name} period {design_clocks[name]:g} in {args.design}, over the specification's {longest:g}")
        periods[name] = (design_clocks[name], setup, hold)
    sdc = open(args.die_sdc).read()
    for name, (period, setup, hold) in periods.items():
        found = re.search(rf"create_clock -name {name} -period ([\d.]+)", sdc)
        if not found or abs(float(found.group(1)) - period) > 0.05:
            wrong.append(f"{name} period {found.group(1) if found else 'missing'}, the design's {period:g}")
        for kind, value in (("setup", setup), ("hold", hold)):
            found = re.search(rf"set_clock_uncertainty -{kind} ([\d.]+) \[get_clocks {name}\]", sdc)
            if not found or abs(float(found.group(1)) - value) > 0.05:
                wrong.append(f"{name} {kind} uncertainty {found.group(1) if found else 'missing'}, the specification's {value:g}")
    budgets = {}
    for block in re.split(r"\[\[timing\.port\]\]", limits)[1:]:
        if 'modes = ["func"]' not in block:
            continue
        names = re.findall(r'"([^"]+)"', re.search(r"name\s*=\s*\[([^\]]*)\]", block).group(1))
        share = re.search(r"input_ns\s*=\s*\[[\d.]+,\s*([\d.]+)\]", block)
        percent = re.search(r"input_pct\s*=\s*\[[\d.]+,\s*([\d.]+)\]", block)
        for name in names:
            budgets[name] = ("ns", float(share.group(1)) * 1000) if share else ("pct", float(percent.group(1)))
    checked = 0
    for line in sdc.splitlines():
        match = re.match(r"\s*set_(output|input)_delay -clock (\w+) -(max|min) ([-\d.]+) \[fpe_pins \$instance (.*)\]$", line)
        if not match:
            continue
        _, clock, bound, value, names = match.groups()
        first = re.findall(r"\{([^{}]+)\}|([\w\[\]*]+)", names.strip("{}"))[0]
        port = first[0] or first[1]
        rule = next((budgets[pattern] for pattern in budgets
                     if re.fullmatch(pattern.replace("*", ".*"), port.replace("[", "").replace("]", ""))), None)
        if rule is None:
            wrong.append(f"{port} has no budget in the specification")
            continue
        period = periods[clock][0]
        budget = rule[1] if rule[0] == "ns" else rule[1] / 100 * period
        want = period - budget if bound == "max" else 0.0
        checked += 1
        if abs(float(value) - want) > 0.01:
            wrong.append(f"{port} {bound} {value}, the specification leaves {want:.3f}")
    if "set_case_analysis 0 [fpe_pins $instance scan_en]" not in sdc:
        wrong.append("no functional case analysis on scan_en")
    result(not wrong and checked > 0, "die_sdc",
           f"clocks {', '.join(f'{n} {p[0]:g} ps' for n, p in periods.items())} with their uncertainties, "
           f"{checked} budget lines as the specification's port budgets leave them to the die, scan_en held low",
           wrong)

    print(f"check_views, supply pins, obstructions, Liberty and die SDC: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
