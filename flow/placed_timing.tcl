# Placed timing against the functional constraints, ideal clocks, placement parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_units
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
