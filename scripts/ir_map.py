#!/usr/bin/env python3
"""Worst static drop per tile, from the sign-off run's cell voltages (mV)."""
import csv
import sys
from collections import defaultdict

folder = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/ripple_fpe/ir"
tile = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
# The supply of the run's corner: 0.7 V at TT, 0.63 V at SS, 0.77 V at FF
SUPPLY_V = float(sys.argv[3]) if len(sys.argv) > 3 else 0.7

for net in ("VDD", "VSS"):
    worst = defaultdict(float)
    with open(f"{folder}/{net}.voltage.csv") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"ir_map: no voltages for {net}")
    for row in rows:
        volts = float(row["Voltage"])
        drop = SUPPLY_V - volts if net == "VDD" else volts
        key = (int(float(row["X location"]) // tile), int(float(row["Y location"]) // tile))
        worst[key] = max(worst[key], 1000.0 * drop)
    columns = range(max(k[0] for k in worst) + 1)
    print(f"{net}: worst drop in mV per {tile:g} um tile, north at the top, x from 0 at the left")
    print("   y \\ x " + " ".join(f"{int(c * tile):5d}" for c in columns))
    for y in range(max(k[1] for k in worst), -1, -1):
        print(f"{int(y * tile):8d} " + " ".join(f"{worst[(c, y)]:5.1f}" if (c, y) in worst else "    -" for c in columns))
    peak = max(worst.values())
    print(f"{net}: {peak:.1f} mV worst, {100 * peak / (1000 * SUPPLY_V):.2f}% of {SUPPLY_V} V, over {len(rows)} cell pins\n")
