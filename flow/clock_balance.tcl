# Register skew of the core clock balanced on the routed layout

# A branch is the set of registers below one head: the clock gate or free buffer whose
# input lies on a net of the free tree. A branch whose registers come over the limit from
# the mean moves its head to another net of the free tree, or takes another size. The
# extracted arrivals are the base, and the placement estimate gives only the change that a
# try makes, since its absolute arrivals missed the routed ones by 10 to 27 ps.

proc balance_tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Free tree nets from the clock port, each with its count of inverters from the port
proc balance_free_nets {root} {
  set free [dict create $root 0]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![balance_tree_cell $inst]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $free $out]} {
          dict set free $out [expr {[dict get $free $net] + [string match INV* [[$inst getMaster] getName]]}]
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $free
}

# The input pin of the cell that heads a register's branch
proc balance_head {iterm free} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {![balance_tree_cell $inst]} {
      return ""
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {[dict exists $free $net]} {
      return $input
    }
  }
  return ""
}

# Register clock pins below a net, through tree cells and clock gates
proc balance_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[balance_tree_cell $inst]} {
          set out [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $name]} {
          set out [[$inst findITerm GCLK] getNet]
        } else {
          if {[dict exists $::balance_registers $iterm]} {
            lappend sinks $iterm
          }
          continue
        }
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Arrival as routed, moved by the estimate's change since the extraction
proc balance_predicted {iterm} {
  return [expr {[dict get $::balance_registers $iterm] + [balance_arrival $iterm] - [dict get $::balance_estimated $iterm]}]
}

proc balance_deviation {sinks} {
  set worst 0.0
  foreach sink $sinks {
    set worst [expr {max($worst, abs([balance_predicted $sink] - $::balance_mean))}]
  }
  return $worst
}

proc balance_distance {net iterm} {
  set driver [balance_driver $net]
  if {$driver eq ""} {
    return 1e9
  }
  lassign [$driver getAvgXY] - dx dy
  lassign [$iterm getAvgXY] - px py
  return [expr {(abs($dx - $px) + abs($dy - $py)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nets a head may move to: free nets of its polarity within reach and three levels above its
# own, but none below it and none that clocks a macro
proc balance_candidates {head free reach} {
  set home [$head getNet]
  set below [dict create]
  set inst [$head getInst]
  if {[balance_tree_cell $inst]} {
    set frontier [list [[$inst findITerm Y] getNet]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        dict set below $net 1
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [balance_tree_cell [$iterm getInst]]} {
            lappend next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  set candidates {}
  set net $home
  for {set level 0} {$level < 3} {incr level} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_tree_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend candidates $net
  }
  dict for {net inverters} $free {
    if {$net ne $home && $inverters == [dict get $free $home] && [balance_distance $net $head] <= $reach} {
      lappend candidates $net
    }
  }
  set kept {}
  foreach net [lsort -unique $candidates] {
    if {[dict exists $below $net] || [dict get $free $net] != [dict get $free $home]} {
      continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro 1
      }
    }
    if {!$macro} {
      lappend kept $net
    }
  }
  return $kept
}

# Other sizes of a gate or buffer, of the same threshold voltage. Gates keep to the sizes
# that the tree hook gives them.
proc balance_sizes {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx[0-9]+(_ASAP7_75t_[A-Z]+)$} $name -> flavor]} {
    set pattern "^ICGx\[1-4\]${flavor}\$"
  } elseif {[regexp {^BUFx[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $name -> flavor]} {
    set pattern "^BUFx\[0-9\]+f?${flavor}\$"
  } else {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {$other ne $name && [regexp $pattern $other] && [llength [get_lib_cells -quiet */$other]]} {
        lappend sizes $master
      }
    }
  }
  return $sizes
}

# A tree cell left without loads goes, and so does any above it that then drives nothing
proc balance_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_tree_cell [$driver getInst]]} {
      return $removed
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    dict unset ::balance_free $net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

# Earliest, mean and latest arrival at the core clock's registers, macros aside
proc balance_spread {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] [lindex $arrivals end]]
}

# Moves and resizes the heads of branches whose registers lie over the limit from the
# mean at SS. Each try must bring its branch nearer the mean, keep the registers below the
# net it joins within the limit, or no further out than they were, and take no SRAM clock
# lead further out of its window. Runs after balance_base, returns report lines and leaves
# the count of changes in ::balance_changes.
# Arrivals as extracted, then as estimated, at the registers and at the SRAM clock leads'
# pins. The estimate stays loaded for the tries that follow.
proc balance_base {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set ::balance_free [balance_free_nets $root]
  set ::balance_registers [dict create]
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      dict set ::balance_registers $iterm [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [dict values $::balance_registers]
  set ::balance_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  lead_feeders
  estimate_parasitics -placement
  set ::balance_estimated [dict create]
  dict for {iterm arrival} $::balance_registers {
    dict set ::balance_estimated $iterm [balance_arrival $iterm]
  }
  set ::lead_estimated [dict create]
  foreach clock_iterm [dict keys $::lead_feeders] {
    dict set ::lead_estimated $clock_iterm [lead_session $clock_iterm]
  }
}

proc balance_clock {limit reach} {
  # branches, the furthest from the mean first
  set branches [dict create]
  dict for {iterm arrival} $::balance_registers {
    set head [balance_head $iterm $::balance_free]
    if {$head ne ""} {
      dict lappend branches $head $iterm
    }
  }
  set order {}
  dict for {head sinks} $branches {
    set deviation [balance_deviation $sinks]
    if {$deviation > $limit} {
      lappend order [list $deviation $head]
    }
  }
  set lines {}
  set moved 0
  set resized 0
  foreach item [lsort -real -decreasing -index 0 $order] {
    set head [lindex $item 1]
    set inst [$head getInst]
    set sinks [dict get $branches $head]
    set before [balance_deviation $sinks]
    if {$before <= $limit} {
      continue
    }
    set home [$head getNet]
    set best ""
    set best_score $before
    set leads_before [lead_excess_total]

    # other nets
    foreach net [balance_candidates $head $::balance_free $reach] {
      set others [balance_sinks $net]
      set others_before [balance_deviation $others]
      $head disconnect
      $head connect $net
      estimate_parasitics -placement
      set after [balance_deviation $sinks]
      set others_after [balance_deviation $others]
      set leads_after [lead_excess_total]
      $head disconnect
      $head connect $home
      if {$after < $before && $others_after <= max($limit, $others_before) && $leads_after <= $leads_before} {
        set score [expr {max($after, $others_after)}]
        if {$score < $best_score} {
          set best [list net $net]
          set best_score $score
          set best_after $after
        }
      }
    }
    estimate_parasitics -placement

    # other sizes, where no net serves
    if {$best eq ""} {
      set original [$inst getMaster]
      set others [balance_sinks $home]
      foreach master [balance_sizes $inst] {
        $inst swapMaster $master
        estimate_parasitics -placement
        set after [balance_deviation $sinks]
        set others_after [balance_deviation $others]
        if {$after < $before && $others_after <= max($limit, [balance_deviation $others]) && \
            [lead_excess_total] <= $leads_before} {
          set score [expr {max($after, $others_after)}]
          if {$score < $best_score} {
            set best [list size $master]
            set best_score $score
            set best_after $after
          }
        }
      }
      $inst swapMaster $original
      estimate_parasitics -placement
    }

    set count [llength $sinks]
    if {$best eq ""} {
      lappend lines [format "%s stays, %d registers up to %.1f ps from the mean" [$inst getName] $count $before]
      continue
    }
    lassign $best kind value
    if {$kind eq "net"} {
      set home_name [$home getName]
      $head disconnect
      $head connect $value
      set pruned [balance_prune $home]
      incr moved
      lappend lines [format "%s moved from %s to %s, %d registers up to %.1f ps from the mean before, %.1f after, %d tree cells removed" \
        [$inst getName] $home_name [$value getName] $count $before $best_after $pruned]
    } else {
      set old [[$inst getMaster] getName]
      $inst swapMaster $value
      incr resized
      lappend lines [format "%s resized from %s to %s, %d registers up to %.1f ps from the mean before, %.1f after" \
        [$inst getName] $old [$value getName] $count $before $best_after]
    }
    estimate_parasitics -placement
  }
  set ::balance_changes [expr {$moved + $resized}]
  lappend lines [format "%d branches over %.1f ps from the mean of %.1f ps, %d moved, %d resized" \
    [llength $order] $limit $::balance_mean $moved $resized]
  return $lines
}

# SRAM clock leads

# Each macro clock pin comes ahead of the median arrival of the registers that feed the
# inputs it checks, by 30 to 100 ps at SS and 15 to 50 ps at FF (the floorplan's clock
# section). The balance keeps each lead 5 ps inside its window. The leads are measured as
# the clock report measures them, one corner a session, and kept in ::lead_measured by pin
# name. This session loads both corners, so a try's change is read from the late arrivals
# for SS and from the early ones for FF, scaled by 1.05 / 0.95 for the SDC's late and early
# derates. Read so in full, one read clock's lead on flow-31a came out 4.1 ps under the
# report's 49.3 ps at FF.
set ::lead_windows {slow {30.0 100.0} fast {15.0 50.0}}
set ::lead_margin 5.0
set ::lead_fast_scale [expr {1.05 / 0.95}]

# Macro clock pins and the register clock pins that feed each one, in ::lead_feeders
proc lead_feeders {} {
  set ::lead_feeders [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach clock_iterm [$inst getITerms] {
      if {[[$clock_iterm getMTerm] getName] ni {clk rclk wclk} || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set clock_pin [sta::db_to_sta_pin $clock_iterm]
      set checked {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
          continue
        }
        set data_pin [sta::db_to_sta_pin $iterm]
        if {[llength [get_timing_edges -from $clock_pin -to $data_pin]]} {
          lappend checked $data_pin
        }
      }
      set starts {}
      if {[llength $checked]} {
        foreach start [get_fanin -to $checked -startpoints_only -flat] {
          if {[string match SDFH* [get_property [get_property $start instance] ref_name]]} {
            lappend starts [sta::sta_to_db_pin $start]
          }
        }
      }
      if {[llength $starts] == 0} {
        error "clock_balance: no register feeds the inputs of [lead_name $clock_iterm]"
      }
      dict set ::lead_feeders $clock_iterm $starts
    }
  }
}

proc lead_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Leads at SS and FF as this session reads them
proc lead_session {clock_iterm} {
  set starts [lmap iterm [dict get $::lead_feeders $clock_iterm] {sta::db_to_sta_pin $iterm}]
  set pin [sta::db_to_sta_pin $clock_iterm]
  set slow [expr {[lead_median [lmap start $starts {get_property $start arrival_max_rise}]] - [get_property $pin arrival_max_rise]}]
  set fast [expr {[lead_median [lmap start $starts {get_property $start arrival_min_rise}]] - [get_property $pin arrival_min_rise]}]
  return [list $slow [expr {$::lead_fast_scale * $fast}]]
}

# Leads as measured, moved by the estimate's change since balance_base
proc lead_values {clock_iterm} {
  lassign [dict get $::lead_measured [lead_name $clock_iterm]] slow fast
  lassign [lead_session $clock_iterm] now_slow now_fast
  lassign [dict get $::lead_estimated $clock_iterm] base_slow base_fast
  return [list [expr {$slow + $now_slow - $base_slow}] [expr {$fast + $now_fast - $base_fast}]]
}

# Picoseconds by which a pin's leads lie outside their windows, narrowed by the margin
proc lead_excess {leads margin} {
  set excess 0.0
  foreach corner {slow fast} lead $leads {
    lassign [dict get $::lead_windows $corner] low high
    set excess [expr {$excess + max(0.0, $low + $margin - $lead, $lead - $high + $margin)}]
  }
  return $excess
}

proc lead_excess_total {} {
  set total 0.0
  foreach clock_iterm [dict keys $::lead_feeders] {
    set total [expr {$total + [lead_excess [lead_values $clock_iterm] $::lead_margin]}]
  }
  return $total
}

proc lead_name {clock_iterm} {
  return [get_full_name [sta::db_to_sta_pin $clock_iterm]]
}

# Register skew at SS as routed, moved by the estimate's change
proc balance_predicted_spread {} {
  set arrivals [lmap iterm [dict keys $::balance_registers] {balance_predicted $iterm}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Moves or resizes the clock buffer of each SRAM clock pin whose lead lies outside its
# narrowed window. A try must bring the leads of all pins nearer their windows and keep
# register skew within the given bound, or no wider than it was. A buffer on a trunk slows
# thousands of registers a little, so the branches' own rule would refuse every net above.
# Runs after balance_base and adds to ::balance_changes.
proc balance_leads {skew reach} {
  set order {}
  foreach clock_iterm [dict keys $::lead_feeders] {
    set excess [lead_excess [lead_values $clock_iterm] $::lead_margin]
    if {$excess > 0} {
      lappend order [list $excess $clock_iterm]
    }
  }
  set lines {}
  set changes 0
  foreach item [lsort -real -decreasing -index 0 $order] {
    set clock_iterm [lindex $item 1]
    set before [lead_values $clock_iterm]
    set total_before [lead_excess_total]
    if {[lead_excess $before $::lead_margin] == 0} {
      continue
    }
    set driver [balance_driver [$clock_iterm getNet]]
    if {$driver eq "" || ![balance_tree_cell [$driver getInst]]} {
      lappend lines [format "%s has no clock buffer, lead %.1f ps at SS and %.1f at FF" [lead_name $clock_iterm] {*}$before]
      continue
    }
    set inst [$driver getInst]
    set head [$inst findITerm A]
    set home [$head getNet]
    set best ""
    set best_score [list $total_before 1e9]
    set spread_before [balance_predicted_spread]

    # A try scores by the total excess, and then by the FF lead's distance from its window's middle
    set middle [expr {[tcl::mathop::+ {*}[dict get $::lead_windows fast]] / 2.0}]
    set tries {}
    foreach net [balance_candidates $head $::balance_free $reach] {
      lappend tries [list net $net]
    }
    foreach master [balance_sizes $inst] {
      lappend tries [list size $master]
    }
    set original [$inst getMaster]
    foreach try $tries {
      lassign $try kind value
      if {$kind eq "net"} {
        $head disconnect
        $head connect $value
      } else {
        $inst swapMaster $value
      }
      estimate_parasitics -placement
      set total [lead_excess_total]
      set spread [balance_predicted_spread]
      set fast [lindex [lead_values $clock_iterm] 1]
      if {$kind eq "net"} {
        $head disconnect
        $head connect $home
      } else {
        $inst swapMaster $original
      }
      set score [list $total [expr {abs($fast - $middle)}]]
      if {$total < $total_before && $spread <= max($skew, $spread_before) && \
          ([lindex $score 0] < [lindex $best_score 0] || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1]))} {
        set best $try
        set best_score $score
      }
    }
    estimate_parasitics -placement

    if {$best eq ""} {
      lappend lines [format "%s stays, lead %.1f ps at SS and %.1f at FF" [lead_name $clock_iterm] {*}$before]
      continue
    }
    lassign $best kind value
    if {$kind eq "net"} {
      set home_name [$home getName]
      $head disconnect
      $head connect $value
      set pruned [balance_prune $home]
      set action [format "moved from %s to %s, %d tree cells removed" $home_name [$value getName] $pruned]
    } else {
      set action [format "resized from %s to %s" [$original getName] [$value getName]]
      $inst swapMaster $value
    }
    estimate_parasitics -placement
    incr changes
    lappend lines [format "%s buffer %s %s, lead %.1f ps at SS and %.1f at FF before, %.1f and %.1f after" \
      [lead_name $clock_iterm] [$inst getName] $action {*}$before {*}[lead_values $clock_iterm]]
  }
  incr ::balance_changes $changes
  lappend lines [format "%d SRAM clock pins with a lead within %.1f ps of a window's edge or outside, %d changed" \
    [llength $order] $::lead_margin $changes]
  return $lines
}
