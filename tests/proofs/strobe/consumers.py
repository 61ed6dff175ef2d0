"""Lists every register that reads the predictor's broadcast particle, and checks that its clock gate's enable implies pair_valid."""
import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$dlatch", "$adlatch", "$sr", "$ff"}

AND_CELLS = {"$and", "$logic_and", "$reduce_and"}


def width(cell, name):
    value = cell["parameters"][name]
    return value if isinstance(value, int) else int(value, 2)


def implies(bit, valid, drivers, cells, depth=0):
    """True if bit is valid itself, or a one-bit AND of which one input implies valid.

    Any other driver, a wider AND among them, counts as not implying valid.
    """
    if bit == valid:
        return True
    if depth > 32 or bit not in drivers:
        return False
    name, pin = drivers[bit]
    cell = cells[name]
    if cell["type"] not in AND_CELLS or pin != "Y" or width(cell, "Y_WIDTH") != 1:
        return False
    inputs = ["A"] if cell["type"] == "$reduce_and" else ["A", "B"]
    if cell["type"] == "$and" and any(width(cell, f"{side}_WIDTH") != 1 for side in inputs):
        return False
    for side in inputs:
        bits = cell["connections"][side]
        if cell["type"] == "$logic_and" and len(bits) != 1:
            continue
        if any(implies(term, valid, drivers, cells, depth + 1) for term in bits):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ripple_fpe")
    parser.add_argument("--source", default="u_pred")
    parser.add_argument("--signals", nargs="+", default=["bc_x", "bc_y", "bc_z", "bc_mass", "bc_index"])
    parser.add_argument("--valid", default="pair_valid")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    cells = module["cells"]
    netnames = module["netnames"]
    valid = netnames[f"{args.source}.{args.valid}"]["bits"]
    if len(valid) != 1:
        print(f"{args.source}.{args.valid} has {len(valid)} bits, not one")
        return 1
    scan_en = module["ports"]["scan_en"]["bits"]

    readers = {}
    drivers = {}
    gates = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            for bit in bits:
                if direction == "input":
                    readers.setdefault(bit, []).append((name, pin))
                elif direction == "output" and isinstance(bit, int):
                    drivers[bit] = (name, pin)
        if cell["type"] == GATE:
            gates[cell["connections"]["GCLK"][0]] = cell["connections"]

    problems = []
    registers = {}
    port_bits = {bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]}
    for signal in args.signals:
        stack = list(netnames[f"{args.source}.{signal}"]["bits"])
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in port_bits:
                problems.append(f"{signal} reaches an output port")
            for name, pin in readers.get(bit, []):
                cell = cells[name]
                if cell["type"] in SEQUENTIAL:
                    if cell["type"] != "$dff" or pin != "D":
                        problems.append(f"{signal} reaches pin {pin} of {cell['type']} {name}")
                    registers.setdefault(name, set()).add(signal)
                elif cell["type"].startswith("$"):
                    for out, bits in cell["connections"].items():
                        if cell["port_directions"].get(out) == "output":
                            stack += bits
                else:
                    problems.append(f"{signal} reaches pin {pin} of {cell['type']} {name}")

    # each register must sit on a gate whose enable implies pair_valid, and whose test enable is scan_en
    for name in sorted(registers):
        clock = cells[name]["connections"]["CLK"][0]
        gate = gates.get(clock)
        if not gate:
            problems.append(f"{name} is not on a clock gate")
        elif gate["SE"] != scan_en:
            problems.append(f"{name} is on a gate whose test enable is not scan_en")
        elif len(gate["ENA"]) != 1 or not implies(gate["ENA"][0], valid[0], drivers, cells):
            problems.append(f"{name} is on a gate whose enable does not imply {args.valid}")
    for problem in problems[:20]:
        print(problem)
    print(f"registers reading {', '.join(args.signals)}: {len(registers)}, problems {len(problems)}")
    return 0 if registers and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
