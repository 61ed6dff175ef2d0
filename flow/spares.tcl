# Spare cell clusters, placed and fixed before detailed placement

set block [ord::get_db_block]
set spare_dir [file join $::env(RESULTS_DIR) spares]
file mkdir $spare_dir

set spare_masters {
  inv  INVx2_ASAP7_75t_L
  buf  BUFx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  xor  XOR2x1_ASAP7_75t_L
  ao   AO21x1_ASAP7_75t_L
  oa   OA21x2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
  tie  TIELOx1_ASAP7_75t_L
}

# layout for the planner
set handle [open $spare_dir/layout.tsv w]
set site [[lindex [$block getRows] 0] getSite]
puts $handle "dbu [$block getDbUnitsPerMicron]"
puts $handle "site [$site getWidth] [$site getHeight]"
set core [$block getCoreArea]
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
dict for {kind name} $spare_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: master $name is not loaded"
  }
  set m2 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      set m2 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          set m2 1
        }
      }
    }
  }
  puts $handle "master $kind $name [$master getWidth] $m2"
}

# A cell with M2 shapes may not sit under the grid's M3 straps, whose vias land on the M2 rails.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M3"} {
        puts $handle "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle "row [$box xMin] [$box yMin] [$box xMax] [$row getOrient]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set class macro
  } elseif {[$inst isFixed]} {
    set class fixed
  } else {
    set class cell
  }
  puts $handle "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The placement blockages between stacked macros count as macros, so that a cell that global
# placement left in one is taken to the side where legalization puts it.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

set planner [file normalize [file join [file dirname [info script]] ../scripts/spare_plan.py]]
exec python3 $planner $spare_dir/layout.tsv -o $spare_dir/plan.tsv >@ stdout 2>@ stderr

# The spare flops hang on the free clock, as ordinary sinks of its tree.
set clock_net [[$block findBTerm clk] getNet]
set tie_pins {A B A1 A2 D SI SE}

set handle [open $spare_dir/plan.tsv]
set created 0
set kept {}
set tie_nets {}
while {[gets $handle line] >= 0} {
  lassign $line name master_name x y orient
  regexp {^(spare_c[0-9]+)_} $name -> cluster
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set net [$block findNet ${cluster}_low]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${cluster}_low]
    lappend tie_nets $net
  }
  if {[string match *_tie $name]} {
    [$inst findITerm L] connect $net
  }
  foreach pin $tie_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    }
  }
  if {[string match *_flop* $name]} {
    [$inst findITerm CLK] connect $clock_net
  } else {
    lappend kept $inst
  }
  incr created
}
close $handle

# Repair leaves the spare gates and the ties alone. The flops stay free for the tree builder.
foreach object [concat $kept $tie_nets] {
  $object setDoNotTouch 1
}
global_connect
puts "spares: $created spare cells placed and fixed"
