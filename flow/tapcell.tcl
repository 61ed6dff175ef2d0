# Rows, end caps and taps

set tap_master $::env(TAP_CELL_NAME)
set tap_distance 25

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows in the narrow channels beside macros get no taps from tapcell, so each such row
# gets one at both ends here; the channels are too narrow for any cell to be far from them.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  foreach span [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}] {
    lassign $span x0 x1
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      lappend taps $span
    }
  }
  if {[llength $taps] > 0} {
    continue
  }
  if {[$box dx] < 2 * $tap_width} {
    puts "tapcell: row [$row getName] is too short for taps"
    continue
  }
  foreach {x name} [list [$box xMin] left [expr {[$box xMax] - $tap_width}] right] {
    set inst [odb::dbInst_create $block $master TAP_[$row getName]_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "tapcell: $added taps added in short rows"
