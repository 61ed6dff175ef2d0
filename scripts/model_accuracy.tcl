# One corner of the die-side timing of ripple_fpe, with the block as its Liberty view or flat

foreach name {MODEL_VIEW MODEL_CORNER MODEL_LIBS MODEL_WRAPPER MODEL_WRAPPER_SPEF MODEL_DIE_SDC MODEL_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "model_accuracy: $name is not set"
    exit 2
  }
}
set view $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)

# libraries and netlists
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
if {$view eq "model"} {
  read_liberty $::env(MODEL_BLOCK_LIB)
} elseif {$view eq "flat"} {
  read_verilog $::env(MODEL_BLOCK_NETLIST)
} else {
  puts "model_accuracy: MODEL_VIEW is model or flat, not $view"
  exit 2
}
read_verilog $::env(MODEL_WRAPPER)
link_design ripple_fpe_die
if {$view eq "flat"} {
  read_spef -path u_block $::env(MODEL_BLOCK_SPEF)
}
read_spef $::env(MODEL_WRAPPER_SPEF)

# die constraints, and the die's own 5% OCV; the block's macros carry 10% inside it
set fpe_instances u_block
source $::env(MODEL_DIE_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$view eq "flat"} {
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}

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
