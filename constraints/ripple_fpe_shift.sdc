# Scan shift mode, in ps and fF
set clk_period 10000
set pclk_period 10000
set load_budget [expr {0.4 * $clk_period}]
set result_budget [expr {0.4 * $clk_period}]
# The crossings keep the functional core period as their bound in shift too; it equals
# clk_period in the functional constraints.
set core_period 689.7
source [file join [file dirname [info script]] ripple_fpe_common.sdc]

# scan_en is high through the whole shift
set_case_analysis 1 [get_ports scan_en]
