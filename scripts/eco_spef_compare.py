#!/usr/bin/env python3
"""Wire resistance and ground capacitance of a metal-only ECO's SPEF against its base's."""

import argparse
import math
import sys
from collections import defaultdict

# values of the SPEF unit keywords, in ohms and in femtofarads
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0}

HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
NAME_SECTIONS = {"*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*PHYSICAL_PORTS"}


class InputError(Exception):
    pass


def plain(name):
    """A name without the escapes that DEF and SPEF put before special characters."""
    return name.replace("\\", "")


# SPEF

class Net:
    __slots__ = ("resistance", "ground", "pins")

    def __init__(self):
        self.resistance = 0.0
        self.ground = 0.0
        self.pins = set()


def read_spef(path):
    """Nets of a SPEF by plain name: total resistance (ohm), ground capacitance (fF), pins.

    Returns the nets and a dict of header facts. Every line must be understood.
    """
    header = {}
    name_map = {}
    nets = {}
    section = None
    net = None
    delimiter = ":"
    resistance_unit = capacitance_unit = None
    section_lines = defaultdict(int)

    def mapped(token):
        if token.startswith("*"):
            index, colon, rest = token[1:].partition(delimiter)
            if index not in name_map:
                raise InputError(f"{path}:{number}: name {token} is not in the name map")
            return plain(name_map[index]) + colon + plain(rest)
        return plain(token)

    def value(text):
        try:
            return float(text)
        except ValueError:
            raise InputError(f"{path}:{number}: value not understood: {line.strip()}") from None

    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            # header
            if keyword in HEADER_KEYWORDS:
                if section is not None:
                    raise InputError(f"{path}:{number}: header line after the header: {line.strip()}")
                header[keyword] = words[1:]
                if keyword == "*DELIMITER":
                    delimiter = words[1]
                elif keyword in ("*R_UNIT", "*C_UNIT"):
                    units = RESISTANCE_UNITS if keyword == "*R_UNIT" else CAPACITANCE_UNITS
                    if len(words) != 3 or words[2].upper() not in units:
                        raise InputError(f"{path}:{number}: unit not known: {line.strip()}")
                    scale = value(words[1]) * units[words[2].upper()]
                    if keyword == "*R_UNIT":
                        resistance_unit = scale
                    else:
                        capacitance_unit = scale
                continue

            if keyword in NAME_SECTIONS:
                section = keyword
                section_lines[section] += 0
                continue

            # nets
            if keyword == "*D_NET":
                if net is not None:
                    raise InputError(f"{path}:{number}: *D_NET inside another net")
                if resistance_unit is None or capacitance_unit is None:
                    raise InputError(f"{path}:{number}: *D_NET before *R_UNIT and *C_UNIT")
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: *D_NET line not understood: {line.strip()}")
                value(words[2])
                name = mapped(words[1])
                if name in nets:
                    raise InputError(f"{path}:{number}: net {name} appears twice")
                net = nets[name] = Net()
                section = "*CONN?"
                continue
            if keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword
                continue
            if keyword == "*END" and net is not None:
                if not net.pins:
                    raise InputError(f"{path}:{number}: net {name} has no *CONN entries")
                net = None
                section = "*D_NET"
                continue

            if section == "*NAME_MAP":
                if len(words) != 2 or not keyword.startswith("*"):
                    raise InputError(f"{path}:{number}: name map line not understood: {line.strip()}")
                name_map[keyword[1:]] = words[1]
            elif section in ("*POWER_NETS", "*GROUND_NETS", "*PORTS", "*PHYSICAL_PORTS"):
                if keyword.startswith("*") and not keyword[1:].split(delimiter)[0].isdigit():
                    raise InputError(f"{path}:{number}: line not understood in {section}: {line.strip()}")
            elif section == "*CONN" and keyword in ("*I", "*P") and len(words) >= 3:
                cell = words[words.index("*D") + 1] if "*D" in words[3:-1] else ""
                net.pins.add((keyword, mapped(words[1]), words[2], cell))
            elif section == "*CAP" and len(words) == 3:
                net.ground += value(words[2]) * capacitance_unit
            elif section == "*CAP" and len(words) == 4:
                value(words[3])
            elif section == "*RES" and len(words) == 4:
                net.resistance += value(words[3]) * resistance_unit
            else:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
            section_lines[section] += 1

    if net is not None:
        raise InputError(f"{path}: net {name} has no *END")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    for name in ("*R_UNIT", "*C_UNIT"):
        if name not in header:
            raise InputError(f"{path}: no {name} line")
    for name, count in section_lines.items():
        if count == 0 and name in ("*NAME_MAP", "*PORTS"):
            raise InputError(f"{path}: empty {name} section")
    header["units"] = " ".join(header["*R_UNIT"] + header["*C_UNIT"])
    return nets, header


# technology LEF and DEF geometry

def read_tech_lef(path):
    """Routing layers in stack order with their pitch and width (um), and each via's metal layers."""
    layers = []
    vias = {}
    block = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if (words[0] == "LAYER" and len(words) == 2) or (words[0] == "VIA" and 2 <= len(words) <= 3):
                    block = {"kind": words[0], "name": words[1], "layers": [], "type": None,
                             "pitch": None, "width": None}
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == block["name"]:
                if block["kind"] == "LAYER" and block["type"] == "ROUTING":
                    if block["pitch"] is None or block["width"] is None:
                        raise InputError(f"{path}: routing layer {block['name']} has no pitch or width")
                    layers.append((block["name"], block["pitch"], block["width"]))
                elif block["kind"] == "VIA":
                    vias[block["name"]] = block["layers"]
                block = None
            elif block["kind"] == "LAYER" and words[0] == "TYPE" and block["type"] is None:
                block["type"] = words[1]
            elif block["kind"] == "LAYER" and words[0] == "PITCH" and block["pitch"] is None:
                block["pitch"] = max(float(word) for word in words[1:] if word != ";")
            elif block["kind"] == "LAYER" and words[0] == "WIDTH" and block["width"] is None:
                block["width"] = float(words[1])
            elif block["kind"] == "VIA" and words[0] == "LAYER":
                block["layers"].append(words[1])
    if len(layers) < 2:
        raise InputError(f"{path}: fewer than two routing layers")
    return layers, vias


class Layout:
    """Shapes of a DEF's regular nets as boxes on routing layers, in DEF units."""

    def __init__(self, path, layers, tech_vias):
        self.path = path
        self.level = {name: index for index, (name, _, _) in enumerate(layers)}
        self.half_width = {}
        self.vias = {}
        self.units = None
        self.net_count = 0
        self.tech_vias = tech_vias
        self.layers = layers

    def via_levels(self, name):
        if name not in self.vias:
            levels = [self.level[layer] for layer in self.tech_vias.get(name, []) if layer in self.level]
            if not levels:
                raise InputError(f"{self.path}: via {name} is in neither the DEF nor the technology LEF")
            self.vias[name] = levels
        return self.vias[name]

    def entries(self, wanted=None, unwanted=()):
        """(plain name, boxes) of each net of the NETS section, or of the wanted nets alone."""
        section = None
        entry = []
        try:
            handle = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error.strerror}") from None
        with handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                        self.half_width = {level: width * self.units / 2
                                           for level, (_, _, width) in enumerate(self.layers)}
                    elif words[:1] == ["VIAS"]:
                        section = "VIAS"
                    elif words[:1] == ["NETS"]:
                        if self.units is None:
                            raise InputError(f"{self.path}: NETS before UNITS")
                        section = "NETS"
                        self.net_count = int(words[1])
                    continue
                if line.startswith("END "):
                    if section == "NETS":
                        if entry:
                            raise InputError(f"{self.path}:{number}: net entry without ';'")
                        return
                    section = None
                    continue
                if section == "VIAS":
                    words = line.split()
                    if words[:1] == ["-"]:
                        via = words[1]
                        self.vias[via] = []
                    if "LAYERS" in words:
                        at = words.index("LAYERS")
                        self.vias[via] += [self.level[layer] for layer in (words[at + 1], words[at + 3])
                                           if layer in self.level]
                    for at, word in enumerate(words[:-1]):
                        if word in ("RECT", "POLYGON") and words[at + 1] in self.level:
                            self.vias[via].append(self.level[words[at + 1]])
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    words = text.split()
                    if words[0] != "-":
                        raise InputError(f"{self.path}:{number}: net entry not understood")
                    name = plain(words[1])
                    if (wanted is None or name in wanted) and name not in unwanted:
                        yield name, self.boxes(words, number)
        raise InputError(f"{self.path}: no complete NETS section")

    def boxes(self, words, number):
        boxes = []
        at = 0
        count = len(words)
        while at < count:
            word = words[at]
            if not ((word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[at - 1] == "+") or word == "NEW"):
                at += 1
                continue
            layer = words[at + 1]
            if layer not in self.level:
                raise InputError(f"{self.path}:{number}: wiring on layer {layer}, which is no routing layer")
            level = self.level[layer]
            half = self.half_width[level]
            at += 2
            x = y = None
            while at < count and words[at] not in ("NEW", "+", ";"):
                word = words[at]
                if word == "(":
                    close = words.index(")", at)
                    point = words[at + 1:close]
                    new_x = x if point[0] == "*" else int(point[0])
                    new_y = y if point[1] == "*" else int(point[1])
                    if x is not None and not (at >= 1 and words[at - 1] == "VIRTUAL"):
                        boxes.append((level, min(x, new_x) - half, min(y, new_y) - half,
                                      max(x, new_x) + half, max(y, new_y) + half))
                    elif x is None:
                        boxes.append((level, new_x - half, new_y - half, new_x + half, new_y + half))
                    x, y = new_x, new_y
                    at = close + 1
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[at + 2:at + 6])
                    boxes.append((level, x + dx0, y + dy0, x + dx1, y + dy1))
                    at += 7
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    at += 2
                elif word in ("TAPER", "VIRTUAL") or word.isdigit():
                    at += 1
                elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    at += 1
                else:
                    for via_level in self.via_levels(word):
                        via_half = self.half_width[via_level]
                        boxes.append((via_level, x - via_half, y - via_half, x + via_half, y + via_half))
                    at += 1
        return boxes


class Reach:
    """Boxes of the changed nets' wiring, grown by the coupling reach, on a grid of buckets."""

    def __init__(self, distance, layer_reach, levels):
        self.distance = distance
        self.layer_reach = layer_reach
        self.levels = levels
        self.bucket = max(distance.values()) * 8
        self.grid = defaultdict(list)

    def add(self, box):
        level, x0, y0, x1, y1 = box
        for other in range(max(0, level - self.layer_reach), min(self.levels, level + self.layer_reach + 1)):
            grow = max(self.distance[level], self.distance[other])
            grown = (x0 - grow, y0 - grow, x1 + grow, y1 + grow)
            for key in self.keys(other, grown):
                self.grid[key].append(grown)

    def keys(self, level, box):
        x0, y0, x1, y1 = box
        for gx in range(int(x0 // self.bucket), int(x1 // self.bucket) + 1):
            for gy in range(int(y0 // self.bucket), int(y1 // self.bucket) + 1):
                yield level, gx, gy

    def near(self, box):
        level, x0, y0, x1, y1 = box
        for key in self.keys(level, (x0, y0, x1, y1)):
            for gx0, gy0, gx1, gy1 in self.grid.get(key, ()):
                if x0 <= gx1 and gx0 <= x1 and y0 <= gy1 and gy0 <= y1:
                    return True
        return False


# comparison

def relative(base, eco):
    if base == eco:
        return 0.0
    if base == 0:
        return math.inf
    return abs(eco - base) / abs(base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-spef", required=True)
    parser.add_argument("--eco-spef", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--changed", required=True, help="changed_nets.txt of the ECO")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest relative difference per net")
    parser.add_argument("--tracks", type=int, default=10, help="coupling reach in routing tracks")
    parser.add_argument("--layer-reach", type=int, default=5, help="routing layers above and below")
    parser.add_argument("--min-nets", type=int, default=1000)
    parser.add_argument("--min-share", type=float, default=0.9, help="least share of the base's nets compared")
    parser.add_argument("--worst", type=int, default=5, help="nets listed for each figure")
    parser.add_argument("--report", help="file for the summary and the worst 100 nets of each figure")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(f"eco-spef-check: {text}")
        lines.append(text)

    def finish(failures):
        if failures:
            say("FAILED, " + "; ".join(failures))
        else:
            say(f"PASS, no compared net differs by more than {args.tolerance:.1%}")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 1 if failures else 0

    try:
        base, base_header = read_spef(args.base_spef)
        eco, eco_header = read_spef(args.eco_spef)
        say(f"base SPEF: {len(base)} nets, units {base_header['units']} ({args.base_spef})")
        say(f"ECO SPEF: {len(eco)} nets, units {eco_header['units']} ({args.eco_spef})")

        try:
            with open(args.changed) as handle:
                listed = {plain(line.split()[0]) for line in handle
                          if line.strip() and not line.startswith("#")}
        except OSError as error:
            raise InputError(f"cannot read {args.changed}: {error.strerror}") from None
        if not listed:
            raise InputError(f"{args.changed} names no net")

        # changed nets: the list, and any net whose pins or cells differ
        failures = []
        both = base.keys() & eco.keys()
        rewired = {name for name in both - listed if base[name].pins != eco[name].pins}
        alone = sorted((base.keys() ^ eco.keys()) - listed)
        changed = listed | rewired
        say(f"left out as changed: {len(changed & (base.keys() | eco.keys()))} nets "
            f"({len(listed)} in the change list, {len(rewired)} others with other pins or cells)")
        if rewired:
            failures.append(f"{len(rewired)} nets outside the change list have other pins or cells, "
                            f"such as {', '.join(sorted(rewired)[:3])}")
        if alone:
            failures.append(f"{len(alone)} nets outside the change list are in one SPEF only, "
                            f"such as {', '.join(alone[:3])}")

        # Neighbours: nets with a shape near the changed nets' wiring, old or new. Across, the reach
        # is the extractor's lateral coupling context (10 tracks by default, as the stage and the
        # flow run it) at the wider pitch of the two layers. Up and down it is the extractor's
        # vertical context of 5 levels and not just the adjacent layers, because with those alone
        # 55 nets lying 2 to 5 layers under the trial ECO's new wiring moved by 1 to 12%.
        layers, tech_vias = read_tech_lef(args.tech_lef)
        eco_layout = Layout(args.eco_def, layers, tech_vias)
        base_layout = Layout(args.base_def, layers, tech_vias)
        changed_boxes = []
        for layout in (eco_layout, base_layout):
            for _, boxes in layout.entries(wanted=changed):
                changed_boxes += boxes
        if not changed_boxes:
            raise InputError("the changed nets have no wiring in either DEF")
        distance = {level: args.tracks * pitch * eco_layout.units for level, (_, pitch, _) in enumerate(layers)}
        reach = Reach(distance, args.layer_reach, len(layers))
        for box in changed_boxes:
            reach.add(box)
        neighbours = set()
        placed = set()
        for name, boxes in eco_layout.entries(unwanted=changed):
            placed.add(name)
            if any(reach.near(box) for box in boxes):
                neighbours.add(name)
        unplaced = sorted(both - changed - placed)
        if unplaced:
            raise InputError(f"{len(unplaced)} nets of both SPEFs are not in {args.eco_def}, "
                             f"such as {', '.join(unplaced[:3])}")
        low, high = min(distance.values()), max(distance.values())
        say(f"left out as neighbours: {len(neighbours & both)} nets within {args.tracks} tracks "
            f"({low / eco_layout.units:.2f} to {high / eco_layout.units:.2f} um by layer) of the changed nets' "
            f"wiring, on the same layer or up to {args.layer_reach} above or below")

        # per-net figures
        compared = sorted(both - changed - neighbours)
        rows = [(name, relative(base[name].resistance, eco[name].resistance),
                 relative(base[name].ground, eco[name].ground)) for name in compared]
        floor = max(args.min_nets, math.ceil(args.min_share * len(base)))
        say(f"compared: {len(compared)} nets (at least {floor} needed)")
        if len(compared) < floor:
            failures.append(f"{len(compared)} nets compared, fewer than {floor}")

        for label, column, unit, field in (("resistance", 1, "ohm", "resistance"),
                                           ("ground capacitance", 2, "fF", "ground")):
            ranked = sorted(rows, key=lambda row: row[column], reverse=True)
            over = sum(1 for row in ranked if row[column] > args.tolerance)
            say(f"{label}: {over} nets differ by more than {args.tolerance:.1%}")
            for name, *figures in ranked[:args.worst]:
                say(f"  {name}: base {getattr(base[name], field):.4g} {unit}, "
                    f"ECO {getattr(eco[name], field):.4g} {unit}, {figures[column - 1]:.2%}")
            if over:
                failures.append(f"{over} nets differ in {label} by more than {args.tolerance:.1%}, "
                                f"worst {ranked[0][0]} by {ranked[0][column]:.1%}")
            if args.report:
                lines.append(f"worst 100 by {label}:")
                lines += [f"  {name} {getattr(base[name], field):.6g} {getattr(eco[name], field):.6g} "
                          f"{figures[column - 1]:.4%}" for name, *figures in ranked[:100]]
        return finish(failures)
    except InputError as error:
        return finish([str(error)])


if __name__ == "__main__":
    sys.exit(main())
