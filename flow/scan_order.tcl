# Scan chains reordered on the built tree, ahead of hold repair

# Each chain keeps its flops and ports. Its flops are grouped by the clock leaf net that
# drives them, the groups run west to east, and within a group the flops go from the
# latest clock arrival to the earliest. A shift link then launches no earlier than it
# captures, except where it crosses from one leaf to the next.
source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set chain_count 16

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# SI pins behind a net, through the buffers and inverter pairs that repair may have put on it
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The pin that drives a port from behind a net: the port itself, or the input of the buffer
# or inverter whose output carries the port. Repair may have put buffers between a chain's
# last flop and its port buffer that also drive the flop's own loads, so only the pin next
# to the port moves to the new last flop.
proc port_load {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    foreach bterm [$out getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list $iterm $net]
      }
    }
    set found [port_load $out $port]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

proc clock_arrival {inst} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
}

# Chains as stitched
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    set ::domain_of([$inst getName]) [clock_port [[$inst findITerm CLK] getNet]]
  }
}
set moved 0
for {set k 0} {$k < $chain_count} {incr k} {
  set port_in [$block findBTerm "scan_in\[$k\]"]
  set net [$port_in getNet]
  set members {}
  set first_si ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan_order: chain $k forks after [llength $members] flops"
    }
    set si [lindex $loads 0]
    if {$first_si eq ""} {
      set first_si $si
    }
    set inst [$si getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set out [port_load $net "scan_out\[$k\]"]
  if {[llength $out] == 0} {
    error "scan_order: chain $k does not reach scan_out\[$k\]"
  }
  set head_net [$first_si getNet]

  # Leaf groups west to east, latest arrival first within a group
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf insts} $groups {
    set sum 0.0
    set timed {}
    foreach inst $insts {
      lassign [location_of $inst] x y
      set sum [expr {$sum + $x}]
      lappend timed [list [clock_arrival $inst] $inst]
    }
    set ordered [lmap item [lsort -real -decreasing -index 0 $timed] {lindex $item 1}]
    lappend keyed [list [expr {$sum / [llength $insts]}] $ordered]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $item 1]
  }
  set order [fix_end $order]

  # Stitching again
  set previous $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
  lassign $out load old_net
  if {$old_net ne $previous} {
    $load disconnect
    $load connect $previous
  }
  puts "scan_order: chain $k of [llength $order] flops on [dict size $groups] clock leaves"
}

# Buffers left with nothing to drive. Removing one can free the net before it, so the
# nets are looked up again by name.
set unloaded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
      break
    }
  }
  if {!$loaded} {
    lappend unloaded [$net getName]
  }
}
set removed 0
foreach name $unloaded {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    remove_unread $net
    incr removed
  }
}
puts "scan_order: $moved SI pins moved, $removed unloaded buffer nets removed"
