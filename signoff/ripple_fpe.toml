include = ["signoff/ripple_fpe.limits.toml", "signoff/ripple_fpe.sources.toml", "signoff/ripple_fpe.common.toml"]
design = "design.json"

# Release 1.1: peak-workload power at least 10% below release 1.0's 159.4 mW (signoff-13), at
# the same window, corner and SRAM figures
[[goal]]
figure = "power_mw"
max = 143.5

[files]
synth = "build/synth/ripple_fpe.v"
def = "build/flow/results/asap7/ripple_fpe/base/6_final.def"
gds = "build/flow/results/asap7/ripple_fpe/base/6_final.gds"

[[rebuilt]]
committed = "views/ripple_fpe.lef"
built = "build/views/ripple_fpe.lef"

[[rebuilt]]
committed = "views/ripple_fpe_slow.lib"
built = "build/views/ripple_fpe_slow.lib"

[[rebuilt]]
committed = "views/ripple_fpe_fast.lib"
built = "build/views/ripple_fpe_fast.lib"

[[rebuilt]]
committed = "views/ripple_fpe_die.sdc"
built = "build/views/ripple_fpe_die.sdc"

[[rebuilt]]
committed = "views/ripple_fpe_bumps.csv"
built = "build/views/ripple_fpe_bumps.csv"
