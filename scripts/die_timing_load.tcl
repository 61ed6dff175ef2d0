# Die-side timing of ripple_fpe at one corner, loaded for the scripts that source this file:
# the fast or slow cells, the block as its Liberty view (MODEL_VIEW model) or flat with its
# SPEF (MODEL_VIEW flat), the wrapper of make's model rules (a flop at each port), the die constraints and
# the die's derates. Sourced by model_accuracy.tcl and flat_hold.tcl.

foreach name {MODEL_VIEW MODEL_CORNER MODEL_LIBS MODEL_WRAPPER MODEL_WRAPPER_SPEF MODEL_DIE_SDC MODEL_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "die_timing_load: $name is not set"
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
  puts "die_timing_load: MODEL_VIEW is model or flat, not $view"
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
