# Metal-only ECO: the change list on the base DEF, its nets routed with every other wire held

# inputs
set started [clock seconds]
foreach name {ECO_BASE_DEF ECO_CHANGES ECO_DIR TECH_LEF SC_LEF MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    ECO_TOOL_OPTIONS LAYOUT_MESSAGES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco_metal: FAILED, $name is not set"
    exit 1
  }
}
foreach path [list $::env(ECO_BASE_DEF) $::env(ECO_CHANGES) $::env(ECO_TOOL_OPTIONS) $::env(LAYOUT_MESSAGES)] {
  if {![file exists $path]} {
    puts "eco_metal: FAILED, no file $path"
    exit 1
  }
}
source $::env(ECO_TOOL_OPTIONS)
source $::env(LAYOUT_MESSAGES)
source [file join [file dirname [file normalize [info script]]] eco_metal_wires.tcl]
set folder $::env(ECO_DIR)
file mkdir $folder

proc fail {message} {
  puts "eco_metal: FAILED, $message"
  exit 1
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# change list
# Only the three commands of the change-list format are taken, each with its own count of
# words, so that a list can never run other commands in the layout session.
set arity [dict create eco_net 2 eco_disconnect 3 eco_connect 4]
set changes {}
set handle [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim [regsub {;\s*#.*$} $line ""]]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[catch {llength $line} count]} {
    fail "$::env(ECO_CHANGES):$number is not a list of words"
  }
  set command [lindex $line 0]
  if {![dict exists $arity $command] || [dict get $arity $command] != $count} {
    fail "$::env(ECO_CHANGES):$number is not eco_net NET, eco_disconnect INST PIN or eco_connect INST PIN NET"
  }
  lappend changes [list $number {*}$line]
}
close $handle
if {[llength $changes] == 0} {
  fail "$::env(ECO_CHANGES) holds no change"
}

# technology and base layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
drt::check_drc -output_file [file join $folder base_drc.rpt]
puts "eco_metal: base read and checked, [elapsed]"

# The DEF keeps the escapes of bus brackets in names, so a name given without them is
# looked up with them as well.
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc pin_of {line inst_name pin_name} {
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    fail "line $line: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "line $line: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    fail "line $line: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc signal_net {line net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "line $line: net [$net getName] is a special or supply net"
  }
}

# apply the changes
set changed {}
foreach change $changes {
  set words [lassign $change line command]
  switch $command {
    eco_net {
      set name [lindex $words 0]
      if {[find_object Net $name] ne "NULL"} {
        fail "line $line: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set changed [$net getName] "new"
    }
    eco_disconnect {
      lassign $words inst_name pin_name
      set iterm [pin_of $line $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "line $line: $inst_name/$pin_name is on no net"
      }
      signal_net $line $net
      $iterm disconnect
      dict lappend changed [$net getName] "-[[$iterm getInst] getName]/$pin_name"
    }
    eco_connect {
      lassign $words inst_name pin_name net_name
      set iterm [pin_of $line $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        fail "line $line: $inst_name/$pin_name is still on [[$iterm getNet] getName], disconnect it first"
      }
      set net [find_object Net $net_name]
      if {$net eq "NULL"} {
        fail "line $line: no net $net_name"
      }
      signal_net $line $net
      $iterm connect $net
      dict lappend changed [$net getName] "+[[$iterm getInst] getName]/$pin_name"
    }
  }
}

# The changed nets lose all their wires and are routed anew as a whole.
set handle [open [file join $folder changed_nets.txt] w]
dict for {name edits} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle "$name [llength [$net getITerms]] [join $edits { }]"
}
close $handle
write_def [file join $folder patched.def]
puts "eco_metal: [llength $changes] changes on [dict size $changed] nets, patched DEF written, [elapsed]"

# Hold every other net. Each becomes special, with its wire shapes as special wires, so
# that the router treats it as fixed. The router otherwise moves neighbours of the nets it
# routes. A special net keeps no non-default rule, so the metal of a net with one (the
# clock tree's double spacing) also gets a routing obstruction as wide as the rule's extra
# spacing, and the router keeps its default spacing from that.
proc rule_margins {rule} {
  set margins [dict create]
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
      dict set margins [$layer getName] $extra
    }
  }
  return $margins
}

proc guard_box {layer x0 y0 x1 y1 margins} {
  if {[dict exists $margins [$layer getName]]} {
    set extra [dict get $margins [$layer getName]]
    odb::dbObstruction_create $::block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
      [expr {$x1 + $extra}] [expr {$y1 + $extra}]
    incr ::guards
  }
}

set held 0
set shapes 0
set ::guards 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set margins [dict create]
  if {[$net getNonDefaultRule] ne "NULL"} {
    set margins [rule_margins [$net getNonDefaultRule]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
        if {[dict size $margins]} {
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
              guard_box [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $margins
            }
          }
        }
      } else {
        lassign $shape - layer_name x0 y0 x1 y1
        set layer [$::tech findLayer $layer_name]
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        if {[dict size $margins]} {
          guard_box $layer $x0 $y0 $x1 $y1 $margins
        }
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_metal: $held nets held with $shapes shapes, $::guards obstructions for non-default spacing, [elapsed]"

# route the changed nets
set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $layers
global_route -guide_file [file join $folder route.guide]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $folder route_drc.rpt] -verbose 1 {*}$::eco_metal_route_options
write_def [file join $folder scratch.def]

# The router's report also holds faults between held wires and the obstructions of the
# non-default spacing, which exist in this session alone. A violation counts when one of
# its sources is a changed net or when it has no obstruction among its sources.
set report [file join $folder route_drc.rpt]
set handle [open $report]
set violations 0
set scratch_only 0
set sources {}
set lines [split [read $handle] \n]
close $handle
lappend lines "violation type: end"
foreach line $lines {
  if {[regexp $::drc_violation $line]} {
    if {[llength $sources]} {
      set named [lmap source $sources { expr {[regexp {^net:(.*)$} $source -> net] && [dict exists $changed $net] ? 1 : [continue]} }]
      if {[llength $named] || "obstruction:" ni $sources} {
        incr violations
      } else {
        incr scratch_only
      }
    }
    set sources {}
  } elseif {[regexp $::drc_sources $line -> text]} {
    set sources [split [string trim $text]]
  } elseif {[string trim $line] ne "" && ![regexp $::drc_detail $line]} {
    fail "line not understood in $report: $line"
  }
}
puts "eco_metal: router: $violations violations left, $scratch_only more between held wires and the spacing obstructions alone"
if {$violations} {
  fail "the router left $violations violations on the changed nets ($report)"
}
puts "eco_metal: changed nets routed, scratch DEF written, [elapsed]"
