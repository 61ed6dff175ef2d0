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
