"""Cuts the predictor pair for the proof: clock gates to enables, j-record macros to ports, unit registers fed from the original."""
import argparse
import json
import re
import sys

COPIES = ("u_original", "u_mutant")
MACRO = "fakeram_256x128"
GATE = "ICGx1_ASAP7_75t_R"
SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$dlatch", "$adlatch", "$sr", "$ff", "$anyseq", "$anyconst", "$anyinit",
              "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2",
              "$scopeinfo"}
# Clock gates of the predictor, in the order of the proof's gate_equal port
GATES = (["g_record[0].u_gate", "g_record[1].u_gate", "u_gate_diff", "g_dt_gate[0].u_gate",
          "g_dt_gate[1].u_gate", "u_gate_entry"]
         + [f"g_poly_gate[{k}].u_gate" for k in range(1, 18)]
         + ["u_gate_position"] + [f"g_next_axis[{a}].u_gate" for a in range(3)] + ["u_gate_broadcast"])
CONTROL = ("reading", "read_now", "read_set", "sweep_set", "read_addr", "phase", "final_read", "strobe",
           "capture", "poly_valid", "active", "broadcast_j")
MACRO_NAME = re.compile(r"^(u_original|u_mutant)\.g_set\[(\d)\]\.g_bank\[(\d)\]\.u_jmem\.u_macro$")


def probe(module, behind):
    """Adds ports for the proof: the control registers of both copies, and per clock gate
    whether the registers behind it hold the same in both copies."""
    ports = module["ports"]
    netnames = module["netnames"]
    problems = []
    for name in CONTROL:
        bits = []
        for copy in COPIES:
            if f"{copy}.{name}" not in netnames:
                problems.append(f"no register {copy}.{name}")
                continue
            bits += netnames[f"{copy}.{name}"]["bits"]
        ports[f"probe_{name}"] = {"direction": "output", "bits": bits}

    # the original's axis tags of the polynomial stages, stage 0 lowest
    axes = []
    for stage in range(18):
        name = f"u_original.g_axis[{stage}].axis"
        if name not in netnames:
            problems.append(f"no register {name}")
            continue
        axes += netnames[name]["bits"]
    ports["probe_axis"] = {"direction": "output", "bits": axes}

    # name of each register bit, to put both copies' registers in one order
    names = {}
    for name, net in netnames.items():
        if net.get("hide_name") or name.split(".", 1)[0] not in COPIES:
            continue
        for offset, bit in enumerate(net["bits"]):
            here = (name.split(".", 1)[1], offset)
            names[bit] = min(names.get(bit, here), here)
    next_bit = fresh_bit(module)
    equal = []
    for gate in GATES:
        words = []
        for copy in COPIES:
            bits = [bit for q in behind.get(f"{copy}.{gate}.u_icg", []) for bit in q]
            if not bits or any(bit not in names for bit in bits):
                problems.append(f"{copy}.{gate}: no registers, or registers without names")
                words.append([])
                continue
            words.append(sorted(bits, key=lambda bit: names[bit]))
        if len(words[0]) != len(words[1]) or [names[b] for b in words[0]] != [names[b] for b in words[1]]:
            problems.append(f"{gate}: the copies' registers differ")
            continue
        module["cells"][f"$probe${gate}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": constant(0), "B_SIGNED": constant(0), "A_WIDTH": constant(len(words[0])),
                           "B_WIDTH": constant(len(words[0])), "Y_WIDTH": constant(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": words[0], "B": words[1], "Y": [next_bit]}}
        equal.append(next_bit)
        next_bit += 1
    found = {name.split(".", 1)[1].rsplit(".u_icg", 1)[0] for name in behind}
    for extra in sorted(found - set(GATES)):
        problems.append(f"clock gate {extra} is not in the proof's table")
    ports["gate_equal"] = {"direction": "output", "bits": equal}
    return problems


def fresh_bit(module):
    """First net number that nothing in the module uses yet."""
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for port in module["ports"].values() for bit in port["bits"]]
    used += [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
    return 1 + max(bit for bit in used if isinstance(bit, int))


def constant(number, bits=32):
    return format(number, f"0{bits}b")


def pair_cells(module):
    """Pairs the mutant's cells with the original's by structure.

    Wires of the same name in both copies correspond bit by bit. A mutant
    cell whose output bit corresponds to an output of an original cell of
    the same type and parameters is paired with that cell, and its other
    pins then correspond too. This repeats until nothing changes.
    """
    cells = module["cells"]
    corresponding = {}
    netnames = module["netnames"]
    for name, net in netnames.items():
        if not name.startswith(COPIES[1] + "."):
            continue
        twin = netnames.get(COPIES[0] + name[len(COPIES[1]):])
        if twin and len(twin["bits"]) == len(net["bits"]):
            for mine, theirs in zip(net["bits"], twin["bits"]):
                if isinstance(mine, int) and isinstance(theirs, int):
                    corresponding.setdefault(mine, theirs)

    def copy_of(name):
        scope = cells[name]["attributes"].get("scopename", "").split(" ")[0]
        return scope if scope in COPIES else name.split("\\", 1)[-1].split(".", 1)[0]

    drivers = {}
    for name, cell in cells.items():
        if copy_of(name) != COPIES[0]:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, pin, index)

    twins = {}
    waiting = [name for name in cells if copy_of(name) == COPIES[1]]
    changed = True
    while changed:
        changed = False
        for name in waiting:
            if name in twins:
                continue
            cell = cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    found = drivers.get(corresponding.get(bit))
                    if not found or found[1:] != (pin, index):
                        continue
                    twin = cells[found[0]]
                    if twin["type"] != cell["type"] or twin["parameters"] != cell["parameters"]:
                        continue
                    twins[name] = found[0]
                    for other, mine in cell["connections"].items():
                        for a, b in zip(mine, twin["connections"][other]):
                            if isinstance(a, int) and isinstance(b, int):
                                corresponding.setdefault(a, b)
                    changed = True
                    break
                if name in twins:
                    break
    return twins


def feed_registers(module):
    """Feeds each register of the mutant's float and conversion units from its twin in the original.

    Where the mutant's next-value logic of a register is a copy of the
    twin's, cell for cell, the register takes the twin's next value while
    every register and input that the logic reads holds the same in both
    copies, and a free value otherwise. This only adds behaviours, and it
    spares the solver proving two copies of a multiplier equal.
    """
    cells = module["cells"]
    twins = pair_cells(module)
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, pin, index)
    ports = module["ports"]
    common_inputs = {bit for name, port in ports.items() if port["direction"] == "input" and name != "ram_rdata"
                     for bit in port["bits"]}
    rdata = ports["ram_rdata"]["bits"]
    rdata_mutant = dict(zip(rdata[:1024], rdata[1024:]))

    def same_cone(mine, theirs):
        """Pairs of the registers and inputs read, or None unless both cones are alike."""
        read = []
        seen = set()
        stack = list(zip(mine, theirs))
        while stack:
            pair = stack.pop()
            if pair in seen:
                continue
            seen.add(pair)
            my_bit, their_bit = pair
            if not isinstance(my_bit, int) or not isinstance(their_bit, int):
                if my_bit != their_bit:
                    return None
                continue
            their_driver = drivers.get(their_bit)
            if their_driver is None:
                if their_bit in common_inputs and my_bit == their_bit:
                    continue
                if rdata_mutant.get(their_bit) == my_bit:
                    read.append(pair)
                    continue
                return None
            my_driver = drivers.get(my_bit)
            if not my_driver or twins.get(my_driver[0]) != their_driver[0] or my_driver[1:] != their_driver[1:]:
                return None
            if cells[their_driver[0]]["type"] in SEQUENTIAL:
                read.append(pair)
                continue
            my_cell = cells[my_driver[0]]
            their_cell = cells[their_driver[0]]
            for pin, bits in their_cell["connections"].items():
                if their_cell["port_directions"].get(pin) == "input":
                    stack += list(zip(my_cell["connections"][pin], bits))
        return sorted(read)

    next_bit = fresh_bit(module)
    fed = 0
    for mine, theirs in twins.items():
        cell = cells[mine]
        scope = cell["attributes"].get("scopename", "").split(" ")
        if cell["type"] not in ("$dff", "$dffe") or len(scope) < 2:
            continue
        read = same_cone(cell["connections"]["D"], cells[theirs]["connections"]["D"])
        if not read:
            continue
        width = len(cell["connections"]["D"])
        equal = next_bit
        free = list(range(next_bit + 1, next_bit + 1 + width))
        value = list(range(next_bit + 1 + width, next_bit + 1 + 2 * width))
        next_bit += 1 + 2 * width
        cells[mine + "$same"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": constant(0), "B_SIGNED": constant(0), "A_WIDTH": constant(len(read)),
                           "B_WIDTH": constant(len(read)), "Y_WIDTH": constant(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [my_bit for my_bit, _ in read], "B": [their_bit for _, their_bit in read],
                            "Y": [equal]}}
        cells[mine + "$free"] = {
            "hide_name": 1, "type": "$anyseq", "attributes": {},
            "parameters": {"WIDTH": constant(width)},
            "port_directions": {"Y": "output"},
            "connections": {"Y": free}}
        cells[mine + "$pick"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": constant(width)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": free, "B": cells[theirs]["connections"]["D"], "S": [equal], "Y": value}}
        cell["connections"]["D"] = value
        fed += 1
    return fed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="pred_pair")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]
    clock = ports["clk"]["bits"][0]
    problems = []

    # Clock gates. A register on a gate's clock takes D at the edge of clk when
    # the gate's enable was high before it, which is a register on clk with
    # that enable. This holds only with the test enable at 0 and nothing else
    # on the gated clock.
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock]:
            problems.append(f"{name}: gate not on clk")
        if pins["SE"] != ["0"]:
            problems.append(f"{name}: test enable is not tied to 0")
        gates[pins["GCLK"][0]] = (name, pins["ENA"][0])
    behind = {name: [] for name, _ in gates.values()}

    retimed = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        for pin, bits in pins.items():
            if cell["port_directions"][pin] != "input" or cell["type"] == GATE:
                continue
            for bit in bits:
                if bit not in gates:
                    continue
                if cell["type"] != "$dff" or pin != "CLK":
                    problems.append(f"{name}: gated clock reaches pin {pin} of a {cell['type']}")
                    continue
        if cell["type"] == "$dff" and pins["CLK"][0] in gates:
            behind[gates[pins["CLK"][0]][0]].append(pins["Q"])
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = cell["parameters"]["CLK_POLARITY"]
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [gates[pins["CLK"][0]][1]]
            pins["CLK"] = [clock]
            retimed += 1
    for port in ports.values():
        if set(port["bits"]) & set(gates):
            problems.append("a gated clock reaches a port")
    for name in [name for name, cell in cells.items() if cell["type"] == GATE]:
        del cells[name]

    # j-record macros, in the order copy, set, bank
    macros = {}
    for name, cell in cells.items():
        if cell["type"] != MACRO:
            continue
        match = MACRO_NAME.match(name)
        if not match:
            problems.append(f"{name}: macro not where the proof expects it")
            continue
        if cell["connections"]["clk"] != [clock]:
            problems.append(f"{name}: macro not on clk")
        index = COPIES.index(match.group(1)) * 8 + int(match.group(2)) * 4 + int(match.group(3))
        macros[index] = name
    if sorted(macros) != list(range(16)):
        problems.append(f"found macros {sorted(macros)}, not 0 to 15")

    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"cut: {len(problems)} problems")
        return 1

    exposed = {"ce_in": ("ram_enable", "output"), "we_in": ("ram_write", "output"),
               "addr_in": ("ram_addr", "output"), "wd_in": ("ram_wdata", "output"),
               "rd_out": ("ram_rdata", "input")}
    for pin, (port, direction) in exposed.items():
        bits = []
        for index in range(16):
            bits += cells[macros[index]]["connections"][pin]
        ports[port] = {"direction": direction, "bits": bits}
    for name in macros.values():
        del cells[name]

    problems += probe(module, behind)
    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"cut: {len(problems)} problems")
        return 1

    fed = feed_registers(module)
    design["modules"] = {args.top: module}

    json.dump(design, open(args.output, "w"))
    print(f"cut: {len(gates)} clock gates made {retimed} register enables, 16 macros made ports, "
          f"{fed} registers of the mutant's units fed from the original")
    return 0


if __name__ == "__main__":
    sys.exit(main())
