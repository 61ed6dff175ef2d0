# GCell capacity and usage of a globally routed database, by routing layer

read_db $::env(GRT_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "gcell_usage: $::env(GRT_DB) holds no GCell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  error "gcell_usage: empty GCell grid"
}

set out [open $::env(GCELL_TSV).new w]
puts $out "design\t[$block getName]\t[file tail $::env(GRT_DB)]"
puts $out "dbu\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $out "grid_x\t[join $grid_x { }]"
puts $out "grid_y\t[join $grid_y { }]"

# Macros, with the layers that their obstructions fill
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set layers {}
  foreach obstruction [$master getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  set box [$inst getBBox]
  puts $out [join [list macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [join [lsort -unique $layers] ,]] \t]
}

# One line for each GCell and layer that has tracks
set lines 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set direction [$layer getDirection]
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity == 0 && $usage == 0} continue
      puts $out "usage\t$name\t$direction\t$x\t$y\t$capacity\t$usage"
      incr lines
    }
  }
}
puts $out "end\t$lines"
close $out
file rename -force $::env(GCELL_TSV).new $::env(GCELL_TSV)
puts "gcell_usage: $lines GCell layers written to $::env(GCELL_TSV)"
