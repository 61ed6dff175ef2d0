# Setup slack of every endpoint at SS by unit and kind of path, and the worst paths with their
# clock arrivals, with and without the derates

read_db $::env(PROFILE_DB)
foreach lib $::env(PROFILE_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(PROFILE_SDC)
source $::env(PROFILE_PARASITICS)
set_propagated_clock [all_clocks]
set source $::env(PROFILE_SOURCE)
if {$source eq "grt"} {
  # the global route's guides are in the database
  estimate_parasitics -global_routing
} elseif {$source eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $source
}
set out [open $::env(PROFILE_OUT) w]
set worst_count $::env(PROFILE_WORST)

proc unit_of {name} {
  set top [lindex [split $name ./] 0]
  if {[regexp {^(u_|g_)} $top]} {
    return $top
  }
  return top
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_property $clock name]
}

proc is_macro {pin} {
  set inst [get_cells -of_objects $pin]
  return [expr {[get_property [get_property $inst liberty_cell] is_memory] eq "1" || \
    [string match fake* [get_property $inst ref_name]]}]
}

# every endpoint's worst path
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
puts $out "# endpoints [llength $ends]"
puts $out "# columns: slack_ps unit kind depth start end start_clock end_clock"
set worst {}
foreach path $ends {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_property $start direction] eq "input" && [llength [get_ports -quiet $start_name]]}]
  set end_port [expr {[llength [get_ports -quiet $end_name]] > 0}]

  # logic depth: the cells between launch and capture
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - ($start_port ? 0 : 1) - ($end_port ? 0 : 1))}]

  if {$start_clock ne $end_clock && $start_clock ne "none" && $end_clock ne "none"} {
    set kind crossing
  } elseif {$start_port || $end_port} {
    set kind port
  } elseif {[is_macro $start]} {
    set kind sram_read
  } elseif {[is_macro $end]} {
    set kind sram_write
  } elseif {[string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
    set kind gate_enable
  } else {
    set kind reg_to_reg
  }
  set unit [unit_of [expr {$end_port ? $start_name : $end_name}]]
  puts $out [format "%.1f %s %s %d %s %s %s %s" $slack $unit $kind $depth $start_name $end_name $start_clock $end_clock]
  if {[llength $worst] < $worst_count} {
    lappend worst [list $slack $start_name $end_name]
  }
}
close $out

# the worst paths in full, with the clock network expanded
set report $::env(PROFILE_OUT).paths
set handle [open $report w]
puts $handle "# worst $worst_count paths, derated as constrained"
close $handle
foreach item $worst {
  lassign $item slack start end
  report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $report
}

# the same paths' clock arrivals without the derates: launch and capture then differ only by
# the tree's own delays, and the common path's credit is zero
unset_timing_derate
set handle [open $report.nominal w]
puts $handle "# worst $worst_count paths, no derates"
close $handle
foreach item $worst {
  lassign $item slack start end
  report_checks -path_delay max -from $start -to $end -format full_clock_expanded -digits 1 >> $report.nominal
}
