# Part of both modes' constraints; the mode's file sets the periods and budgets in ps
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros' timing views are typical-only, so they carry 10% where the cells carry 5%.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers, once the tree exists.
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# load port
set load_inputs [get_ports {ld_valid ld_last ld_data[*]}]
set_input_delay {*}$clk_reference -max $load_budget $load_inputs
set_input_delay {*}$clk_reference -min 0 $load_inputs
set_output_delay {*}$clk_reference -max $load_budget [get_ports ld_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports ld_ready]

# result port
set_input_delay {*}$clk_reference -max $result_budget [get_ports res_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$clk_reference -max $result_budget $result_outputs
set_output_delay {*}$clk_reference -min 0 $result_outputs

# APB
set apb_budget [expr {0.4 * $pclk_period}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$pclk_reference -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_reference -min 0 $apb_inputs
set_output_delay {*}$pclk_reference -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_reference -min 0 $apb_outputs

# scan chains, 0 to 14 on clk and 15 on pclk
set scan_budget [expr {0.4 * $clk_period}]
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$clk_reference -max $scan_budget [get_ports $core_chains -filter "direction == input"]
set_input_delay {*}$clk_reference -min 0 [get_ports $core_chains -filter "direction == input"]
set_output_delay {*}$clk_reference -max $scan_budget [get_ports $core_chains -filter "direction == output"]
set_output_delay {*}$clk_reference -min 0 [get_ports $core_chains -filter "direction == output"]
set_input_delay {*}$pclk_reference -max $apb_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_reference -max $apb_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_reference -min 0 [get_ports {scan_out[15]}]

# scan enable, timed on clk; its paths into the pclk chain fall under the crossing bound below
set_input_delay {*}$clk_reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]

# Crossings between clk and pclk. The clocks are asynchronous, and every path between them
# ends on a synchronizer's first stage or on a word held stable until a synchronized toggle
# admits it. One functional core period, set by the mode's file, bounds the wire and the skew
# of such a word against its toggle.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The same bound from pclk to clk, for the command's held words and toggle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets. Each reset pin asserts its domain's reset directly, through an OR with
# the last stage of its two-stage synchronizer, and is released only through the stages. A
# fall must reach every register that it resets within 550 ps, the margin that the
# specification asks of a fall before the edge at which it takes effect.
set reset_bound 550
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no clock, so no hold relation.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts the pclk domain's reset the same way, within the same bound.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports presetn]

# presetn has no clock, so no hold relation.
set_false_path -hold -from [get_ports presetn]
