# Pin sides from the data flow

uplevel #0 [list source [file join [file dirname [info script]] plan.tcl]]

# Ports enter on the west edge between the j-sets and leave on the east edge
# between the lane tails, where the logic behind them sits.
lassign $::plan_region(west) west_x0 west_y0 west_x1 west_y1
lassign $::plan_region(east) east_x0 east_y0 east_x1 east_y1
set west_third [expr {($west_y1 - $west_y0) / 3}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# APB and its clock and reset in the south third, next to the APB logic
set south_end [expr {$west_y0 + $west_third}]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] \
  -region left:[format %.3f $west_y0]-[format %.3f $south_end]

# Load port, core clock and reset in the middle, facing the predictor and the heads
set north_start [expr {$west_y1 - $west_third}]
set_io_pin_constraint -pin_names [port_names {ld_* clk rst_n}] \
  -region left:[format %.3f $south_end]-[format %.3f $north_start]

# Scan inputs and enable in the north third
set_io_pin_constraint -pin_names [port_names {scan_en scan_in*}] \
  -region left:[format %.3f $north_start]-[format %.3f $west_y1]

# Result port and scan outputs on the east band
set_io_pin_constraint -pin_names [port_names {res_* scan_out*}] \
  -region right:[format %.3f $east_y0]-[format %.3f $east_y1]

# Release 1.0's positions, so that a later release drops into the same die
source [file join [file dirname [info script]] pins_1_0.tcl]
