#!/usr/bin/env python3
"""Final DEF of a metal-only ECO: the patched DEF with the changed nets' entries of the scratch DEF."""

import argparse
import sys

from def_layout import DefError, read_def, write_def


def fail(message):
    sys.exit(f"eco_metal_splice: FAILED, {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changed", required=True, help="changed_nets.txt of the ECO session")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    if not changed:
        fail(f"{args.changed} names no net")
    try:
        patched = read_def(args.patched)
        scratch = read_def(args.scratch)
    except DefError as error:
        fail(str(error))

    routed = {name: text for name, text in scratch["NETS"] if name in changed}
    missing = [name for name in changed if name not in routed]
    if missing:
        fail(f"the scratch DEF has no regular net {', '.join(missing)}")

    spliced = 0
    nets = []
    for name, text in patched["NETS"]:
        if name in routed:
            text = routed[name]
            spliced += 1
        nets.append((name, text))
    if spliced != len(changed):
        fail(f"{spliced} of {len(changed)} changed nets found in the patched DEF")
    patched["NETS"] = nets
    write_def(patched, args.output)
    print(f"eco_metal_splice: {spliced} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
