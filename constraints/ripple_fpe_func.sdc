# Functional mode, in ps and fF
set clk_period 740.7
set pclk_period 10000
set load_budget 333
set result_budget 370
source [file join [file dirname [info script]] ripple_fpe_common.sdc]

# Functional mode holds scan_en low. The layout flow sets SCAN_EN_FREE so that shift paths get
# hold repair and scan_en gets its buffer tree.
if {!([info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))} {
  # scan_en is low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}
