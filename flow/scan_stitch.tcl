# Scan chains stitched by location after the first global placement

set ::block [ord::get_db_block]
set block $::block
set chain_count 16
set core_chains 15
set column_width 3.0
source [file join [file dirname [info script]] scan_common.tcl]

# Flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    set ::domain_of([$inst getName]) $domain
    lappend flops $inst
  }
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
