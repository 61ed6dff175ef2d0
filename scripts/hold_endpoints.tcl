# Hold slack of every endpoint at one corner, by class of path, on a database before or after repair

read_db $::env(HOLD_DB)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(HOLD_PARASITICS)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}
set margin $::env(HOLD_MARGIN)
set corner $::env(HOLD_CORNER)

set block [ord::get_db_block]
set dump ""
if {[info exists ::env(HOLD_DUMP)] && $::env(HOLD_DUMP) ne ""} {
  set dump [open $::env(HOLD_DUMP) w]
}

proc min_slack {pin} {
  set slack 1e30
  foreach property {slack_min_rise slack_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc starts_at_port {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    return 0
  }
  return [expr {[get_property [get_property $path startpoint] direction] eq "input"}]
}

# endpoints by class
set counts {}
set worst {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set is_block [expr {[$master getType] eq "BLOCK"}]
  set is_gate [string match ICG* [$master getName]]
  if {!$is_block && !$is_gate && ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name in {CLK clk rclk wclk}} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set slack [min_slack $pin]
    if {$slack >= 1e29} {
      continue
    }
    if {$is_block} {
      set class sram
    } elseif {$name eq "SI"} {
      set class scan_link
    } elseif {$name eq "SE"} {
      set class scan_enable
    } elseif {$is_gate} {
      set class clock_gate
    } else {
      set class register
    }
    if {$slack < $margin && $class eq "register" && $dump eq "" && [starts_at_port $pin]} {
      set class input_port
    }
    if {$dump ne ""} {
      puts $dump "[$inst getName]/$name $class $slack"
    }
    dict incr counts $class,all
    if {$slack < 0} {
      dict incr counts $class,negative
    }
    if {$slack < $margin} {
      dict incr counts $class,under_margin
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
}
foreach port [all_outputs] {
  set slack [min_slack $port]
  if {$slack >= 1e29} {
    continue
  }
  dict incr counts output_port,all
  if {$slack < 0} {
    dict incr counts output_port,negative
  }
  if {$slack < $margin} {
    dict incr counts output_port,under_margin
  }
  if {![dict exists $worst output_port] || $slack < [dict get $worst output_port]} {
    dict set worst output_port $slack
  }
}

if {$dump ne ""} {
  close $dump
}
puts [format "hold_endpoints %s: %-14s %8s %8s %8s %8s" $corner class endpoints "< 0" "< $margin" worst]
foreach class [lsort [dict keys $worst]] {
  set row {}
  foreach kind {all negative under_margin} {
    lappend row [expr {[dict exists $counts $class,$kind] ? [dict get $counts $class,$kind] : 0}]
  }
  puts [format "hold_endpoints %s: %-14s %8d %8d %8d %8.1f" $corner $class {*}$row [dict get $worst $class]]
}
