# Macro placement from the floorplan plan

uplevel #0 [list source [file join [file dirname [info script]] plan.tcl]]

set roles [plan_macro_roles]
set placed [dict create]

dict for {name role} $roles {
  if {![info exists ::plan_slot($role)]} {
    error "macros: no slot for $name ($role)"
  }
  if {[dict exists $placed $role]} {
    error "macros: $name and [dict get $placed $role] both take slot $role"
  }
  dict set placed $role $name

  lassign $::plan_slot($role) x y orient
  set inst [$::plan_block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::plan_dbu)}] [expr {round($y * $::plan_dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-36s %-10s %-8s %8.3f %8.3f" $name $role $orient $x $y]
}

puts "macros: placed [dict size $placed] of [llength [array names ::plan_slot]] slots"

# Placement blockages in the pockets between stacked macros
# Where two macros stand one above the other less than 4 um apart, their halos leave a strip
# of a few rows that ends at the core's edge or another macro. No spare cluster fits there,
# and on flow-35 a cell legalized 7 um into such a strip at the east edge lay 21.5 um from
# the nearest cluster with every kind.
set boxes {}
foreach inst [$::plan_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pockets 0
foreach lower $boxes {
  lassign $lower lx0 ly0 lx1 ly1
  foreach upper $boxes {
    lassign $upper ux0 uy0 ux1 uy1
    set gap [expr {$uy0 - $ly1}]
    if {$gap <= 0 || $gap >= 4.0 * $::plan_dbu} {
      continue
    }
    set x0 [expr {max($lx0, $ux0)}]
    set x1 [expr {min($lx1, $ux1)}]
    if {$x1 <= $x0} {
      continue
    }
    odb::dbBlockage_create $::plan_block $x0 $ly1 $x1 $uy0
    incr pockets
    puts [format "macros: placement blockage %.3f %.3f %.3f %.3f" \
      [expr {$x0 / double($::plan_dbu)}] [expr {$ly1 / double($::plan_dbu)}] \
      [expr {$x1 / double($::plan_dbu)}] [expr {$uy0 / double($::plan_dbu)}]]
  }
}
puts "macros: $pockets placement blockages between stacked macros"
