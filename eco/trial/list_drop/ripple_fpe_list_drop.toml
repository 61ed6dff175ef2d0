# Sign-off of the trial ECO list_drop, run from the patched copy of the project that
# make eco-trial writes (build/eco_trial/list_drop/project). The ECO's layout is in
# build/eco/list_drop and its start is the released routed database of the base.
include = ["signoff/ripple_fpe.limits.toml", "signoff/ripple_fpe.sources.toml", "signoff/ripple_fpe.common.toml"]
name = "ripple_fpe_list_drop"
design = "design.json"

[vars]
eco = "../../../eco/list_drop"
base = "../../../flow/results/asap7/ripple_fpe/base"

[files]
synth = "../reference.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# A metal-only change: the base's cells, places, pins and outline, its clock tree and its
# power layers stay as they are, and only signal wiring on M1 to M7 may differ.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# the product's goal, the logic's energy per cycle at 689.7 ps
[[goal]]
figure = "logic_energy_pj"
value = "(power_mw - macro_power_mw) * 0.6897"
max = 70.9

# the ECO's own: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
