"""Lists every register that reads the predictor's broadcast particle, and checks that its clock gate takes pair_valid."""
import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$dlatch", "$adlatch", "$sr", "$ff"}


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
    scan_en = module["ports"]["scan_en"]["bits"]

    readers = {}
    gates = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append((name, pin))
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

    # each register must sit on a gate that passes the clock with pair_valid, or with scan_en alone
    for name in sorted(registers):
        clock = cells[name]["connections"]["CLK"][0]
        gate = gates.get(clock)
        if not gate:
            problems.append(f"{name} is not on a clock gate")
        elif gate["ENA"] != valid or gate["SE"] != scan_en:
            problems.append(f"{name} is on a gate enabled by something else than {args.valid}")
    for problem in problems[:20]:
        print(problem)
    print(f"registers reading {', '.join(args.signals)}: {len(registers)}, problems {len(problems)}")
    return 0 if registers and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
