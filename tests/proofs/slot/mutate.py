"""Writes the changed copies of the pair_slot proof: the mutant engine, or a spoiled memory model."""
import argparse
import pathlib
import re
import sys

# Each change names its file and the lines it must find there, exactly once, and what they become.
CHANGES = {
    # mutant 103: bit 2 inverted in the value that pair_slot holds while pair_valid is low
    "hold_bit2": ("fpe_pred.sv", [(r"(          pair_first <= 1'b0;\n        end\n      end)\n",
                                   r"\g<1> else begin\n        pair_slot <= pair_slot ^ 4'b0100;\n      end\n")]),
    # bit 2 inverted in the value that pair_slot counts to while pair_valid is high
    "count_bit2": ("fpe_pred.sv", [(r"pair_slot <= pair_slot \+ 4'd1;",
                                    r"pair_slot <= (pair_slot + 4'd1) ^ 4'b0100;")]),
    # no change, for the check that the two copies agree
    "none": ("fpe_pred.sv", []),
    # the i-data memory's model reads at every edge, enabled or not
    "read_every_cycle": ("fakeram7_64x256.sv", [(r"    if \(ce_in\) begin\n      rd_out <= mem\[addr_in\];\n",
                                                  r"    rd_out <= mem[addr_in];\n    if (ce_in) begin\n")]),
}


def edit(text, edits, source):
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise ValueError(f"mutate: {pattern!r} matched {count} times in {source}, not once")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source", help="folder of the file that the change edits")
    parser.add_argument("target")
    parser.add_argument("--same-names", action="store_true",
                        help="keep the module's name and write no top, for a bench run")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    target = pathlib.Path(args.target)
    file, edits = CHANGES[args.change]
    try:
        text = edit((source / file).read_text(), edits, file)
        if args.same_names or file != "fpe_pred.sv":
            (target / file).write_text(text)
            return 0
        text = edit(text, [(r"^module fpe_pred \($", "module fpe_pred_mutant (")], file)
        top = edit((source / "ripple_fpe.sv").read_text(),
                   [(r"^module ripple_fpe #\($", "module ripple_fpe_mutant #("),
                    (r"^  fpe_pred u_pred \($", "  fpe_pred_mutant u_pred (")], "ripple_fpe.sv")
    except ValueError as error:
        print(error)
        return 1
    (target / "fpe_pred_mutant.sv").write_text(text)
    (target / "ripple_fpe_mutant.sv").write_text(top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
