# SRAM clock pins leave their nets before the tree is built

# The tree builder would give the macros a tree of their own. Detached, they are no sinks;
# the hook after the tree hangs each one on the register tree, a little early.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin ni {clk rclk wclk} || $net eq "NULL"} {
      continue
    }
    odb::dbStringProperty_create $inst clock_net_$pin [$net getName]
    $iterm disconnect
    incr detached
  }
}
puts "cts_pre: $detached macro clock pins detached"

# Tree cells
# Left to itself the builder picks the tree's library, and a change of a few hundred cells in
# the netlist took it from SLVT to RVT buffers: 110 ps more insertion at SS and twice the hold
# buffers. The tree is built from the SLVT buffers alone.
set tree_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_SL$} [$master getName]]} {
      lappend tree_cells [$master getName]
    }
  }
}
set tree_cells [lsort -dictionary $tree_cells]
puts "cts_pre: tree cells $tree_cells"
set_cts_config -buf_list $tree_cells -root_buf $tree_cells
