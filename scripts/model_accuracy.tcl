# One corner of the die-side timing of ripple_fpe, with the block as its Liberty view or flat

source [file join [file dirname [info script]] die_timing_load.tcl]

# worst path of one register pin, as slack, arrival and required time in ps
proc worst {direction bound pin} {
  set paths [find_timing_paths -$direction [get_pins $pin] -path_delay $bound -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  with_output_to_variable text {report_checks -$direction [get_pins $pin] -path_delay $bound -format full -digits 3}
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival] ||
      ![regexp {(-?[0-9.]+)\s+data required time} $text -> required] ||
      ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack] ||
      ![regexp {([\^v]) \S+ \([^)]*\)\s*\n\s*[-0-9.]+\s+data arrival time} $text -> edge]} {
    error "model_accuracy: no arrival, required time, slack or edge in the report of $pin"
  }
  list $slack $arrival $required [expr {$edge eq "^" ? "rise" : "fall"}]
}

set out [open $::env(MODEL_OUTPUT) w]
puts $out "port,direction,clock,setup_slack,setup_arrival,setup_required,setup_edge,hold_slack,hold_arrival,hold_required,hold_edge"
set count 0
foreach cell [get_cells {launch_* capture_*}] {
  set name [get_name $cell]
  regexp {^(launch|capture)_(.*)$} $name -> kind port
  if {$kind eq "launch"} {
    set direction from
    set pin $name/CLK
  } else {
    set direction to
    set pin $name/D
  }
  set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
  set setup [worst $direction max $pin]
  set hold [worst $direction min $pin]
  if {![llength $setup]} { set setup {- - - -} }
  if {![llength $hold]} { set hold {- - - -} }
  regsub {_([0-9]+)$} $port {[\1]} port
  puts $out [join [list $port [expr {$kind eq "launch" ? "in" : "out"}] $clock {*}$setup {*}$hold] ,]
  incr count
}
close $out
puts "model_accuracy: $view view at $corner, $count ports written to $::env(MODEL_OUTPUT)"
