#!/usr/bin/env python3
"""Bad copies of a routed netlist for the capture test: two neighbours of a chain exchanged, or one flop held in shift."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def fail(message):
    print(f"bad_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def statement_span(text, name):
    match = re.search(r"^\s*SDFH\w+\s+" + re.escape("\\" + name) + r"\s+\(.*?\);", text, re.S | re.M)
    if not match:
        fail(f"no scan flop {name}")
    return match.span()


def pin_net(text, name, pin):
    start, end = statement_span(text, name)
    found = re.search(r"\." + pin + r"\((.*?)\)", text[start:end], re.S)
    if not found:
        fail(f"{name} has no pin {pin}")
    return found.group(1)


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    body, count = re.subn(r"(\." + pin + r"\().*?(\))", lambda match: match.group(1) + net + match.group(2),
                          text[start:end], count=1, flags=re.S)
    if count != 1:
        fail(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("definition")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=700)
    parser.add_argument("--fault", choices=["swap", "shift-held"], default="swap")
    args = parser.parse_args()

    chains = scan_chains.read_definition(args.definition)
    cells = chains[args.chain]["cells"]
    if not 0 < args.position < len(cells) - 2:
        fail(f"position {args.position} is not inside chain {args.chain}")
    text = open(args.netlist).read()
    first, second, after = cells[args.position:args.position + 3]

    # Chain order ... before, first, second, after ... becomes ... before, second, first, after ...
    if args.fault == "swap":
        into_first = pin_net(text, first, "SI")
        into_second = pin_net(text, second, "SI")
        into_after = pin_net(text, after, "SI")
        text = set_pin(text, second, "SI", into_first)
        text = set_pin(text, first, "SI", into_after)
        text = set_pin(text, after, "SI", into_second)
        print(f"bad_netlist: chain {args.chain} positions {args.position} and {args.position + 1} exchanged "
              f"({first}, {second})")

    # The flop's scan enable moves to a tie-high net, so it captures its scan input.
    else:
        tie = re.search(r"^\s*TIEHIx1\w+\s+\S+\s+\(\.H\((.*?)\)\);", text, re.M)
        if not tie:
            fail("no tie-high cell")
        text = set_pin(text, first, "SE", tie.group(1))
        print(f"bad_netlist: SE of chain {args.chain} position {args.position} ({first}) tied high")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
