# Power grid fed from the bump array on M9

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# M9 straps on the bump sites
# The M9 pitch divides the bump pitch, and the offset centres each pad midway between a VSS
# and a VDD strap, so that every pad lands on as many straps as a pad of the other rail; at
# 5.4 um the pads of the second and fourth columns landed on three straps of one rail and four
# of the other. The array follows the bump script's rule. pdngen centres the first strap,
# VSS, at the offset from the core's west edge.
set bump_pitch 50.0
set bump_reach 25.0
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set bump_columns [expr {int(ceil(($die_width - 2 * $bump_reach) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set m9_pitch 5.0
set m9_offset [expr {fmod($bump_x0 + $m9_pitch / 4 - $core_x0 + $bump_pitch, $m9_pitch)}]

# Standard-cell grid
# The cell rails on M1 and M2 are stitched by narrow M3 straps, which drop through via
# stacks to the M8 and M9 mesh; M4 to M7 keep only the landings, so their tracks stay
# free for the pipelines, the j-record fanout and the accumulator buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 1.35

# M3 straps at the ends of the pin channels' rows
# The rows of a channel between facing macros stop 1.08 um from each macro, and where the
# nearest M3 strap of a rail falls outside them, that rail is fed from one side at the row
# end, over up to 5.2 um. The macros' clock taps sit there, and the worst pins of both rails
# lay on such ends (VSS at x = 20.0 um, y = 198.72 um in a j-set channel, VDD at x = 183.5 um
# in a tail channel). Where a rail's nearest strap lies more than half the pitch inside a row
# end, the rail gets a strap of its own 0.25 um inside the end, or just past another strap
# there. Each runs the core's height, as the grid's straps do.
set m3_pitch 5.4
set m3_first [expr {$core_x0 + 1.35}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
  }
}
set channel_ends {}
foreach west $macro_boxes {
  lassign $west - wy0 wx1 wy1
  foreach east $macro_boxes {
    lassign $east ex0 ey0 - ey1
    if {$ex0 - $wx1 < 4.0 || $ex0 - $wx1 > 16.0 || $ey0 >= $wy1 || $ey1 <= $wy0} {
      continue
    }
    set row_x0 $ex0
    set row_x1 $wx1
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rx0 [expr {[$box xMin] / double($dbu)}]
      set rx1 [expr {[$box xMax] / double($dbu)}]
      set ry [expr {[$box yMin] / double($dbu)}]
      if {$rx0 >= $wx1 && $rx1 <= $ex0 && $ry >= max($wy0, $ey0) && $ry < min($wy1, $ey1)} {
        set row_x0 [expr {min($row_x0, $rx0)}]
        set row_x1 [expr {max($row_x1, $rx1)}]
      }
    }
    if {$row_x1 > $row_x0} {
      lappend channel_ends [list $row_x0 1] [list $row_x1 -1]
    }
  }
}

# Rows that end at a macro outside such channels are fed the same way at the end. On flow-34
# two SRAM clock buffers at the row end beside the east column of macros (x = 161.5 um) read
# the worst VDD drop at TT, 15.7 mV against 12.1 mV anywhere else, with the nearest VDD strap
# 4.4 um inside the rows.
foreach macro $macro_boxes {
  lassign $macro mx0 my0 mx1 my1
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [expr {[$box xMin] / double($dbu)}]
    set rx1 [expr {[$box xMax] / double($dbu)}]
    set ry [expr {[$box yMin] / double($dbu)}]
    if {$ry < $my0 || $ry >= $my1} {
      continue
    }
    if {$rx1 <= $mx0 && $mx0 - $rx1 < 1.5} {
      lappend channel_ends [list $rx1 -1]
    }
    if {$rx0 >= $mx1 && $rx0 - $mx1 < 1.5} {
      lappend channel_ends [list $rx0 1]
    }
  }
}

set extra_straps {}
foreach end [lsort -unique $channel_ends] {
  lassign $end edge inward
  foreach rail {VSS VDD} phase {0.0 2.7} {
    set first [expr {$m3_first + $phase}]
    set place [expr {($edge - $first) / $m3_pitch}]
    set step [expr {$inward > 0 ? ceil($place - 1e-6) : floor($place + 1e-6)}]
    set nearest [expr {$first + $step * $m3_pitch}]
    if {abs($nearest - $edge) <= $m3_pitch / 2 + 0.01} {
      continue
    }
    set x [expr {$edge + 0.25 * $inward}]
    set taken [lmap item $extra_straps {lindex $item 1}]
    for {set k -2} {$k <= 2} {incr k} {
      lappend taken [expr {$nearest + $k * $m3_pitch / 2}]
    }

    # The macro grids' M5 straps sit midway between the cell grid's M3 straps and may reach
    # past a macro's halo; a stack landing on M5 0.13 um from one broke the M5 spacing.
    set lattice [expr {$m3_first + $m3_pitch / 4}]
    set step [expr {round(($x - $lattice) / ($m3_pitch / 2))}]
    foreach k {-1 0 1} {
      lappend taken [expr {$lattice + ($step + $k) * $m3_pitch / 2}]
    }
    set clear 0
    while {!$clear} {
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < 0.27} {
          set x [expr {$x + 0.27 * $inward}]
          set clear 0
        }
      }
    }
    lappend extra_straps [list $rail [format %.3f $x]]
  }
}
foreach strap [lsort -unique $extra_straps] {
  lassign $strap rail x
  add_pdn_stripe -grid core -layer M3 -width 0.09 -nets $rail -pitch $m3_pitch -number_of_straps 1 \
    -offset [format %.3f [expr {$x - $core_x0}]]
  puts "pdn: $rail M3 strap at x = $x um for a channel row end"
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
# M9 wider than 1 um needs 1 um of space beside it, so the straps narrow to 1.5 um
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch $m9_pitch -offset [format %.3f $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
# A stack's landings on M4 and M6, which run across these layers, are as tall as its cut
# rows, and the kit allows them 0.408 and 0.544 um at most (0.48 and 0.64 in the deck):
# five rows make 0.366 um. The kit's generated M5 to M6 via fits a 0.032 um M6 wire and
# would give each stack a single V5 cut, so the stack takes arrays of the fixed VIA56.
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch {0.34 0.08} -max_rows 5 -dont_use_vias M6_M5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Narrow M5 straps cross the macros' M4 rails and climb to M8. Each macro's straps sit
# midway between the cell grid's M3 straps, whose via stacks land on M5 beside a macro's
# edge and would otherwise come too close to a macro strap there.
set m3_first [expr {$core_x0 + 1.35}]
set strap_step 2.7
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set offset [expr {fmod($m3_first + $strap_step / 2 - $x0 + 10 * $strap_step, $strap_step)}]
  set grid macro_[$inst getId]
  # The grid takes a pattern: the name's own escapes are optional in it
  set plain [string map {\\ {}} [$inst getName]]
  set pattern ^[string map {. {\.} [ {\\?\[} ] {\\?\]}} $plain]\$
  # A halo of the rows' 1.08 um took the M3 strap nearest each edge of a j-set's 10 um pin
  # channel, and cells there lay 4 to 6 um from their rail's strap: the drop peaked in the
  # channels. At 0.54 um both rails keep a strap near each macro edge.
  define_pdn_grid -name $grid -macro -instances [list $pattern] -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing [expr {$strap_step - 0.12}] -pitch [expr {2 * $strap_step}] \
    -offset [format %.3f $offset]
  add_pdn_connect -grid $grid -layers {M4 M5}
  # Seven rows keep the M6 landing at 0.534 um
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
}
