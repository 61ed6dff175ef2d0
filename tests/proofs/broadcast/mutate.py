"""Writes a copy of fpe_pred with one named change, under the same module name."""
import argparse
import pathlib
import re
import sys

# Each change names the lines it must find, exactly once, and what they become.
CHANGES = {
    # bc_x loaded in every cycle instead of on the broadcast strobe
    "bc_every_cycle": [(r"(  always_ff @\(posedge )broadcast_clk(\) begin\n)    bc_x <= next_position\[0\];\n",
                        r"\g<1>clk\g<2>    bc_x <= next_position[0];\n  end\n\n\g<1>broadcast_clk\g<2>")],
    # each particle's pairs start at slot 1, in the cycle after its broadcast
    "slot_from_one": [(r"(        pair_valid <= 1'b1;\n        pair_slot <= )4'd0;", r"\g<1>4'd1;")],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    for pattern, replacement in CHANGES[args.change]:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            print(f"mutate: {pattern!r} matched {count} times in {args.source}, not once")
            return 1
    pathlib.Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
