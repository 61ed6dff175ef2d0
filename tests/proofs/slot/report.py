"""Reports on the tied pair: what the mutant's copy still reaches once merged, and which ties a trace breaks."""
import argparse
import json
import sys


def read_names(path):
    names = {}
    for line in open(path):
        key, name = line.split(" ", 1)
        names[key] = name.strip()
    return names


def merged(args):
    """Ties whose two sides are not the same nets after merging, and ports of the
    mutant that are not the original's nets."""
    module = json.load(open(args.netlist))["modules"][args.top]
    names = read_names(args.names)
    ties = module["ports"]["tie_equal"]["bits"]
    cells = {cell["connections"]["Y"][0]: cell for cell in module["cells"].values()
             if cell["type"] == "$eq" and len(cell["connections"]["Y"]) == 1}
    apart = []
    for index, bit in enumerate(ties):
        cell = cells.get(bit)
        if cell is None or cell["connections"]["A"] != cell["connections"]["B"]:
            apart.append(names[f"tie_equal[{index}]"])
    ports = []
    for name, port in sorted(module["ports"].items()):
        if not name.endswith("_mutant") or name.startswith("loose_"):
            continue
        twin = module["ports"][name[:-len("_mutant")] + "_original"]
        differ = sum(1 for mine, theirs in zip(port["bits"], twin["bits"]) if mine != theirs)
        if differ:
            ports.append(f"{name[:-len('_mutant')]} ({differ} bits)")
    print(f"merged: {len(ties) - len(apart)} of {len(ties)} ties have one net on both sides; "
          f"the others: {', '.join(apart) or 'none'}")
    print(f"merged: ports of the mutant apart from the original's: {', '.join(ports) or 'none'}")
    return 0


def trace(args):
    """Names the ties that are 0 in the last step of a trace."""
    names = read_names(args.names)
    code = None
    value = None
    depth = 0
    for line in open(args.vcd):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and words[4] == "tie_equal" and depth == 1:
            code = words[3]
        elif code and words[0].startswith("b") and len(words) == 2 and words[1] == code:
            value = words[0][1:]
    if value is None:
        print("trace: no tie_equal in the trace")
        return 1
    value = value.rjust(sum(1 for key in names if key.startswith("tie_equal")), "0")
    broken = [names[f"tie_equal[{index}]"] for index, bit in enumerate(reversed(value)) if bit == "0"]
    print(f"trace: ties broken in the last step: {', '.join(broken) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("merged")
    one.add_argument("netlist")
    one.add_argument("names")
    one.add_argument("--top", default="slot_pair")
    two = commands.add_parser("trace")
    two.add_argument("vcd")
    two.add_argument("names")
    args = parser.parse_args()
    return merged(args) if args.command == "merged" else trace(args)


if __name__ == "__main__":
    sys.exit(main())
