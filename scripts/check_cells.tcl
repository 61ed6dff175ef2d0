# SLVT share of the standard cells in the routed database (CHECK_DB, else 6_final.odb in RESULTS_DIR)

proc fail {message} {
  puts "FAIL slvt_share: $message"
  puts "check_cells: 1 check, 1 failed"
  exit 1
}

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set database $::env(RESULTS_DIR)/6_final.odb
} else {
  fail "neither RESULTS_DIR nor CHECK_DB is set"
}
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
puts "check_cells: $database"

# Logic cells only: taps, fillers and decaps are physical, and the macros are no standard cells
set counts [dict create L 0 R 0 SL 0]
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isFiller]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend others [$master getName]
  }
}

set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $others]}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [llength $others]]
if {[llength $others]} {
  fail "[llength $others] cells of no known Vt, such as [lindex [lsort -unique $others] 0]"
}
if {$total == 0} {
  fail "no standard cells in $database"
}

# The specification's limit
set limit 35.0
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  fail [format "%.2f%% of %d cells are SLVT, above %.0f%%" $share $total $limit]
}
puts [format "PASS slvt_share: %.2f%% of %d cells are SLVT (at most %.0f%%)" $share $total $limit]
puts "check_cells: 1 check, 0 failed"
