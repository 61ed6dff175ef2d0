"""Checks that every register of a stage-clocked pipeline reads only the stage before it."""
import argparse
import json
import sys

SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$sr", "$ff"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="stage_clk")
    parser.add_argument("--outputs", nargs="+", required=True)
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    ports = module["ports"]
    clock_bits = {bit: index for index, bit in enumerate(ports[args.clock]["bits"])}
    last_stage = len(clock_bits) - 1
    inputs = {bit for name, port in ports.items()
              if port["direction"] == "input" and name != args.clock for bit in port["bits"]}

    # drivers of every net bit: a register, a combinational cell, or an input
    register_of = {}
    drivers = {}
    problems = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell["port_directions"]
        if kind in SEQUENTIAL:
            if kind != "$dff" or cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                problems.append(f"{name}: {kind} is not a plain rising-edge register")
                continue
            clock = cell["connections"]["CLK"][0]
            if clock not in clock_bits:
                problems.append(f"{name}: clock is not a bit of {args.clock}")
                continue
            for bit in cell["connections"]["Q"]:
                register_of[bit] = (name, clock_bits[clock])
        elif kind.startswith("$") and not kind.startswith("$mem"):
            for port, bits in cell["connections"].items():
                if directions[port] == "output":
                    for bit in bits:
                        drivers[bit] = [b for p, bs in cell["connections"].items()
                                        if directions[p] == "input" for b in bs]
        else:
            problems.append(f"{name}: cell {kind} is not read by this check")

    def sources(bits):
        found = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit in register_of:
                found.add(register_of[bit][1])
            elif bit in inputs:
                found.add(-1)
            elif bit in clock_bits:
                found.add("clock")
            elif bit in drivers:
                stack.extend(drivers[bit])
            else:
                found.add("undriven")
        return found

    registers = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in clock_bits:
            continue
        registers += 1
        stage = clock_bits[cell["connections"]["CLK"][0]]
        wrong = sources(cell["connections"]["D"]) - {stage - 1}
        if wrong:
            problems.append(f"{name} (stage {stage}) reads stages {sorted(map(str, wrong))}")

    for output in args.outputs:
        wrong = sources(ports[output]["bits"]) - {last_stage}
        if wrong:
            problems.append(f"output {output} reads stages {sorted(map(str, wrong))}")

    for problem in problems[:20]:
        print(problem)
    print(f"stages {last_stage + 1}, registers {registers}, problems {len(problems)}")
    return 0 if registers and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
