# The ECO stage's wire decoding against odb's wire shape iterator, net by net, on a routed DEF

source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_metal_wires.tcl]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc iterator_shapes {wire} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes "via [$via getName] [$shape getViaXY]"
    } else {
      lappend shapes "seg [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}

set nets 0
set differing 0
set count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  set decoded [lsort [lmap shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      string cat "via [[lindex $shape 1] getName] [lrange $shape 2 3]"
    } else {
      join $shape " "
    }
  }]]
  incr count [llength $decoded]
  if {$decoded ne [iterator_shapes $wire]} {
    incr differing
    puts "check_wire_shapes: [$net getName] differs"
  }
}
puts "check_wire_shapes: $nets nets, $count shapes, $differing nets differ"
exit [expr {$differing > 0 || $nets == 0}]
