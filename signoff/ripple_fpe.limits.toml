# Ripple-FPE force engine: limits from the specification

kind = "block"
kit = "asap7"

# Ceiling on the planned size: twice the 83,000-cell estimate
cells = 166000

[limits]
# 3% per rail at 1.25 times peak-workload power, held at 1.0 times that power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Peak-workload window, and SRAM power for IR analysis per macro
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.5, fakeregfile_64x64 = 1.2, fakeram_256x64 = 1.5 }

# Core clock 1.35 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# APB clock 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Load port: 333 ps outside, both directions
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Result port: 370 ps outside, both directions
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# APB and scan ports: 40% of their clock's period
[[timing.port]]
name = ["apb_*", "scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# Two interactions a cycle: 4,096 cycles plus fill for a sweep of 32 by 256
[[goal]]
figure = "bench_sweep_cycles"
max = 4200

# Outline fixed at RTL freeze from the 66% starting utilization: die 204.228 x 284.040 um
# (core 199.908 x 279.720 um). It never grows.
[[goal]]
figure = "die_area_um2"
max = 58009.0
