include = ["signoff/ripple_fpe.limits.toml", "signoff/ripple_fpe.sources.toml", "signoff/ripple_fpe.common.toml"]
design = "design.json"

# Release 1.3: the logic's energy per cycle at 689.7 ps, (power - SRAM power) x period, at most
# release 1.1's 70.9 pJ (95.7 mW at 740.7 ps). The SRAMs' power is the specification's fixed
# figure at any clock, so a goal on total power would wrongly credit them at the faster clock.
[[goal]]
figure = "logic_energy_pj"
value = "(power_mw - macro_power_mw) * 0.6897"
max = 70.9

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
committed = "views/ripple_fpe_die_shift.sdc"
built = "build/views/ripple_fpe_die_shift.sdc"

[[rebuilt]]
committed = "views/ripple_fpe_bumps.csv"
built = "build/views/ripple_fpe_bumps.csv"
