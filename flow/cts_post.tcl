# SRAM clock pins on the register tree, then repair against the port budgets

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro is clocked ahead of the registers that feed it, so that their paths into the
# macro meet its 50 ps hold: 15 to 50 ps ahead at FF is about twice that at SS, and the
# flow times the tree at SS.
set lead_target 60.0
set lead_low 30.0
set lead_high 100.0

proc tree_nets {net} {
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta::db_to_sta_pin $iterm] arrival_max]
    }
  }
  return 0.0
}

# Clock arrival of the registers whose outputs reach a macro's inputs
proc feeding_arrivals {inst} {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set hops 0} {$hops < 4} {incr hops} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      set clock_pin [$source findITerm CLK]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        lappend arrivals [get_property [sta::db_to_sta_pin $clock_pin] arrival_max]
        break
      }
      set inputs {}
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $arrivals
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Each pin tries the tree nets whose drivers' arrival predicts the lead best, and keeps
# the one whose lead, measured once connected, is nearest the target.
set tries 6
set hung 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[llength [feeding_arrivals $inst]] == 0} {
    error "cts_post: no register feeds [$inst getName]"
  }
  foreach pin {clk rclk wclk} {
    set property [odb::dbStringProperty_find $inst clock_net_$pin]
    if {$property eq "NULL"} {
      continue
    }
    set root [$block findNet [$property getValue]]
    if {$root eq "NULL"} {
      error "cts_post: clock net [$property getValue] of [$inst getName] is gone"
    }
    set register_arrival [median [feeding_arrivals $inst]]
    set ranked {}
    foreach net [tree_nets $root] {
      lappend ranked [list [expr {abs($register_arrival - [net_arrival $net] - $lead_target)}] $net]
    }
    set iterm [$inst findITerm $pin]
    set best ""
    set best_miss ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
      set net [lindex $candidate 1]
      $iterm connect $net
      estimate_parasitics -placement
      set lead [expr {[median [feeding_arrivals $inst]] - [get_property [sta::db_to_sta_pin $iterm] arrival_max]}]
      set miss [expr {abs($lead - $lead_target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
      $iterm disconnect
    }
    $iterm connect $best
    incr hung
  }
}
estimate_parasitics -placement

# Leads as placed
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set register_arrival [median [feeding_arrivals $inst]]
  foreach pin {clk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set lead [expr {$register_arrival - [get_property [sta::db_to_sta_pin $iterm] arrival_max]}]
    if {$lead < $lead_low || $lead > $lead_high} {
      incr outside
    }
    puts [format "cts_post: %-40s %-4s on %-28s %6.1f ps ahead of its registers" \
      [$inst getName] $pin [[$iterm getNet] getName] $lead]
  }
}

puts "cts_post: $hung macro clock pins on the register tree, $outside leads outside $lead_low to $lead_high ps at SS"

# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
