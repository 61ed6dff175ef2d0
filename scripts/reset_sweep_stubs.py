#!/usr/bin/env python3
"""Idle stand-ins for core units: each keeps its RTL header and drives its outputs low."""
import argparse
import pathlib
import re
import sys

OUTPUT = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)\s*,?\s*(?://.*)?$")


def stub(rtl, module):
    path = rtl / f"{module}.sv"
    if not path.is_file():
        sys.exit(f"reset_sweep_stubs: no file {path}")
    lines = path.read_text().splitlines()

    # header, from the module line to the line that closes the port list
    start = next((i for i, line in enumerate(lines) if re.match(rf"^module\s+{module}\b", line)), None)
    if start is None:
        sys.exit(f"reset_sweep_stubs: no module {module} in {path}")
    end = next((i for i in range(start, len(lines)) if re.match(r"^\s*\);", lines[i])), None)
    if end is None:
        sys.exit(f"reset_sweep_stubs: no end of the port list of {module} in {path}")
    header = lines[start:end + 1]

    outputs = []
    for line in header:
        if re.match(r"^\s*output\b", line):
            match = OUTPUT.match(line)
            if not match:
                sys.exit(f"reset_sweep_stubs: cannot read the output port in '{line.strip()}' of {path}")
            outputs.append(match.group(1))
    if not outputs:
        sys.exit(f"reset_sweep_stubs: {module} has no output port in {path}")

    body = [f"  assign {name} = '0;" for name in outputs]
    return "\n".join(header + [""] + body + ["", "endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=pathlib.Path, help="RTL folder")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("modules", nargs="+")
    args = parser.parse_args()

    text = [f"// Idle stand-ins from the headers in {args.rtl}", ""]
    text += [stub(args.rtl, module) for module in args.modules]
    args.output.write_text("\n".join(text))
    print(f"reset_sweep_stubs: {len(args.modules)} stand-ins in {args.output}")


if __name__ == "__main__":
    main()
