# LEF view of ripple_fpe against the routed DEF and the pin plan: size, signal pins, sides

foreach name {VIEW_LEF ROUTED_DEF TECH_LEF CELL_LEFS VIEW_DIE} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc sample {names} {
  expr {[llength $names] ? "; [join [lrange $names 0 9] {; }]" : ""}
}

# routed block, its plan, and the view as a master of its own
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
source [file join [file dirname [info script]] .. flow plan.tcl]
read_lef -library $::env(VIEW_LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  result 0 lef_master "no master [$block getName] in $::env(VIEW_LEF)"
  exit 1
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# size against the die of the routed block and the floorplan's die
set die [$block getDieArea]
lassign $::env(VIEW_DIE) plan_width plan_height
set size "[um [$master getWidth]] x [um [$master getHeight]]"
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] &&
  [um [$master getWidth]] == [format %.3f $plan_width] && [um [$master getHeight]] == [format %.3f $plan_height]}] \
  lef_size "$size um, die [um [$die dx]] x [um [$die dy]] um, floorplan $plan_width x $plan_height um"

# Planned side and span of each pin, as the pin script sets them
lassign $plan_region(west) west_x0 west_y0 west_x1 west_y1
lassign $plan_region(east) east_x0 east_y0 east_x1 east_y1
set third [expr {($west_y1 - $west_y0) / 3}]
set plan {}
lappend plan {apb_* pclk presetn} [list west $west_y0 [expr {$west_y0 + $third}]]
lappend plan {ld_* clk rst_n} [list west [expr {$west_y0 + $third}] [expr {$west_y1 - $third}]]
lappend plan {scan_en scan_in*} [list west [expr {$west_y1 - $third}] $west_y1]
lappend plan {res_* scan_out*} [list east $east_y0 $east_y1]
set pin_layer M4

proc planned {name} {
  foreach {patterns where} $::plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $where
      }
    }
  }
  return {}
}

# routed pins
set routed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set routed [$bterm getName] [lsort $shapes]
}

# view pins
set viewed {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set viewed [$mterm getName] [lsort $shapes]
}

set missing [lmap name [dict keys $routed] { expr {[dict exists $viewed $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $viewed] { expr {[dict exists $routed $name] ? [continue] : $name} }]
result [expr {![llength $missing] && ![llength $extra]}] lef_signal_names \
  "[dict size $viewed] signal pins in the view, [dict size $routed] in the routed DEF[sample [concat $missing $extra]]"

set moved {}
foreach name [dict keys $viewed] {
  if {[dict exists $routed $name] && [dict get $routed $name] ne [dict get $viewed $name]} {
    lappend moved "$name [dict get $viewed $name] against [dict get $routed $name]"
  }
}
result [expr {![llength $moved]}] lef_signal_shapes "every signal pin's layer and box equal the routed DEF's[sample $moved]"

# sides, spans and layer of the plan
set width [$master getWidth]
set wrong {}
set counts {west 0 east 0}
dict for {name shapes} $viewed {
  set where [planned $name]
  if {![llength $where]} {
    lappend wrong "$name has no place in the pin plan"
    continue
  }
  lassign $where side low high
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set at [expr {$x0 == 0 ? "west" : ($x1 == $width ? "east" : "inside")}]
    set centre [expr {($y0 + $y1) / 2.0 / $dbu}]
    if {$layer ne $pin_layer || $at ne $side || $centre < $low || $centre > $high} {
      lappend wrong "$name on $layer at the $at edge, y [format %.3f $centre] um; planned $pin_layer, $side, y [format %.2f $low] to [format %.2f $high]"
    }
  }
  if {$side in {west east}} {
    dict incr counts $side
  }
}
result [expr {![llength $wrong]}] lef_pin_plan \
  "[dict get $counts west] west and [dict get $counts east] east on $pin_layer within their spans[sample $wrong]"

puts "check_views, LEF against the routed pins: $failures failed"
exit [expr {$failures > 0}]
