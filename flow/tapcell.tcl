# Rows, end caps and taps

set tap_master $::env(TAP_CELL_NAME)
set tap_distance 25

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]

# Rows under the placement blockages between stacked macros (macros.tcl) are cut back to the
# blockage's edge, and their end caps and taps there removed, so that no cell stands in them.
set pockets {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend pockets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clipped 0
foreach pocket $pockets {
  lassign $pocket px0 py0 px1 py1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMin] < $px1 && [$box xMax] > $px0 && \
        [$box yMin] < $py1 && [$box yMax] > $py0} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $px1 || [$box xMax] <= $px0 || [$box yMin] >= $py1 || [$box yMax] <= $py0} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set spans {}
    if {$px0 - [$box xMin] >= 2 * $width} {
      set count [expr {($px0 - [$box xMin]) / $width}]
      lappend spans [list [$box xMin] $count [expr {[$box xMin] + $count * $width - $tap_width}]]
    }
    if {[$box xMax] - $px1 >= 2 * $width} {
      set start [expr {[$box xMin] + int(ceil(double($px1 - [$box xMin]) / $width)) * $width}]
      lappend spans [list $start [expr {([$box xMax] - $start) / $width}] $start]
    }
    odb::dbRow_destroy $row

    # each part gets a tap at its new end
    set part 0
    foreach span $spans {
      lassign $span x count tap_x
      odb::dbRow_create $block ${name}_part$part $site $x $y $orient HORIZONTAL $count $width
      set tap [odb::dbInst_create $block $master TAP_${name}_part${part}_cut]
      $tap setOrient $orient
      $tap setLocation $tap_x $y
      $tap setPlacementStatus LOCKED
      incr part
    }
    incr clipped
  }
}
puts "tapcell: [llength $pockets] blockages, $clipped rows cut back at them"

# Rows in the narrow channels beside macros get no taps from tapcell, so each such row
# gets one at both ends here; the channels are too narrow for any cell to be far from them.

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
