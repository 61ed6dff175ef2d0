# Synthesis of ripple_fpe's APB side with gatesyn for the reset sweep; tools/reset_sweep.sh passes the settings
set out $::env(SWEEP_OUT)
set_thread_count $::env(SWEEP_THREADS)

# RVT cells only, at TT
foreach lib $::env(SWEEP_LIBS) {
  read_liberty $lib
}
read_lef $::env(SWEEP_LEFS)
set_dont_use -quiet $::env(SWEEP_DONT_USE)

# Registers keep their names and polarity, as in the product's synthesis.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# No clock gates are inferred. The netlist has no clock tree to balance them, so each would
# clock its registers one gate delay after the rest.

# design, with the core units as black boxes
set options [list -top ripple_fpe -parameter PIPES=$::env(SWEEP_PIPES)]
foreach module $::env(SWEEP_BLACK_BOXES) {
  lappend options -blackbox $module
}
set_reset_inputs {rst_n presetn}
read_rtl {*}$options $::env(SWEEP_FILES)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SWEEP_SDC)] $::env(SWEEP_SDC)

synthesize -effort high

report_cell_usage -flat > $out/cells.rpt
write_netlist -flat $out/ripple_fpe.v
