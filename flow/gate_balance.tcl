# Late gated branches hung higher on the tree

# The tree builder hangs a clock gate on a leaf and then builds the gated branch below it,
# so a gate whose branch needs two levels comes out late (one predictor branch was 18 ps
# over the mean at SS). Such a gate's clock pin moves up to an earlier net of the tree, the
# one that brings its branch nearest the mean without slowing that net's other loads or
# taking any of its registers further than the limit from the mean on either side.
set block [ord::get_db_block]
set late_limit 12.0
set slowdown_limit 2.0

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

  # Candidates: the nets above the gate's own, up to three buffers up
  set clock_pin [$inst findITerm CLK]
  set home [$clock_pin getNet]
  set candidates {}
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
    lappend candidates $net
  }

  set before [branch_max $sinks]
  set best $home
  set best_error [expr {abs([branch_mean $sinks] - $clock_mean)}]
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
    if {$slowdown <= $slowdown_limit && $late <= $late_limit && $early <= $late_limit && $error < $best_error} {
      set best $net
      set best_error $error
    }
    $clock_pin disconnect
    $clock_pin connect $home
    estimate_parasitics -placement
  }
  if {$best eq $home} {
    puts [format "gate_balance: %s stays, branch %.1f ps over the mean" [$inst getName] [expr {$before - $clock_mean}]]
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
puts [format "gate_balance: %d gates moved, registers' mean arrival %.1f ps" $moved $clock_mean]
