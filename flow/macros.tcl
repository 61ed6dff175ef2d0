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
