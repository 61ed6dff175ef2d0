# Shapes of a routed net's wire, read with odb's wire decoder

# OpenROAD's Tcl has no wire shape iterator, so the shapes are rebuilt from the wire's
# paths: each segment as a rectangle (list seg LAYER X0 Y0 X1 Y1), each via at its point
# (list via VIA X Y), each patch as a rectangle.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set half 0
  set virtual 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set virtual [expr {$opcode == 3}]
        set last {}
        if {$opcode == 1} {
          lassign [$decoder getPoint] x y
          set last [list $x $y $half]
        }
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set extension $half
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $last] && !$virtual} {
          lassign $last x0 y0 extension0
          if {$x0 == $x && $y0 == $y} {
            lappend shapes [list seg [$layer getName] [expr {$x - $half}] [expr {$y - $half}] \
              [expr {$x + $half}] [expr {$y + $half}]]
          } elseif {$y0 == $y} {
            set low [expr {min($x0, $x) == $x0 ? $x0 - $extension0 : $x - $extension}]
            set high [expr {max($x0, $x) == $x0 ? $x0 + $extension0 : $x + $extension}]
            lappend shapes [list seg [$layer getName] $low [expr {$y - $half}] $high [expr {$y + $half}]]
          } else {
            set low [expr {min($y0, $y) == $y0 ? $y0 - $extension0 : $y - $extension}]
            set high [expr {max($y0, $y) == $y0 ? $y0 + $extension0 : $y + $extension}]
            lappend shapes [list seg [$layer getName] [expr {$x - $half}] $low [expr {$x + $half}] $high]
          }
        }
        set last [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        lappend shapes [list via $via $x $y]
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set last [list $x $y $half]
      }
      8 {
        lassign [$decoder getRect] dx0 dy0 dx1 dy1
        lassign $last x y
        lappend shapes [list seg [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
          [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      11 {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      12 {
        break
      }
    }
  }
  return $shapes
}
