"""Ties the mutant copy of the engine to the original for the pair_slot proof.

Clock gates become register enables and the macros become ports, with one
read data for both copies. Every register of the mutant but the loose ones
then reads its twin in the original, and a port bit tells for each whether
both would load the same next value. The loose registers stay the mutant's.
"""
import argparse
import json
import re
import sys

COPIES = ("u_original", "u_mutant")
GATE = "ICGx1_ASAP7_75t_R"
REGISTERS = {"$dff", "$dffe"}
# Each macro's ports are named after its memory: inputs exposed for both copies, read
# data shared, clocks checked.
MACROS = {
    "fakeram_256x128": ("record", ["ce_in", "we_in", "addr_in", "wd_in"], ["rd_out"], ["clk"]),
    "fakeram7_64x256": ("idata", ["ce_in", "we_in", "addr_in", "wd_in"], ["rd_out"], ["clk"]),
    "fakeram_256x64": ("list", ["ce_in", "we_in", "addr_in", "wd_in"], ["rd_out"], ["clk"]),
    "fakeregfile_64x64": ("regfile", ["ren_in", "raddr_in", "wen_in", "waddr_in", "wdata_in", "wmask_in"],
                          ["rdata_out"], ["rclk", "wclk"]),
}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        used = [bit for net in self.netnames.values() for bit in net["bits"]]
        used += [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        self.next_bit = 1 + max(bit for bit in used if isinstance(bit, int))

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, name, kind, parameters, inputs, width):
        output = self.fresh(width)
        connections = dict(inputs)
        connections["Y"] = output
        self.cells[name] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": {**{pin: "input" for pin in inputs}, "Y": "output"},
            "connections": connections}
        return output

    def mux(self, name, low, high, select):
        return self.add(name, "$mux", {"WIDTH": len(low)}, {"A": low, "B": high, "S": select}, len(low))

    def equal(self, name, a, b):
        return self.add(name, "$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b),
                                      "Y_WIDTH": 1}, {"A": a, "B": b}, 1)[0]

    def rename_bits(self, mapping):
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [mapping.get(bit, bit) for bit in bits]
        for port in self.ports.values():
            port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]
        for net in self.netnames.values():
            net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]


def copy_of(name):
    for copy in COPIES:
        if name.startswith(copy + ".") or name.startswith(f"$flatten\\{copy}."):
            return copy
    return None


def convert_gates(netlist, clocks, problems):
    """A register on a gate's clock takes D at the edge of the gate's clock when the
    enable was high before it: a register on that clock with the enable. This holds
    with the test enable at 0 and nothing but register clocks on the gated clock."""
    gates = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        if pins["CLK"][0] not in clocks:
            problems.append(f"{name}: gate not on a clock port")
        if pins["SE"] != ["0"]:
            problems.append(f"{name}: test enable is not tied to 0")
        gates[pins["GCLK"][0]] = pins
    converted = 0
    for name, cell in netlist.cells.items():
        if cell["type"] == GATE:
            continue
        pins = cell["connections"]
        for pin, bits in pins.items():
            if cell["port_directions"][pin] == "input" and set(bits) & set(gates):
                if cell["type"] != "$dff" or pin != "CLK":
                    problems.append(f"{name}: gated clock reaches pin {pin} of a {cell['type']}")
        if cell["type"] == "$dff" and pins["CLK"][0] in gates:
            gate = gates[pins["CLK"][0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = cell["parameters"]["CLK_POLARITY"]
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = gate["ENA"]
            pins["CLK"] = gate["CLK"]
            converted += 1
    for port in netlist.ports.values():
        if set(port["bits"]) & set(gates):
            problems.append("a gated clock reaches a port")
    for name in [name for name, cell in netlist.cells.items() if cell["type"] == GATE]:
        del netlist.cells[name]
    return len(gates), converted


def cut_macros(netlist, clocks, problems):
    """Each macro pair becomes ports: its inputs for both copies, and one read data
    for both, which the original's pins give and the mutant's take."""
    shared = {}
    order = []
    for kind, (label, inputs, outputs, clock_pins) in MACROS.items():
        pairs = []
        for name, cell in netlist.cells.items():
            if cell["type"] != kind or copy_of(name) != COPIES[0]:
                continue
            twin = name.replace(COPIES[0], COPIES[1], 1)
            if netlist.cells.get(twin, {}).get("type") != kind:
                problems.append(f"{name}: no twin in the mutant")
                continue
            pairs.append((name, twin))
        if not pairs:
            continue
        pairs.sort()
        order += [(label, index, name) for index, (name, _) in enumerate(pairs)]
        for name, twin in pairs:
            for cell_name in (name, twin):
                for pin in clock_pins:
                    if netlist.cells[cell_name]["connections"][pin][0] not in clocks:
                        problems.append(f"{cell_name}: {pin} is not on a clock port")
        for pin in inputs:
            for index, copy in enumerate(COPIES):
                bits = [bit for pair in pairs for bit in netlist.cells[pair[index]]["connections"][pin]]
                netlist.ports[f"{label}_{pin}_{copy.split('_')[1]}"] = {"direction": "output", "bits": bits}
        for pin in outputs:
            bits = []
            for name, twin in pairs:
                mine = netlist.cells[name]["connections"][pin]
                bits += mine
                shared.update(zip(netlist.cells[twin]["connections"][pin], mine))
            netlist.ports[f"{label}_{pin}"] = {"direction": "input", "bits": bits}
        for pair in pairs:
            for cell_name in pair:
                del netlist.cells[cell_name]
    netlist.rename_bits(shared)
    return order


def register_bits(netlist, clocks, problems):
    """The register and place driving each register output bit."""
    driven = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in REGISTERS:
            if copy_of(name) is None:
                problems.append(f"{name}: register of neither copy")
            if cell["connections"]["CLK"][0] not in clocks:
                problems.append(f"{name}: register not on a clock port")
            if any(cell["parameters"].get(key, format(1, "032b")) != format(1, "032b")
                   for key in ("CLK_POLARITY", "EN_POLARITY")):
                problems.append(f"{name}: register on a falling edge or a low enable")
            for offset, bit in enumerate(cell["connections"]["Q"]):
                driven[bit] = (name, offset)
    return driven


def twin_bits(netlist, driven, problems):
    """Pairs each register bit of the mutant with the original's bit of the same name,
    and gives each bit a name."""
    twins = {}
    labels = {}
    for name, net in sorted(netlist.netnames.items()):
        if net.get("hide_name") or copy_of(name) != COPIES[1]:
            continue
        for bit in net["bits"]:
            labels.setdefault(bit, name)
        theirs = netlist.netnames.get(COPIES[0] + name[len(COPIES[1]):])
        for offset, bit in enumerate(net["bits"]):
            if bit not in driven or copy_of(driven[bit][0]) != COPIES[1]:
                continue
            if theirs is None or len(theirs["bits"]) != len(net["bits"]):
                problems.append(f"{name}: no net of that name and width in the original")
                continue
            twin = theirs["bits"][offset]
            if twin not in driven or copy_of(driven[twin][0]) != COPIES[0]:
                problems.append(f"{name}[{offset}]: its twin is not a register of the original")
            elif twins.setdefault(bit, twin) != twin:
                problems.append(f"{name}[{offset}]: named after two registers of the original")
    return twins, labels


def register_name(cell):
    """The RTL name of a register cell, as u_mutant.u_pipe0.head_slot, or None."""
    match = re.fullmatch(r"\$flatten\\(.*)\.\$(?:driver\$|memory\\)(.*?)(?:\$\d+)?", cell)
    if not match:
        return None
    scope = match.group(1).replace("\\", "")
    return f"{scope}.{match.group(2)}"


def next_value(netlist, name, cache):
    """Value that a register loads at its clock's next edge."""
    if name not in cache:
        cell = netlist.cells[name]
        pins = cell["connections"]
        if cell["type"] == "$dffe":
            cache[name] = netlist.mux(name + "$next", pins["Q"], pins["D"], pins["EN"])
        else:
            cache[name] = pins["D"]
    return cache[name]


def tie(netlist, clocks, loose, problems):
    driven = register_bits(netlist, clocks, problems)
    twins, labels = twin_bits(netlist, driven, problems)
    loose_bits = set()
    for name in loose:
        loose_bits.update(netlist.netnames.get(f"{COPIES[1]}.{name}", {"bits": []})["bits"])
    mutant_cells = sorted({driven[bit][0] for bit in driven if copy_of(driven[bit][0]) == COPIES[1]})
    cache = {}
    checks = []
    names = []
    mapping = {}
    kept = 0
    for name in mutant_cells:
        cell = netlist.cells[name]
        q = cell["connections"]["Q"]
        if set(q) & loose_bits:
            if not set(q) <= loose_bits:
                problems.append(f"{name}: register only partly loose")
            kept += 1
            continue
        if any(bit not in twins for bit in q):
            problems.append(f"{name}: register bits without a twin")
            continue
        theirs = [driven[twins[bit]] for bit in q]
        for their_name, _ in theirs:
            their = netlist.cells[their_name]
            if their["connections"]["CLK"] != cell["connections"]["CLK"] or \
                    their["parameters"]["CLK_POLARITY"] != cell["parameters"]["CLK_POLARITY"]:
                problems.append(f"{name}: on another clock than its twin {their_name}")
        mine = next_value(netlist, name, cache)
        their_next = [next_value(netlist, their_name, cache)[offset] for their_name, offset in theirs]
        checks.append(netlist.equal(name + "$tie", mine, their_next))
        names.append(register_name(name) or labels.get(q[0], name))
        mapping.update((bit, twins[bit]) for bit in q)
        del netlist.cells[name]
    netlist.rename_bits(mapping)
    netlist.ports["tie_equal"] = {"direction": "output", "bits": checks}
    return names, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="slot_pair")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--loose", action="append", default=[], help="register of the mutant left untied")
    parser.add_argument("--probe", action="append", default=[], help="net of the original made a port")
    parser.add_argument("--names", help="file for the name of each tie_equal bit")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    netlist = Netlist(design["modules"][args.top])
    problems = []
    clocks = {netlist.ports[name]["bits"][0] for name in args.clock}

    gates, converted = convert_gates(netlist, clocks, problems)
    macros = cut_macros(netlist, clocks, problems)
    for name in args.loose:
        for index, copy in enumerate(COPIES):
            net = netlist.netnames.get(f"{copy}.{name}")
            if net is None:
                problems.append(f"no net {copy}.{name}")
                continue
            netlist.ports[f"loose_{name.split('.')[-1]}_{copy.split('_')[1]}"] = {
                "direction": "output", "bits": list(net["bits"])}
    for name in args.probe:
        net = netlist.netnames.get(f"{COPIES[0]}.{name}")
        if net is None:
            problems.append(f"no net {COPIES[0]}.{name}")
            continue
        netlist.ports[f"probe_{name.split('.')[-1]}"] = {"direction": "output", "bits": list(net["bits"])}
    names, kept = tie(netlist, clocks, args.loose, problems)
    left = sum(1 for name, cell in netlist.cells.items() if copy_of(name) == COPIES[1] and cell["type"] in REGISTERS)
    if left != kept:
        problems.append(f"{left - kept} registers of the mutant left untied")
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        stateful = any(word in kind for word in ("latch", "mem", "ff", "sr"))
        if not kind.startswith("$") or stateful and kind not in REGISTERS:
            problems.append(f"{name}: {kind} that the tie does not handle")
    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"tie: {len(problems)} problems")
        return 1

    if args.names:
        with open(args.names, "w") as stream:
            stream.writelines(f"{label}[{index}] {name}\n" for label, index, name in macros)
            stream.writelines(f"tie_equal[{index}] {name}\n" for index, name in enumerate(names))
    json.dump(design, open(args.output, "w"))
    counts = {}
    for label, _, _ in macros:
        counts[label] = counts.get(label, 0) + 1
    print(f"tie: {gates} clock gates made {converted} register enables; macro pairs cut: "
          f"{', '.join(f'{count} {label}' for label, count in counts.items())}; "
          f"{len(names)} registers of the mutant tied, {kept} loose")
    return 0


if __name__ == "__main__":
    sys.exit(main())
