"""Writes a copy of fpe_pipe with one named change to the registers that read the broadcast particle."""
import argparse
import pathlib
import re
import sys

HEAD_GATE = r"(  fpe_clock_gate u_gate_head \(\n    \.clk     \(clk\),\n    \.enable  \()pair_valid && pair_slot == 4'd0(\),)"

# Each change names the lines it must find, exactly once, and what they become.
CHANGES = {
    # head position registers on the free clock
    "head_on_clk": [(r"always_ff @\(posedge head_clk\) begin\n    head_x <= bc_x;",
                     "always_ff @(posedge clk) begin\n    head_x <= bc_x;")],
    # head gate enabled at slot 0 whether or not a pair is valid
    "slot_only": [(HEAD_GATE, r"\g<1>pair_slot == 4'd0\g<2>")],
    # head gate enabled by an OR that names pair_valid, which does not imply it
    "valid_or_slot": [(HEAD_GATE, r"\g<1>pair_valid || pair_slot == 4'd0\g<2>")],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    for pattern, replacement in CHANGES[args.change]:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            print(f"spoil: {pattern!r} matched {count} times in {args.source}, not once")
            return 1
    pathlib.Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
