# Placement padding of the clock cells in the pin channels between facing macros

# The tree builder and the SRAM clock taps put their buffers near the macros' pin edges, at
# the row ends of the channels between facing macros, and three of them on one rail there set
# the worst VSS drop. Each clock cell in a channel keeps ten sites free on either side, so
# that two of them stand at least 1.08 um apart in a row.
set channel_min 4.0
set channel_max 16.0
set clock_padding 10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channels: the gap between two macros that face each other across 4 to 16 um; the 2 um
# gaps between macros' backs hold no rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
foreach west $macros {
  lassign $west wx0 wy0 wx1 wy1
  foreach east $macros {
    lassign $east ex0 ey0 ex1 ey1
    set gap [expr {($ex0 - $wx1) / double($dbu)}]
    if {$gap >= $channel_min && $gap <= $channel_max && $ey0 < $wy1 && $ey1 > $wy0} {
      lappend channels [list $wx1 [expr {max($wy0, $ey0)}] $ex0 [expr {min($wy1, $ey1)}]]
    }
  }
}

# Cells that drive a clock net: the tree's buffers, the clock gates and the SRAM clock taps
set padded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  set inside 0
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x >= $cx0 && $x < $cx1 && $y >= $cy0 && $y < $cy1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend padded [$inst getName]
      break
    }
  }
}
if {[llength $channels] == 0} {
  error "clock_padding: no macros face each other across $channel_min to $channel_max um"
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left $clock_padding -right $clock_padding
}
puts "clock_padding: [llength $padded] clock cells padded by $clock_padding sites between [llength $channels] pairs of facing macros"
