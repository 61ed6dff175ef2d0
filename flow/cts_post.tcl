# SRAM clock pins on the register tree, then repair against the port budgets

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro is clocked ahead of the registers that feed it, so that their paths into the
# macro meet its 50 ps hold: 15 to 50 ps ahead at FF is about twice that at SS, and the
# flow times the tree at SS. The window starts at 40 ps, since a pin placed at 31 ps
# came out 14.4 ps ahead at FF on the routed layout.
set lead_target 60.0
set lead_low 40.0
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
}

# Manhattan distance in um from a net's driver to a pin
proc distance {net iterm} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 1e9
  }
  lassign [$driver getAvgXY] - dx dy
  lassign [$iterm getAvgXY] - px py
  return [expr {(abs($dx - $px) + abs($dy - $py)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock arrival of the registers that reach, through any logic, the inputs that one
# macro clock pin checks
proc feeding_arrivals {inst pin} {
  set key "[$inst getName]/$pin"
  if {![dict exists $::feeding_starts $key]} {
    set clock_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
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
          lappend starts $start
        }
      }
    }
    dict set ::feeding_starts $key $starts
  }
  return [lmap start [dict get $::feeding_starts $key] {get_property $start arrival_max_rise}]
}
set ::feeding_starts [dict create]

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Tree nets near a pin, ranked by how well their drivers' arrival predicts the lead
# when the pin is reached through a further delay
proc ranked_nets {root iterm register_arrival delay reach} {
  set ranked {}
  for {set nearby $reach} {[llength $ranked] < $::tries && $nearby < 400.0} {set nearby [expr {2 * $nearby}]} {
    set ranked {}
    foreach net [tree_nets $root] {
      if {[distance $net $iterm] <= $nearby} {
        set predicted [expr {$register_arrival - [net_arrival $net] - $delay}]
        lappend ranked [list [expr {abs($predicted - $::lead_target)}] $net]
      }
    }
  }
  return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::tries - 1}]] {lindex $item 1}]
}

# A try costs the lead's distance from the target, and ten times each ps by which it slows
# the net's loads over max_slowdown or puts the lead outside the window
proc try_cost {lead slowdown} {
  set excess [expr {max(0.0, $slowdown - $::max_slowdown) + max(0.0, $::lead_low - $lead, $lead - $::lead_high)}]
  return [expr {abs($lead - $::lead_target) + 10.0 * $excess}]
}

# Connects each candidate in turn to the pin that feeds the macro's clock pin, measures
# the lead and how much later than the tree gave them the net's loads see the clock, and
# leaves the cheapest try connected. A buffer given with its place beside the macro is
# tried there and halfway to each candidate's driver. Returns the lead, the slowdown and
# the cost.
proc connect_best {feed clock_pin inst candidates {buffer ""} {home {}}} {
  estimate_parasitics -placement
  set loads {}
  foreach net $candidates {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set load_pin [sta::db_to_sta_pin $load]
        dict lappend loads $net $load_pin
        if {![dict exists $::tree_arrival $load_pin]} {
          dict set ::tree_arrival $load_pin [get_property $load_pin arrival_max_rise]
        }
      }
    }
  }
  set best ""
  foreach net $candidates {
    set spots [list {}]
    if {$buffer ne ""} {
      lassign [[[net_driver $net] getInst] getLocation] x y
      set spots [list $home [list [expr {([lindex $home 0] + $x) / 2}] [expr {([lindex $home 1] + $y) / 2}]]]
    }
    foreach spot $spots {
      if {$spot ne ""} {
        $buffer setLocation {*}$spot
      }
      $feed connect $net
      estimate_parasitics -placement
      set lead [expr {[median [feeding_arrivals $inst [[$clock_pin getMTerm] getName]]] - [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]}]
      set slowdown 0.0
      foreach load_pin [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
        set slowdown [expr {max($slowdown, [get_property $load_pin arrival_max_rise] - [dict get $::tree_arrival $load_pin])}]
      }
      set cost [try_cost $lead $slowdown]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_spot $spot
        set best_lead $lead
        set best_slowdown $slowdown
        set best_cost $cost
      }
      $feed disconnect
    }
  }
  if {$best_spot ne ""} {
    $buffer setLocation {*}$best_spot
  }
  $feed connect $best
  return [list $best_lead $best_slowdown $best_cost]
}

# Each pin first tries the tree nets near it. A far net would add its wire to the macro's
# arrival, and near a macro the leaves often come later than its registers; such a pin
# gets a clock buffer of its own, fed from an earlier net within twice the reach.
# A macro's clock pin loads a net as much as some fifty registers, so hung on a tree net
# it makes every gate and register below that net late. Each try measures how much later
# the net's own loads see the clock than the tree gave them: a pin is hung directly only
# within 2 ps of that and at least the window's lead ahead, and otherwise the cheaper of
# the direct and the buffered tries wins.
# The buffer is tried beside the macro and halfway to the driver of each net, which halves
# the wire that the net takes. Beside the macro, that wire slowed the tree nets near the
# die's centre by 5 to 20 ps. Beside the driver, the buffer's long wire to the macro read
# 2.6 ps slower in sign-off than in the ECO stage, which left hold into that macro at
# 1.7 ps.
set ::lead_target $lead_target
set ::lead_low $lead_low
set ::lead_high $lead_high
set ::max_slowdown 2.0
set ::tree_arrival {}
set ::tries 12
set reach 40.0
set buffer_delay 25.0
set hung 0
set buffered 0
set slowdowns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set property [odb::dbStringProperty_find $inst clock_net_$pin]
    if {$property eq "NULL"} {
      continue
    }
    if {[llength [feeding_arrivals $inst $pin]] == 0} {
      error "cts_post: no register feeds the inputs of [$inst getName]/$pin"
    }
    set root [$block findNet [$property getValue]]
    if {$root eq "NULL"} {
      error "cts_post: clock net [$property getValue] of [$inst getName] is gone"
    }
    set iterm [$inst findITerm $pin]
    set register_arrival [median [feeding_arrivals $inst $pin]]
    lassign [connect_best $iterm $iterm $inst [ranked_nets $root $iterm $register_arrival 0.0 $reach]] lead slowdown cost
    dict set slowdowns [$inst getName]/$pin $slowdown
    incr hung
    if {$lead >= $lead_low && $slowdown <= $::max_slowdown} {
      continue
    }

    set leaf [$iterm getNet]
    set buffer_master [[[net_driver $leaf] getInst] getMaster]
    if {![string match BUF* [$buffer_master getName]]} {
      set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    }
    $iterm disconnect
    # Instance and net get names of their own: a netlist declares both in one scope
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_[$inst getId]_${pin}_buffer]
    lassign [$iterm getAvgXY] - x y
    set inward [expr {abs($x - [[$inst getBBox] xMin]) < abs($x - [[$inst getBBox] xMax]) ? -2500 : 2500}]
    set home [list [expr {$x + $inward}] $y]
    $buffer setLocation {*}$home
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block sram_clock_[$inst getId]_${pin}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set input [$buffer findITerm A]
    set first [ranked_nets $root $iterm $register_arrival $buffer_delay [expr {2 * $reach}]]
    connect_best $input $iterm $inst $first $buffer $home

    # The macro's clock pin is a heavy load, so the candidates are ranked again by the
    # buffer's delay as measured with it, and tried with the first ones
    set delay [expr {[get_property [sta::db_to_sta_pin [$buffer findITerm Y]] arrival_max_rise] - \
      [get_property [sta::db_to_sta_pin $input] arrival_max_rise]}]
    $input disconnect
    set candidates [lsort -unique [concat $first [ranked_nets $root $iterm $register_arrival $delay [expr {2 * $reach}]]]]
    lassign [connect_best $input $iterm $inst $candidates $buffer $home] buffered_lead buffered_slowdown buffered_cost
    if {$buffered_cost < $cost} {
      dict set slowdowns [$inst getName]/$pin $buffered_slowdown
      incr buffered
      continue
    }

    # The buffer did no better: the pin goes back on its leaf
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $leaf
  }
}
estimate_parasitics -placement

# Leads as placed
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set lead [expr {[median [feeding_arrivals $inst $pin]] - [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
    if {$lead < $lead_low || $lead > $lead_high} {
      incr outside
    }
    puts [format "cts_post: %-40s %-4s on %-28s %6.1f ps ahead of its registers, tree %4.1f ps later" \
      [$inst getName] $pin [[$iterm getNet] getName] $lead [dict get $slowdowns [$inst getName]/$pin]]
  }
}
set slowing 0
foreach value [dict values $slowdowns] {
  if {$value > $::max_slowdown} {
    incr slowing
  }
}

# The new buffers' supply pins join the grid here, not only at the final stage
global_connect

puts "cts_post: $hung macro clock pins on the register tree, $buffered through buffers of their own, $outside leads outside $lead_low to $lead_high ps at SS, $slowing slowing the tree by over $::max_slowdown ps"

source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# The tree as built, before any repair, for counting what the repair adds
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
  source $::env(REPAIR_OPTIONS_TCL)
}
repair_timing_helper
source [file join [file dirname [info script]] clock_padding.tcl]
detailed_placement
check_placement -verbose
