#!/usr/bin/env python3
"""Power of the spare cells by kind, from a per-instance power table (instance, cell,
internal_w, switching_w, leakage_w, total_w; tab-separated, as the idle-power run writes it)."""
import argparse
import collections
import csv
import re
import sys

SPARE = re.compile(r"spare_c\d+_([a-z]+?)\d*$")
FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="per-instance power table")
    arguments = parser.parse_args()
    with open(arguments.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [field for field in ("instance",) + FIELDS if field not in (reader.fieldnames or ())]
        if missing:
            sys.exit(f"spare_power: {arguments.table} has no column {', '.join(missing)}")
        sums = collections.defaultdict(lambda: [0.0] * len(FIELDS))
        counts = collections.Counter()
        total = 0.0
        rows = 0
        for row in reader:
            rows += 1
            values = [float(row[field]) for field in FIELDS]
            total += values[-1]
            match = SPARE.match(row["instance"])
            if match:
                counts[match.group(1)] += 1
                sums[match.group(1)] = [a + b for a, b in zip(sums[match.group(1)], values)]
    if not counts:
        sys.exit(f"spare_power: no spare cell among the {rows} instances of {arguments.table}")
    print("kind      cells  internal mW  switching mW  leakage mW  total mW")
    for kind in sorted(counts):
        print(f"{kind:8} {counts[kind]:6} " + "".join(f"{value * 1e3:13.4f}" for value in sums[kind]))
    spare = sum(values[-1] for values in sums.values())
    print(f"spares {sum(counts.values())} cells, {spare * 1e3:.4f} mW of {total * 1e3:.4f} mW "
          f"({100 * spare / total:.2f}%)")


if __name__ == "__main__":
    main()
