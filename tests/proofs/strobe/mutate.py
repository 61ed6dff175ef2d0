"""Writes a copy of fpe_pred, renamed fpe_pred_mutant, with one named change."""
import argparse
import pathlib
import re
import sys

# Each change names the lines it must find, exactly once, and what they become.
CHANGES = {
    # reset of strobe and capture lost: the condition of their reset branch is 0
    "strobe_reset": [(r"(    if \()rst(\) begin\n      strobe\[AT_BROADCAST:1\] <= '0;)", r"\g<1>1'b0\g<2>")],
    # reset of read_now lost: the reset branch leaves read_now as it is
    "read_now_reset": [(r"(      reading <= 1'b0;\n)      read_now <= 1'b0;\n", r"\g<1>")],
    # the position fields copied three cycles late, when the read register holds the next record
    "position_tap": [(r"(localparam int AT_POSITION = )15;", r"\g<1>18;")],
    # no change, for the check that the two copies agree
    "none": [],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    edits = [(r"^module fpe_pred \($", "module fpe_pred_mutant (")] + CHANGES[args.change]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            print(f"mutate: {pattern!r} matched {count} times in {args.source}, not once")
            return 1
    pathlib.Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
