# Checks and views of a metal-only ECO's final DEF: wiring of the changed nets, rules, netlist, SPEF

# inputs
set started [clock seconds]
foreach name {ECO_DEF ECO_CHANGED TECH_LEF SC_LEF MAX_ROUTING_LAYER LAYOUT_MESSAGES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco_metal: FAILED, $name is not set"
    exit 1
  }
}
foreach path [list $::env(ECO_DEF) $::env(ECO_CHANGED) $::env(LAYOUT_MESSAGES)] {
  if {![file exists $path]} {
    puts "eco_metal: FAILED, no file $path"
    exit 1
  }
}
source $::env(LAYOUT_MESSAGES)
source [file join [file dirname [file normalize [info script]]] eco_metal_wires.tcl]

# ECO_CHECK_ONLY=1 checks the changed nets of another DEF (the base, say) and writes nothing.
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"}]
if {!$check_only} {
  foreach name {ECO_NETLIST ECO_SPEF ECO_DRC ECO_BASE_DRC ECO_TOOL_OPTIONS RCX_RULES PLATFORM_DIR ECO_LIBS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      puts "eco_metal: FAILED, $name is not set"
      exit 1
    }
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
if {!$check_only} {
  source $::env(ECO_TOOL_OPTIONS)
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set handle [open $::env(ECO_CHANGED)]
set changed [lmap line [split [string trim [read $handle]] \n] { lindex $line 0 }]
close $handle

# Pieces of metal of a net: each a list of layer name, x0, y0, x1, y1 and group. The boxes of
# one via share a group, so that the via joins its layers.
proc net_pieces {net} {
  set pieces {}
  set group 0
  foreach shape [wire_shapes [$net getWire]] {
    incr group
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      foreach box [$via getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $group]
      }
    } else {
      lappend pieces [list {*}[lrange $shape 1 5] $group]
    }
  }
  return $pieces
}

proc touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Opens of a net by metal alone: pins that touch none of its metal, and the number of parts
# of metal that hold its pins.
proc net_opens {net} {
  set pieces [net_pieces $net]
  set pins {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }

  # union of touching pieces, and of the boxes of a via
  set count [llength $pieces]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  set first [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set piece [lindex $pieces $index]
    set group [lindex $piece 5]
    if {[dict exists $first $group]} {
      set parent([root parent $index]) [root parent [dict get $first $group]]
    } else {
      dict set first $group $index
    }
    for {set other 0} {$other < $index} {incr other} {
      if {[touch $piece [lindex $pieces $other]]} {
        set parent([root parent $index]) [root parent $other]
      }
    }
  }

  set reached [dict create]
  foreach pin $pins {
    set name [lindex $pin 5]
    if {![dict exists $reached $name]} {
      dict set reached $name {}
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[touch $pin [lindex $pieces $index]]} {
        dict lappend reached $name [root parent $index]
      }
    }
  }
  set loose {}
  set parts {}
  dict for {name roots} $reached {
    if {[llength $roots] == 0} {
      lappend loose $name
    } else {
      lappend parts [lindex [lsort -integer $roots] 0]
      foreach other [lrange $roots 1 end] {
        if {[root parent $other] != [root parent [lindex $roots 0]]} {
          set parent([root parent $other]) [root parent [lindex $roots 0]]
        }
      }
    }
  }
  set parts [lsort -unique [lmap part $parts { root parent $part }]]
  return [list $loose [llength $parts] [dict size $reached]]
}

# changed nets: wired, closed by metal, and within the routing layers
set faults 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco_metal: changed net $name is not in the DEF"
    incr faults
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$terms >= 2} {
      puts "eco_metal: changed net $name with $terms pins is unrouted"
      incr faults
    } else {
      puts "eco_metal: changed net $name has $terms pin and no wire"
    }
    continue
  }
  lassign [net_opens $net] loose parts pins
  if {[llength $loose] || $parts != 1} {
    puts "eco_metal: changed net $name is open: [llength $loose] of $pins pins touch no wire ([join [lrange $loose 0 4] {, }]), metal in $parts parts"
    incr faults
  }
  set high 0
  foreach piece [net_pieces $net] {
    set layer [$tech findLayer [lindex $piece 0]]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      incr high
    }
  }
  if {$high} {
    puts "eco_metal: changed net $name has $high shapes above $::env(MAX_ROUTING_LAYER)"
    incr faults
  }
  puts [format "eco_metal: net %s, %d pins, %.2f um of wire, %s" $name $pins \
    [expr {double([[$net getWire] getLength]) / [$tech getDbUnitsPerMicron]}] \
    [expr {[llength $loose] || $parts != 1 ? "open" : "closed"}]]
}
if {$check_only} {
  puts "eco_metal: $faults faults on [llength $changed] nets of $::env(ECO_DEF)"
  exit [expr {$faults > 0}]
}

# The router's own check of the rules, on the whole layout. No violation may name a
# changed net, and there may be no more than in the base.
proc drc_count {report} {
  set handle [open $report]
  set total 0
  set named 0
  set sources {}
  foreach line [split [read $handle] \n] {
    if {[regexp $::drc_violation $line]} {
      incr total
    } elseif {[regexp $::drc_sources $line -> text]} {
      foreach source [split [string trim $text]] {
        if {[regexp {^net:(.*)$} $source -> net] && $net in $::changed} {
          incr named
          break
        }
      }
    } elseif {[string trim $line] ne "" && ![regexp $::drc_detail $line]} {
      puts "eco_metal: FAILED, line not understood in $report: $line"
      exit 1
    }
  }
  close $handle
  return [list $total $named]
}
lassign [drc_count $::env(ECO_BASE_DRC)] base_drc -
drt::check_drc -output_file $::env(ECO_DRC)
lassign [drc_count $::env(ECO_DRC)] drc named
puts "eco_metal: rule check: $drc violations ($base_drc in the base), $named on changed nets"
if {$named || $drc > $base_drc} {
  incr faults
}

if {$faults} {
  puts "eco_metal: FAILED, $faults faults of wiring or rules"
  exit 1
}

# netlist without the physical-only cells, as the flow's final netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_NETLIST)

# Parasitics with the kit's rules and the flow's M8 and M9 resistance, in a session that has
# read the Liberty as the flow's stages have. Without it the layer values were taken in ohms
# and farads, and the SPEF had a quarter of the flow's resistance (184 against 703 ohms on a
# clock net). Setting the units alone in place of the Liberty reduced three nets of the trial
# on flow-34 differently from the flow's SPEF (62 against 120 ohms on u_pipe0._18099_, same
# wiring), which the SPEF check caught.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco_metal: netlist and SPEF written, [expr {[clock seconds] - $started}] s"
