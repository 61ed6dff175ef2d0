# Slack of a routed DEF at one corner, overall and through given pins, on its own extraction

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow parasitics.tcl]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TIMING_SPEF)
read_spef $::env(TIMING_SPEF)

set delay $::env(TIMING_DELAY)
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
  puts "eco_metal_timing: FAILED, no path timed"
  exit 1
}
set worst [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
puts [format "eco_metal_timing: %s worst %.2f ps" $delay $worst]

foreach name $::env(TIMING_PINS) {
  set pin [get_pins $name]
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "eco_metal_timing: FAILED, no path through $name"
    exit 1
  }
  puts [format "eco_metal_timing: %s through %s %.2f ps" $delay $name [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
