# Floorplan and scan targets held against the layout databases in RESULTS_DIR
# (CHECK_STAGE floorplan or placed, both when unset; CHECK_DB names another database)

set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set checks 0

proc result {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "check_floorplan: $checks checks, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

# Both stages
if {![info exists ::env(CHECK_STAGE)]} {
  set status 0
  foreach stage {floorplan placed} {
    set ::env(CHECK_STAGE) $stage
    if {[catch {exec -ignorestderr [info nameofexecutable] -exit -no_splash [info script] >@ stdout} message]} {
      puts "check_floorplan: stage $stage failed"
      set status 1
    }
  }
  exit $status
}

set stage $::env(CHECK_STAGE)
if {![info exists ::env(RESULTS_DIR)] && ![info exists ::env(CHECK_DB)]} {
  result 0 setup "neither RESULTS_DIR nor CHECK_DB is set"
  finish
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} elseif {$stage eq "floorplan"} {
  set database $::env(RESULTS_DIR)/2_floorplan.odb
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
if {![file exists $database]} {
  result 0 setup "no database $database"
  finish
}
read_db $database
puts "check_floorplan: $stage checks on $database"

source [file join $project flow plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Macro slots, orientation, grid and pin edge
set roles [plan_macro_roles]
set in_slot 0
set misplaced {}
foreach inst $macros {
  set name [$inst getName]
  set role [dict get $roles $name]
  lassign $plan_slot($role) x y orient
  set box [box_um [$inst getBBox]]
  if {abs([lindex $box 0] - $x) > 0.0005 || abs([lindex $box 1] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
    lappend misplaced "$name at [format {%.3f %.3f} {*}[lrange $box 0 1]] [$inst getOrient], slot $role at [format {%.3f %.3f} $x $y] $orient"
  } else {
    incr in_slot
  }
}
result [expr {[llength $misplaced] == 0 && [llength $macros] == [array size plan_slot]}] macro_slots \
  "$in_slot of [llength $macros] macros in their slots, [array size plan_slot] slots planned[expr {[llength $misplaced] ? "; [join $misplaced {; }]" : ""}]"

set status_bad {}
set grid_bad {}
set facing_bad {}
set facing_depth 5.0
set m4_ys [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_y0 [lindex $m4_ys 0]
set m4_pitch [expr {[lindex $m4_ys 1] - $m4_y0}]
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend status_bad "$name is [$inst getPlacementStatus]"
  }

  # Placement grid, and pins on M4 tracks
  set x_steps [expr {($x0 - $core_x0) / $site_width}]
  set y_steps [expr {($y0 - $core_y0) / $row_height}]
  if {abs($x_steps - round($x_steps)) > 1e-3 || abs($y_steps - round($y_steps)) > 1e-3} {
    lappend grid_bad "$name off the placement grid"
  }

  # The pin edge is where the signal pins are; the strip in front of it must be core and
  # free of macros
  set pin_edge ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($pin_centre - $m4_y0) % $m4_pitch != 0} {
      lappend grid_bad "$name pin [[$iterm getMTerm] getName] off the M4 tracks"
    }
    set pin_edge [expr {abs([um [$pin_box xMin]] - $x0) < 0.01 ? "west" : "east"}]
    break
  }
  if {$pin_edge eq "west"} {
    set strip [list [expr {$x0 - $facing_depth}] $y0 $x0 $y1]
  } else {
    set strip [list $x1 $y0 [expr {$x1 + $facing_depth}] $y1]
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < $core_x0 - 1e-6 || $sx1 > $core_x1 + 1e-6} {
    lappend facing_bad "$name faces the die edge ($pin_edge)"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $strip [box_um [$other getBBox]]] > 0} {
      lappend facing_bad "$name faces [$other getName] ($pin_edge)"
    }
  }
}
result [expr {[llength $status_bad] == 0}] macro_fixed "[llength $macros] macros fixed[expr {[llength $status_bad] ? "; [join $status_bad {; }]" : ""}]"
result [expr {[llength $grid_bad] == 0}] macro_grid "macros on rows and sites, pins on M4 tracks[expr {[llength $grid_bad] ? "; [join [lrange $grid_bad 0 9] {; }]" : ""}]"
result [expr {[llength $facing_bad] == 0}] macro_orientation "pin edges face ${facing_depth} um of logic[expr {[llength $facing_bad] ? "; [join $facing_bad {; }]" : ""}]"

# Routing layers in the flow's settings and in the database
set config [open [file join $project flow config.mk]]
set settings [read $config]
close $config
set layer_ok [expr {[regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*M7\s*$} $settings] && \
  [regexp -line {^export MIN_ROUTING_LAYER\s*\??=\s*M[12]\s*$} $settings]}]
foreach variable {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} expected {M7 M[12]} {
  if {[info exists ::env($variable)] && ![regexp "^$expected\$" $::env($variable)]} {
    set layer_ok 0
  }
}
result $layer_ok routing_layers "signal routing M2 to M7 in the settings"

# Routed signal wires are held to M7 by the router's layer setting above; here the
# special wiring and the ports are read.
set high_signal {}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      set layer [$wire_box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_signal "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_signal "port [$bterm getName] on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $high_signal] == 0}] power_layers "no signal shape or port above M7[expr {[llength $high_signal] ? "; [join [lrange $high_signal 0 9] {; }]" : ""}]"

# Floorplan stage: utilization, grid and feed points
if {$stage eq "floorplan"} {
  set cell_area 0.0
  set tap_count 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr tap_count
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result [expr {abs($utilization - 66.0) <= 1.5}] block_utilization [format \
    "%.2f%% (cells %.0f um2 after scan replacement, macros %.0f um2, core %.0f um2; target 66 +- 1.5, %d taps not counted)" \
    $utilization $cell_area $macro_area $core_area $tap_count]

  # Rows: no site beyond the kit's tap distance
  set untapped 0
  set tap_reach 30.0
  set tap_spans [dict create]
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set tap_box [$inst getBBox]
      dict lappend tap_spans [$tap_box yMin] [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set centres [expr {[dict exists $tap_spans [$row_box yMin]] ? [dict get $tap_spans [$row_box yMin]] : {}}]
    set inside {}
    foreach centre $centres {
      if {$centre >= [$row_box xMin] && $centre <= [$row_box xMax]} {
        lappend inside $centre
      }
    }
    set points [lsort -integer [concat [$row_box xMin] $inside [$row_box xMax]]]
    if {[llength $inside] == 0} {
      incr untapped
      continue
    }
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      set gap [um [expr {[lindex $points [expr {$i + 1}]] - [lindex $points $i]}]]
      set ends [expr {$i == 0 || $i == [llength $points] - 2}]
      if {($ends && $gap > $tap_reach) || (!$ends && $gap > 2 * $tap_reach)} {
        incr untapped
        break
      }
    }
  }
  result [expr {$untapped == 0}] row_taps "[llength [$block getRows]] rows, $untapped with a site beyond $tap_reach um of a tap"

  # Grid: M8 and M9 straps of both rails, and nothing else on them
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    foreach layer {M3 M8 M9} {
      set count($rail,$layer) 0
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire_box [$swire getWires] {
        if {[$wire_box isVia]} {
          continue
        }
        set layer [[$wire_box getTechLayer] getName]
        if {[info exists count($rail,$layer)]} {
          incr count($rail,$layer)
        }
      }
    }
  }
  result [expr {$count(VDD,M8) > 0 && $count(VSS,M8) > 0 && $count(VDD,M9) > 0 && $count(VSS,M9) > 0 && \
    $count(VDD,M3) > 0 && $count(VSS,M3) > 0}] grid_layers \
    "straps VDD M3/M8/M9 $count(VDD,M3)/$count(VDD,M8)/$count(VDD,M9), VSS $count(VSS,M3)/$count(VSS,M8)/$count(VSS,M9)"

  # Stack landings: M4 and M6 run across the stacks, so a landing's height is its width
  # there, and the kit's width tables end at 0.408 and 0.544 um
  set landing_limit {M4 0.408 M6 0.544}
  set landing_boxes {}
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach wire_box [$swire getWires] {
        if {![$wire_box isVia]} {
          lappend landing_boxes [list [[$wire_box getTechLayer] getName] {*}[box_um $wire_box]]
          continue
        }
        set via [$wire_box getTechVia]
        if {$via eq "NULL"} {
          set via [$wire_box getBlockVia]
        }
        lassign [$wire_box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          lappend landing_boxes [list [[$via_box getTechLayer] getName] \
            [um [expr {$via_x + [$via_box xMin]}]] [um [expr {$via_y + [$via_box yMin]}]] \
            [um [expr {$via_x + [$via_box xMax]}]] [um [expr {$via_y + [$via_box yMax]}]]]
        }
      }
    }
  }
  # Shapes that touch are one shape: runs of them across x, then pieces along y
  set too_tall {}
  set tallest {M4 0.0 M6 0.0}
  foreach layer {M4 M6} {
    set runs {}
    foreach shape [lsort -real -index 1 [lsearch -all -inline -index 0 $landing_boxes $layer]] {
      lassign $shape - x0 - x1
      if {[llength $runs] && $x0 <= $run_x1} {
        lset runs end [concat [lindex $runs end] [list $shape]]
        set run_x1 [expr {max($run_x1, $x1)}]
      } else {
        lappend runs [list $shape]
        set run_x1 $x1
      }
    }
    foreach run $runs {
      set pieces {}
      foreach shape [lsort -real -index 2 $run] {
        lassign $shape - x0 y0 - y1
        if {[llength $pieces] && $y0 <= [lindex $pieces end 2]} {
          lset pieces end 2 [expr {max([lindex $pieces end 2], $y1)}]
        } else {
          lappend pieces [list $x0 $y0 $y1]
        }
      }
      foreach piece $pieces {
        lassign $piece x0 y0 y1
        set height [expr {$y1 - $y0}]
        dict set tallest $layer [expr {max([dict get $tallest $layer], $height)}]
        if {$height > [dict get $landing_limit $layer] + 1e-6} {
          lappend too_tall [format "%s %.3f um at (%.3f, %.3f)" $layer $height $x0 $y0]
        }
      }
    }
  }
  result [expr {[llength $too_tall] == 0}] grid_landings [format \
    "tallest grid shape %.3f um on M4 (at most 0.408), %.3f um on M6 (at most 0.544), %d over%s" \
    [dict get $tallest M4] [dict get $tallest M6] [llength $too_tall] \
    [expr {[llength $too_tall] ? "; [join [lrange $too_tall 0 9] {; }]" : ""}]]

  # Feed points: each lies on an M9 strap of its rail, and each bump has some
  set sources [file join $project signoff ripple_fpe.sources.toml]
  if {![file exists $sources]} {
    result 0 feed_points "no $sources"
  } else {
    set handle [open $sources]
    set text [read $handle]
    close $handle
    set m9 [[ord::get_db_tech] findLayer M9]
    set off_strap {}
    set total 0
    foreach rail {VDD VSS} {
      set straps {}
      foreach swire [[$block findNet $rail] getSWires] {
        foreach wire_box [$swire getWires] {
          if {[$wire_box getTechLayer] eq $m9} {
            lappend straps [box_um $wire_box]
          }
        }
      }
      if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $text -> body]} {
        lappend off_strap "no sources.$rail"
        continue
      }
      foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
        incr total
        set on 0
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
            set on 1
            break
          }
        }
        if {!$on} {
          lappend off_strap "$rail ($x, $y)"
        }
        lappend fed($rail) [list $x $y]
      }
    }
    lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set columns [expr {int(ceil(($die_x1 - 50.0) / 50.0)) + 1}]
    set rows [expr {int(ceil(($die_y1 - 50.0) / 50.0)) + 1}]
    set x_first [expr {($die_x1 - ($columns - 1) * 50.0) / 2}]
    set y_first [expr {($die_y1 - ($rows - 1) * 50.0) / 2}]
    set unfed {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set cx [expr {$x_first + $column * 50.0}]
        set cy [expr {$y_first + $row * 50.0}]
        set points 0
        foreach point [expr {[info exists fed($rail)] ? $fed($rail) : {}}] {
          lassign $point x y
          if {abs($x - $cx) <= 10.0 && abs($y - $cy) <= 10.0} {
            incr points
          }
        }
        if {$points == 0} {
          lappend unfed "$rail ([format %.1f $cx], [format %.1f $cy])"
        }
      }
    }
    result [expr {[llength $off_strap] == 0 && [llength $unfed] == 0 && $total > 0}] feed_points \
      "$total points for a $columns x $rows array, [llength $off_strap] off their straps, [llength $unfed] bumps unfed[expr {[llength $off_strap] + [llength $unfed] ? "; [join [lrange [concat $off_strap $unfed] 0 9] {; }]" : ""}]"
  }
  finish
}

# Placed stage: regions, as cell area over the row area that each region holds
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] cells_placed "[llength $cells] cells, $unplaced unplaced"

foreach region [lsort [array names plan_region]] {
  set region_box $plan_region($region)
  lassign $region_box rx0 ry0 rx1 ry1
  set free 0.0
  foreach row [$block getRows] {
    set free [expr {$free + [overlap $region_box [box_um [$row getBBox]]]}]
  }
  set used 0.0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    if {$cx >= $rx0 && $cx < $rx1 && $cy >= $ry0 && $cy < $ry1} {
      set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set local [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
  result [expr {$local <= 70.0}] region_$region [format "%.1f%% of %.0f um2 of rows (%.0f um2 of cells, at most 70%%)" $local $free $used]
}

# Keep-outs: no cell within the macros' halo
set halo_x [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 1.08}]
set halo_y [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 1.08}]
set intruders {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
    [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
  foreach cell $cells {
    if {[overlap $keepout [box_um [$cell getBBox]]] > 0} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] macro_keepout "$halo_x x $halo_y um around each macro, [llength $intruders] cells inside[expr {[llength $intruders] ? "; [join [lrange $intruders 0 9] {; }]" : ""}]"

# Names: a netlist declares nets and instances in one scope
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes {}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend clashes [$inst getName]
  }
}
result [expr {[llength $clashes] == 0}] names "[llength $clashes] instances named like a net[expr {[llength $clashes] ? "; [join [lrange $clashes 0 9] {; }]" : ""}]"

# Pin sides
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set wrong {}
set sides [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(ld_|apb_|scan_in|scan_en$|clk$|rst_n$|pclk$|presetn$)} $name]} {
    set want west
  } elseif {[regexp {^(res_|scan_out)} $name]} {
    set want east
  } else {
    lappend wrong "$name has no side in the plan"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend wrong "$name is not placed"
    continue
  }
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set distances [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
    south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
  set side west
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  if {$side ne $want} {
    lappend wrong "$name on the $side edge, planned $want"
  } else {
    dict incr sides $side
  }
}
result [expr {[llength $wrong] == 0}] pin_sides "[dict get $sides west] west, [dict get $sides east] east[expr {[llength $wrong] ? "; [join [lrange $wrong 0 9] {; }]" : ""}]"

# Scan chains, traced from each scan_in through SI pins, buffers and inverters
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP|TIE)} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Timing repair may feed a scan input from a buffered or twice-inverted copy of the
# previous flop's output, so the trace passes up to 32 buffers and inverters.
proc next_stops {net} {
  set stops {}
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend stops [list flop $inst]
        } elseif {[is_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $stops
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return "none"
    }
  }
  return "none"
}

proc domain {inst} {
  global domain_cache
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![info exists domain_cache($key)]} {
    set domain_cache($key) [clock_source $net]
  }
  return $domain_cache($key)
}

# A first stage samples rst_n, presetn or a flop of the other clock
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 6} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n presetn}} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      return [expr {[domain $source] ne [domain $inst]}]
    }
    if {![is_buffer $source]} {
      return 0
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# A spare flop stays out of the chains: D, SI and SE on its own cluster's tie cell.
proc spare_flop {inst} {
  if {![regexp {^(spare_c[0-9]+)_flop[0-9]+$} [$inst getName] -> cluster]} {
    return 0
  }
  foreach pin {D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] getName] ne "${cluster}_tie"} {
      return 0
    }
  }
  return 1
}

set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[spare_flop $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chain_problems {}
set lengths {}
set stitched 0
set seen [dict create]
for {set k 0} {$k < 16} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$k\] missing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains [dict create]
  set last ""
  set end ""
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend chain_problems "chain $k branches or stops after $length flops at [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $stops] next stops: [lmap stop $stops {expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [[lindex $stop 1] getName]}}])"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $seen [$item getName]]} {
      lappend chain_problems "chain $k reaches [$item getName] twice"
      break
    }
    dict set seen [$item getName] $k
    dict incr domains [domain $item]
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "chain $k stops at [$last getName] with no output net"
      break
    }
  }
  lappend lengths $length
  incr stitched $length
  if {$end ne "scan_out\[$k\]"} {
    lappend chain_problems "chain $k ends at '$end'"
  }
  set want [expr {$k == 15 ? "pclk" : "clk"}]
  if {[dict size $domains] != 1 || ![dict exists $domains $want]} {
    lappend chain_problems "chain $k clocked by [dict keys $domains], planned $want only"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend chain_problems "chain $k ends on the first stage [$last getName]"
  }
}
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result [expr {[llength $chain_problems] == 0}] scan_chains \
  "16 chains traced, lengths [join $lengths { }][expr {[llength $chain_problems] ? "; [join [lrange $chain_problems 0 9] {; }]" : ""}]"
result [expr {$spread <= 5.0}] scan_balance [format "chains 0 to 14 from %d to %d flops, %.2f%% apart (at most 5%%)" $shortest $longest $spread]
result [expr {$stitched == $scan_flops}] scan_coverage "$stitched of $scan_flops scan flops in chains, $spare_flops tied spare flops outside them"

# Scan enables: a flop or clock gate whose SE is not scan_en breaks shift even on a whole chain
proc enable_source {net} {
  global enable_cache
  set key [$net getName]
  if {![info exists enable_cache($key)]} {
    set source "over 64 buffers"
    set inverted 0
    set current $net
    for {set hops 0} {$hops < 64} {incr hops} {
      if {"scan_en" in [lmap bterm [$current getBTerms] {$bterm getName}]} {
        set source [expr {$inverted ? "scan_en inverted" : "scan_en"}]
        break
      }
      set driver [driver_of $current]
      if {$driver eq ""} {
        set source "an undriven net"
        break
      }
      if {![is_buffer [$driver getInst]]} {
        set source [[[$driver getInst] getMaster] getName]
        break
      }
      if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set current [$iterm getNet]
        }
      }
    }
    set enable_cache($key) $source
  }
  return $enable_cache($key)
}

set enable_problems {}
set enables 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master] || [spare_flop $inst]} {
    continue
  }
  incr enables
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? "nothing" : [enable_source $net]}]
  if {$source ne "scan_en"} {
    lappend enable_problems "[$inst getName] SE from $source"
  }
}
result [expr {[llength $enable_problems] == 0 && $enables > 0}] scan_enable \
  "$enables flops and clock gates, [llength $enable_problems] with SE not on scan_en[expr {[llength $enable_problems] ? "; [join [lrange $enable_problems 0 9] {; }]" : ""}]"

finish
