# Functional mode, in ps and fF
# Core period of the 1.45 GHz grade (release 1.3); the locked limits allow at most 740.7 ps.
# The scan ports' 40% budget follows it in the common constraints.
set clk_period 689.7
# The crossings' bound is one functional core period (common constraints).
set core_period $clk_period
set pclk_period 10000
set load_budget 333
set result_budget 370
source [file join [file dirname [info script]] ripple_fpe_common.sdc]

# Functional mode holds scan_en low. The layout flow sets SCAN_EN_FREE, so that shift paths get
# hold repair and scan_en gets its buffer tree.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  # scan_en changes only between shift and capture under the 10 ns test clock, so its paths
  # into both domains get the shift mode's 6 ns after its 40% budget, in place of a core cycle.
  set_max_delay 6000 -from [get_ports scan_en]

  # scan_en holds still through each mode, so it has no hold relation.
  set_false_path -hold -from [get_ports scan_en]
} else {
  # scan_en is low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}
