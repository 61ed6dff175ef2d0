# Floorplan geometry shared by the layout hooks and the floorplan check.
# Every position is derived from the core box, the macros' masters and the
# placement grid, so the plan follows the outline if the outline changes.

set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]

# Core box and placement grid
set plan_core [$plan_block getCoreArea]
set core_x0 [expr {[$plan_core xMin] / double($plan_dbu)}]
set core_y0 [expr {[$plan_core yMin] / double($plan_dbu)}]
set core_width [expr {[$plan_core dx] / double($plan_dbu)}]
set core_height [expr {[$plan_core dy] / double($plan_dbu)}]

set plan_site [[lindex [$plan_block getRows] 0] getSite]
set site_width [expr {[$plan_site getWidth] / double($plan_dbu)}]
set row_height [expr {[$plan_site getHeight] / double($plan_dbu)}]

# Macro pins are on M4 at the track pitch: a macro is only placed where its pins sit on tracks
set plan_m4 [[ord::get_db_tech] findLayer M4]
set plan_m4_ys [[$plan_block findTrackGrid $plan_m4] getGridY]
set m4_track_y0 [lindex $plan_m4_ys 0]
set m4_track_pitch [expr {[lindex $plan_m4_ys 1] - [lindex $plan_m4_ys 0]}]

# Margins
set jset_channel 10.0
set idata_channel 10.8
set tail_channel 14.0
set back_gap 2.0
set stack_gap 2.16
set idata_gap 2.16

# Masters
set plan_db [ord::get_db]
foreach {role master_name} {
  jmem fakeram_256x128
  imem fakeram7_64x256
  rf fakeregfile_64x64
  list fakeram_256x64
} {
  set master [$plan_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "plan: master $master_name is not loaded"
  }
  set plan_master($role) $master
  set plan_w($role) [expr {[$master getWidth] / double($plan_dbu)}]
  set plan_h($role) [expr {[$master getHeight] / double($plan_dbu)}]
}

proc plan_snap {value step direction} {
  set steps [expr {$value / $step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round($steps) * $step}]
}

# Row-aligned y (core relative) near y, moving in direction, with the pins on M4 tracks
proc plan_macro_y {role orient y direction} {
  global plan_master plan_h plan_dbu row_height core_y0 m4_track_y0 m4_track_pitch
  set master $plan_master($role)
  set pin_center ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
      break
    }
    break
  }
  if {$orient in {MX R180}} {
    set pin_center [expr {[$master getHeight] - $pin_center}]
  }
  set row_y [plan_snap $y $row_height $direction]
  set step [expr {$direction eq "up" ? $row_height : -$row_height}]
  for {set i 0} {$i < 32} {incr i} {
    set candidate [expr {$row_y + $i * $step}]
    set pin_dbu [expr {round(($core_y0 + $candidate) * $plan_dbu) + $pin_center}]
    if {($pin_dbu - $m4_track_y0) % $m4_track_pitch == 0} {
      return $candidate
    }
  }
  error "plan: no row puts the pins of $role on M4 tracks near y = $y"
}

# j-sets: two facing pairs, pins into a channel, backs 2 um apart
set jset_x [list 0.0]
lappend jset_x [plan_snap [expr {$plan_w(jmem) + $jset_channel}] $site_width up]
lappend jset_x [plan_snap [expr {[lindex $jset_x 1] + $plan_w(jmem) + $back_gap}] $site_width up]
lappend jset_x [plan_snap [expr {[lindex $jset_x 2] + $plan_w(jmem) + $jset_channel}] $site_width up]
set jset_width [expr {[lindex $jset_x 3] + $plan_w(jmem)}]

# Set 0 in the north-west corner with its controls to the south, set 1 mirrored
set jset0_y [plan_macro_y jmem MX [expr {$core_height - $plan_h(jmem)}] down]
set jset1_y [plan_macro_y jmem R0 0.0 up]
foreach bank {0 1 2 3} orient0 {R180 MX R180 MX} orient1 {MY R0 MY R0} {
  set x [lindex $jset_x $bank]
  set plan_slot(jmem_s0_b$bank) [list $x $jset0_y $orient0]
  set plan_slot(jmem_s1_b$bank) [list $x $jset1_y $orient1]
}

# i-data at the west end of each lane, pins facing the pipeline heads in the west band
set lane_x [plan_snap $jset_width $site_width up]
set idata_x [plan_snap [expr {$lane_x + $idata_channel}] $site_width up]
set middle [expr {$core_height / 2}]
set idata0_y [plan_macro_y imem MX [expr {$middle + $idata_gap / 2}] up]
set idata1_y [plan_macro_y imem R0 [expr {$middle - $idata_gap / 2 - $plan_h(imem)}] down]
set plan_slot(imem_0) [list $idata_x $idata0_y MX]
set plan_slot(imem_1) [list $idata_x $idata1_y R0]

# Lane tails: lists and count file on the east edge facing west, accumulators facing east,
# the tail logic in the channel between them
set tail_east_list [plan_snap [expr {$core_width - $plan_w(list)}] $site_width down]
set tail_east_rf [plan_snap [expr {$core_width - $plan_w(rf)}] $site_width down]
set tail_west_x [plan_snap [expr {$tail_east_list - $tail_channel - $plan_w(rf)}] $site_width down]

# Mirrored about x, the register files' pins fall between M4 tracks, so they keep their
# controls to the north in both lanes.
foreach lane {0 1} {
  set east_orient [expr {$lane == 0 ? "MX" : "R0"}]
  set west_orient MY

  set edge [expr {$lane == 0 ? $core_height : 0.0}]
  foreach role [list list_${lane}_0 list_${lane}_1 count_$lane] kind {list list rf} {
    set x [expr {$kind eq "list" ? $tail_east_list : $tail_east_rf}]
    set orient [expr {$kind eq "list" ? $east_orient : "R0"}]
    if {$lane == 0} {
      set y [plan_macro_y $kind $orient [expr {$edge - $plan_h($kind)}] down]
      set edge [expr {$y - $stack_gap}]
    } else {
      set y [plan_macro_y $kind $orient $edge up]
      set edge [expr {$y + $plan_h($kind) + $stack_gap}]
    }
    set plan_slot($role) [list $x $y $orient]
  }
  set tail_east_end($lane) $edge

  set edge [expr {$lane == 0 ? $core_height : 0.0}]
  foreach k {0 1 2 3} {
    if {$lane == 0} {
      set y [plan_macro_y rf $west_orient [expr {$edge - $plan_h(rf)}] down]
      set edge [expr {$y - $stack_gap}]
    } else {
      set y [plan_macro_y rf $west_orient $edge up]
      set edge [expr {$y + $plan_h(rf) + $stack_gap}]
    }
    set plan_slot(acc_${lane}_$k) [list $tail_west_x $y $west_orient]
  }
  set tail_west_end($lane) $edge
}
set tail0_bottom [expr {min($tail_east_end(0), $tail_west_end(0))}]
set tail1_top [expr {max($tail_east_end(1), $tail_west_end(1))}]

# Regions, core relative, as x0 y0 x1 y1
set plan_region(jset0) [list 0.0 $jset0_y $lane_x $core_height]
set plan_region(jset1) [list 0.0 0.0 $lane_x [expr {$jset1_y + $plan_h(jmem)}]]
set plan_region(west) [list 0.0 [expr {$jset1_y + $plan_h(jmem)}] $lane_x $jset0_y]
set plan_region(lane0) [list $lane_x $middle $tail_west_x $core_height]
set plan_region(lane1) [list $lane_x 0.0 $tail_west_x $middle]
set plan_region(tail0) [list $tail_west_x $tail0_bottom $core_width $core_height]
set plan_region(tail1) [list $tail_west_x 0.0 $core_width $tail1_top]
set plan_region(east) [list $tail_west_x $tail1_top $core_width $tail0_bottom]

# Absolute coordinates
foreach role [array names plan_slot] {
  lassign $plan_slot($role) x y orient
  set plan_slot($role) [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}] $orient]
}
foreach name [array names plan_region] {
  lassign $plan_region($name) x0 y0 x1 y1
  set plan_region($name) [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] \
    [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
}

# Pipeline of a tail macro, from the pipeline registers that its inputs come from
proc plan_pipe_of {inst} {
  set seen [dict create]
  set votes [dict create]
  set frontier [list $inst]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0 && [dict size $votes] == 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          if {[regexp {(?:^|\W)u_pipe(\d)\W} $name -> pipe]} {
            dict incr votes $pipe
          }
          lappend next $source
        }
      }
    }
    set frontier [lrange $next 0 20000]
  }
  set best ""
  dict for {pipe count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $pipe
    }
  }
  return $best
}

# Role of each macro, found by master and hierarchy
proc plan_macro_roles {} {
  global plan_block
  set roles [dict create]
  set tail [dict create]
  foreach inst [$plan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && ([regexp {u_jmem_s(\d)_b(\d)} $name -> set bank] || \
      [regexp {g_set\W*(\d)\W+g_bank\W*(\d)} $name -> set bank])} {
      dict set roles $name jmem_s${set}_b$bank
    } elseif {$master eq "fakeram7_64x256" && [regexp {(?:^|\W)u_pipe(\d)\W+u_imem} $name -> pipe]} {
      dict set roles $name imem_$pipe
    } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_nbr} $name]} {
      dict lappend tail count_[plan_pipe_of $inst] $name
    } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_acc} $name]} {
      dict lappend tail acc_[plan_pipe_of $inst] $name
    } elseif {$master eq "fakeram_256x64" && [regexp {^u_nbr} $name]} {
      dict lappend tail list_[plan_pipe_of $inst] $name
    } else {
      error "plan: macro $name ($master) has no place in the floorplan"
    }
  }
  dict for {group names} $tail {
    set k 0
    foreach name [lsort -dictionary $names] {
      if {[string match count_* $group]} {
        dict set roles $name $group
      } else {
        dict set roles $name ${group}_$k
      }
      incr k
    }
  }
  return $roles
}
