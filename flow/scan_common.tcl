# Scan helpers shared by the stitch after placement and the reorder after the tree

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  set name [$net getName]
  if {[info exists clock_port_of($name)]} {
    return $clock_port_of($name)
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [$bterm getName]
    }
  }
  if {$result eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan: clock net $name has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set input [single_input $inst]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      error "scan: clock net $name is driven by [$inst getName], which is no buffer or gate"
    }
    set result [clock_port [$input getNet]]
  }
  set clock_port_of($name) $result
  return $result
}

# A synchronizer's first stage samples an asynchronous reset pin or another domain's flop
set ::async_ports {rst_n presetn}
proc first_stage {inst} {
  global domain_of async_ports
  set net [[$inst findITerm D] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 4} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_ports} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set source_name [$source getName]
    if {[info exists domain_of($source_name)]} {
      return [expr {$domain_of($source_name) ne $domain_of([$inst getName])}]
    }
    set input [single_input $source]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a first stage: the last such flop moves one place forward
proc fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![first_stage [lindex $chain $i]]} {
      break
    }
  }
  if {$i == 0} {
    error "scan: chain holds only first stages"
  }
  if {$i != $last} {
    set keep [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $keep
  }
  return $chain
}
