# Synthesis of ripple_fpe with gatesyn; tools/flow.mk passes the settings in the environment
set out $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
set_thread_count $threads

# libraries, the first Vt first, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Flops and latches of other Vts, and flops without a scan twin, stay out so that the scan
# swap after the floorplan finds DFFHQN cells of the first Vt.
set_dont_use $::env(SYNTH_DONT_USE)

# Units stay modules so that cells can be counted by unit.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# Registers keep their names and polarity, and equal ones stay apart, such as the
# pipelines' copies of the predicted particle.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Further clock gates from register enables, on the cell that the RTL's gates use
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
set_reset_inputs {rst_n presetn}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.txt

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types > $out/electrical.rpt
write_register_record $out/registers.tsv

# netlists
write_netlist $out/ripple_fpe_hier.v
write_netlist -flat $out/ripple_fpe.v
