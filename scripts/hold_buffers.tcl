# Hold buffers of a layout by the class of path they repair

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# class of one load pin that a hold chain ends on
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return sram
  }
  if {$pin eq "SI"} {
    return scan_link
  }
  if {$pin eq "SE"} {
    return scan_enable
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return register
  }
  return other
}

# each chain head, walked forward to its sinks
set classes {}
set chains 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set in [input_net $inst]
  set head_driver [driver_of $in]
  if {$head_driver ne "" && [$head_driver getTypeName] eq "dbITerm" && [is_hold [$head_driver getInst]]} {
    continue
  }
  incr chains

  # An input port drives the chain directly or through the flow's port buffer
  set from_port 0
  if {$head_driver ne "" && [$head_driver getTypeName] eq "dbBTerm"} {
    set from_port 1
  } elseif {$head_driver ne ""} {
    set port_net [input_net [$head_driver getInst]]
    if {$port_net ne "NULL" && [regexp {^(BUF|INV)} [[[$head_driver getInst] getMaster] getName]]} {
      foreach bterm [$port_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set from_port 1
        }
      }
    }
  }

  set members {}
  set sinks {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach member $frontier {
      lappend members $member
      set out [output_net $member]
      if {$out eq "NULL"} {
        continue
      }
      foreach load [$out getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold [$load getInst]]} {
          lappend next [$load getInst]
        } else {
          lappend sinks [sink_class $load]
        }
      }
      if {[llength [$out getBTerms]]} {
        lappend sinks output_port
      }
    }
    set frontier $next
  }

  set sinks [lsort -unique $sinks]
  if {$from_port} {
    set class input_port
  } elseif {[llength $sinks] == 1} {
    set class [lindex $sinks 0]
  } elseif {[llength $sinks] == 0} {
    set class unloaded
  } else {
    set class mixed([join $sinks ,])
  }
  dict incr classes $class [llength $members]
}

set total 0
foreach class [lsort [dict keys $classes]] {
  set count [dict get $classes $class]
  incr total $count
  puts [format "hold_buffers: %-40s %6d" $class $count]
}
puts [format "hold_buffers: %-40s %6d in %d chains" total $total $chains]
