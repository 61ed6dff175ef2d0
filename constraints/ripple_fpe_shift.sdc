# Scan shift mode, in ps and fF
set clk_period 10000
set pclk_period 10000
set load_budget [expr {0.4 * $clk_period}]
set result_budget [expr {0.4 * $clk_period}]
source [file join [file dirname [info script]] ripple_fpe_common.sdc]

# scan_en is high through the whole shift
set_case_analysis 1 [get_ports scan_en]
