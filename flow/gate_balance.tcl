# Late gated branches hung on earlier nets of the tree, or given stronger gates

# The tree builder hangs a clock gate on a leaf and then builds the gated branch below it,
# so a gate whose branch needs two levels comes out late (one predictor branch was 18 ps
# over the mean at SS). Such a gate's clock pin moves to an earlier net of the tree, the one
# that brings its branch nearest the mean without slowing that net's other loads by over 3 ps
# or taking any of its registers further than 14 ps from the mean on either side. Where no
# net serves, a stronger gate may.
set block [ord::get_db_block]
set late_limit 12.0
set accept_limit 14.0
set slowdown_limit 3.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# register clock pins below a net, through clock buffers and inverters
proc branch_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CLKBUF)} [$master getName]]} {
          set out [[$iterm getInst] findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc branch_mean {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [pin_arrival $sink]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

proc branch_max {sinks} {
  return [tcl::mathfunc::max {*}[lmap sink $sinks {pin_arrival $sink}]]
}

# nets of the core clock's tree above every gate
proc tree_nets {root} {
  set nets [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $nets
}

proc distance {net inst} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 1e9
  }
  lassign [$driver getAvgXY] - dx dy
  lassign [[$inst findITerm CLK] getAvgXY] - gx gy
  return [expr {(abs($dx - $gx) + abs($dy - $gy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A gate that feeds an SRAM's registers moves them against the macro's clock pin: on flow-30a
# one lane gate went 23 ps earlier and took its write clock's lead from 58.5 to 31 ps at SS
# and 14.5 ps at FF once routed. A try may take no lead of the hook further out of its
# window, and no gate joins a net that clocks a macro.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach pin {clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sram_clock_pins $inst $pin
      }
    }
  }
}
set ::sram_clock_pins $sram_clock_pins

proc sram_lead_excess {} {
  set excess 0.0
  foreach {inst pin} $::sram_clock_pins {
    set lead [expr {[median [feeding_arrivals $inst $pin]] - [pin_arrival [$inst findITerm $pin]]}]
    set excess [expr {$excess + max(0.0, $::lead_low - $lead, $lead - $::lead_high)}]
  }
  return $excess
}

proc clocks_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

# mean arrival at the core clock's registers
set clock_root [[$block findBTerm clk] getNet]
set registers [branch_sinks $clock_root]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend registers {*}[branch_sinks [[$inst findITerm GCLK] getNet]]
  }
}
set clock_mean [branch_mean $registers]

# The loop may remove leaf buffers, so the gates are listed first
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [branch_sinks $gated]
  if {[llength $sinks] == 0 || [branch_max $sinks] - $clock_mean <= $late_limit} {
    continue
  }

  # Candidates: the nets above the gate's own, up to three buffers up, and the twelve tree
  # nets nearest the gate within 25 um, since one level up is often too early
  set clock_pin [$inst findITerm CLK]
  set home [$clock_pin getNet]
  set nearby {}
  foreach net [tree_nets $clock_root] {
    set reach [distance $net $inst]
    if {$net ne $home && $reach <= 25.0 && ![clocks_macro $net]} {
      lappend nearby [list $reach $net]
    }
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $nearby] 0 11] {lindex $item 1}]
  set net $home
  for {set level 0} {$level < 3} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    if {$net ni $candidates && ![clocks_macro $net]} {
      lappend candidates $net
    }
  }

  set before [branch_max $sinks]
  set best $home
  set best_error [expr {abs([branch_mean $sinks] - $clock_mean)}]
  set leads_before [sram_lead_excess]
  foreach net $candidates {
    set others [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set others_before [lmap iterm $others {pin_arrival $iterm}]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set slowdown 0.0
    foreach iterm $others old $others_before {
      set slowdown [expr {max($slowdown, [pin_arrival $iterm] - $old)}]
    }
    set error [expr {abs([branch_mean $sinks] - $clock_mean)}]
    set early [expr {$clock_mean - [tcl::mathfunc::min {*}[lmap sink $sinks {pin_arrival $sink}]]}]
    set late [expr {[branch_max $sinks] - $clock_mean}]
    if {$slowdown <= $slowdown_limit && $late <= $accept_limit && $early <= $accept_limit && $error < $best_error && \
        [sram_lead_excess] <= $leads_before} {
      set best $net
      set best_error $error
    }
    $clock_pin disconnect
    $clock_pin connect $home
    estimate_parasitics -placement
  }
  if {$best eq $home} {
    # No net above serves: a stronger gate of the same threshold voltage drives the branch
    # sooner. The synthesis list bars these sizes so that the RTL's gate stays as written.
    set original [$inst getMaster]
    set best_master $original
    regexp {^ICGx[0-9]+(_ASAP7_75t_[A-Z]+)$} [$original getName] -> flavor
    foreach size {2 3 4} {
      set master [[ord::get_db] findMaster ICGx${size}$flavor]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      estimate_parasitics -placement
      set error [expr {abs([branch_mean $sinks] - $clock_mean)}]
      set early [expr {$clock_mean - [tcl::mathfunc::min {*}[lmap sink $sinks {pin_arrival $sink}]]}]
      set late [expr {[branch_max $sinks] - $clock_mean}]
      if {$late <= $accept_limit && $early <= $accept_limit && $error < $best_error && [sram_lead_excess] <= $leads_before} {
        set best_master $master
        set best_error $error
      }
    }
    $inst swapMaster $best_master
    estimate_parasitics -placement
    if {$best_master ne $original} {
      puts [format "gate_balance: %s resized to %s, branch %.1f ps over the mean before, %.1f after" \
        [$inst getName] [$best_master getName] [expr {$before - $clock_mean}] [expr {[branch_max $sinks] - $clock_mean}]]
      incr moved
    } else {
      puts [format "gate_balance: %s stays, branch %.1f ps over the mean" [$inst getName] [expr {$before - $clock_mean}]]
    }
    continue
  }

  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  puts [format "gate_balance: %s moved from %s to %s, branch %.1f ps over the mean before, %.1f after" \
    [$inst getName] [$home getName] [$best getName] [expr {$before - $clock_mean}] [expr {[branch_max $sinks] - $clock_mean}]]
  incr moved

  # A leaf buffer that fed only the gate goes
  set loaded 0
  foreach iterm [$home getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {!$loaded} {
    set driver [net_driver $home]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $home
  }
}
estimate_parasitics -placement
puts [format "gate_balance: %d gates moved or resized, registers' mean arrival %.1f ps" $moved $clock_mean]
