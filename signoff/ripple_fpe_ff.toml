# Peak-workload power and static drop at the FF corner, with the same limits, window and SRAM
# figures as the main configuration, whose power and drop are taken at TT. Run it with
# --only power,ir.
include = ["signoff/ripple_fpe.toml"]
name = "ripple_fpe_ff"

[power]
corner = "FF"
