# Hold inside ripple_fpe under die-side flat timing: the block flat with its SPEF in the wrapper
# of make's model rules, with the die constraints and derates (die_timing_load.tcl). Writes the
# worst hold endpoints inside the block whose launch and capture clocks are the same, and fails
# when the worst of them is under FLAT_HOLD_FLOOR ps or when none is found.
#
# The die constraints leave out the block's own crossing exceptions, which the Liberty view
# does not need: the hold false paths between clk and pclk of the common constraints' crossing
# section are set here again, and paths from the reset ports, which the die constraints cut
# through the block's pins, never reach this list.

foreach name {FLAT_HOLD_FLOOR FLAT_HOLD_COUNT} {
  if {![info exists ::env($name)]} {
    puts "flat_hold: $name is not set"
    exit 2
  }
}
set ::env(MODEL_VIEW) flat
source [file join [file dirname [info script]] die_timing_load.tcl]

# the block's crossing exceptions (common constraints, crossing section)
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

set floor $::env(FLAT_HOLD_FLOOR)
set wanted $::env(FLAT_HOLD_COUNT)
set paths [find_timing_paths -path_delay min -group_path_count [expr {$wanted * 20}] -endpoint_path_count 1 -sort_by_slack]
set out [open $::env(MODEL_OUTPUT) w]
puts $out "slack_ps,launch_clock,capture_clock,startpoint,endpoint"
set rows 0
set worst {}
set outside 0
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![string match u_block/* $endpoint]} {
    incr outside
    continue
  }
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {$launch ne $capture} {
    puts "flat_hold: a path from $launch to $capture at $endpoint is timed for hold despite the exceptions"
    close $out
    exit 1
  }
  set slack [get_property $path slack]
  if {$worst eq {}} {
    set worst $slack
  }
  if {$rows < $wanted} {
    puts $out [format "%.3f,%s,%s,%s,%s" $slack $launch $capture [get_full_name [get_property $path startpoint]] $endpoint]
    incr rows
  }
}
close $out
if {$worst eq {}} {
  puts "flat_hold: no hold path ends inside the block at $corner"
  exit 1
}
puts [format "flat_hold: worst hold inside the block at %s %.3f ps over %d endpoints listed, %d ports' paths left out" \
  $corner $worst $rows $outside]
if {$worst < $floor} {
  puts [format "flat_hold: FAIL, %.3f ps is under the floor of %s ps" $worst $floor]
  exit 1
}
puts [format "flat_hold: PASS, %.3f ps against a floor of %s ps" $worst $floor]
