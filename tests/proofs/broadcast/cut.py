"""Cuts the predictor for the broadcast proof: clock gates to register enables, j-record read data free."""
import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
MACRO = "fakeram_256x128"
MACROS = 8


def constant(number, bits=32):
    return format(number, f"0{bits}b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="pred_functional")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    cells = module["cells"]
    clock = module["ports"]["clk"]["bits"][0]
    problems = []

    # Clock gates. A register on a gate's clock takes D at the edge of clk when the
    # gate's enable was high before it, so it becomes a register on clk with that
    # enable. This holds only with the test enable at 0 and nothing but register
    # clocks on the gated clock.
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock]:
            problems.append(f"{name}: gate not on clk")
        if pins["SE"] != ["0"]:
            problems.append(f"{name}: test enable is not tied to 0")
        gates[pins["GCLK"][0]] = pins["ENA"][0]

    retimed = 0
    for name, cell in cells.items():
        if cell["type"] == GATE:
            continue
        pins = cell["connections"]
        for pin, bits in pins.items():
            if cell["port_directions"][pin] == "input" and set(bits) & set(gates):
                if cell["type"] != "$dff" or pin != "CLK":
                    problems.append(f"{name}: gated clock reaches pin {pin} of a {cell['type']}")
        if cell["type"] == "$dff" and pins["CLK"][0] in gates:
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = cell["parameters"]["CLK_POLARITY"]
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [gates[pins["CLK"][0]]]
            pins["CLK"] = [clock]
            retimed += 1
    for port in module["ports"].values():
        if set(port["bits"]) & set(gates):
            problems.append("a gated clock reaches a port")
    for name in [name for name, cell in cells.items() if cell["type"] == GATE]:
        del cells[name]

    # j-record macros: any read data in any cycle
    macros = [name for name, cell in cells.items() if cell["type"] == MACRO]
    if len(macros) != MACROS:
        problems.append(f"found {len(macros)} j-record macros, not {MACROS}")
    for name in macros:
        if cells[name]["connections"]["clk"] != [clock]:
            problems.append(f"{name}: macro not on clk")
    others = sorted({cell["type"] for cell in cells.values() if not cell["type"].startswith("$")} - {MACRO})
    if others:
        problems.append(f"cells without a model: {' '.join(others)}")

    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"cut: {len(problems)} problems")
        return 1

    for name in macros:
        width = len(cells[name]["connections"]["rd_out"])
        cells[name] = {
            "hide_name": 1, "type": "$anyseq", "attributes": {},
            "parameters": {"WIDTH": constant(width)},
            "port_directions": {"Y": "output"},
            "connections": {"Y": cells[name]["connections"]["rd_out"]}}
    design["modules"] = {args.top: module}

    json.dump(design, open(args.output, "w"))
    print(f"cut: {len(gates)} clock gates made {retimed} register enables, "
          f"{len(macros)} macros made free read data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
