# Scan chains stitched by location after the first global placement

set ::block [ord::get_db_block]
set block $::block
set chain_count 16
set core_chains 15
set column_width 3.0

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
      error "scan_stitch: clock net $name has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set input [single_input $inst]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      error "scan_stitch: clock net $name is driven by [$inst getName], which is no buffer or gate"
    }
    set result [clock_port [$input getNet]]
  }
  set clock_port_of($name) $result
  return $result
}

# Flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    set ::domain_of([$inst getName]) $domain
    lappend flops $inst
  }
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

set core_flops {}
set apb_flops {}
foreach inst $flops {
  set domain $::domain_of([$inst getName])
  if {$domain eq "clk"} {
    lappend core_flops $inst
  } elseif {$domain eq "pclk"} {
    lappend apb_flops $inst
  } else {
    error "scan_stitch: [$inst getName] is clocked from $domain"
  }
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# West to east through columns, up one column and down the next
proc serpentine {insts column_dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [location_of $inst] x y
    set column [expr {int($x / $column_dbu)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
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
    error "scan_stitch: chain holds only first stages"
  }
  if {$i != $last} {
    set keep [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $keep
  }
  return $chain
}

# Core chains by horizontal bands of equal flop count, south to north
set column_dbu [expr {round($column_width * [$block getDbUnitsPerMicron])}]
set by_y {}
foreach inst $core_flops {
  lassign [location_of $inst] x y
  lappend by_y [list $y $inst]
}
set by_y [lsort -real -index 0 $by_y]
set total [llength $by_y]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $total / $core_chains}]
  set last [expr {($k + 1) * $total / $core_chains - 1}]
  set band {}
  foreach item [lrange $by_y $first $last] {
    lappend band [lindex $item 1]
  }
  set chain($k) [fix_end [serpentine $band $column_dbu]]
}
set chain(15) [fix_end [serpentine $apb_flops $column_dbu]]

# Stitching
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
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

for {set k 0} {$k < $chain_count} {incr k} {
  set previous [port_net "scan_in\[$k\]"]
  foreach inst $chain($k) {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$qn getNet]
  }

  # The scan output leaves its constant driver, which goes once nothing else reads it
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    remove_unread $old
  }
}

# Report
set lengths {}
for {set k 0} {$k < $core_chains} {incr k} {
  lappend lengths [llength $chain($k)]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: core chains 0 to 14 of $shortest to $longest flops, spread [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
puts "scan_stitch: chain 15 (pclk) of [llength $chain(15)] flops"
