# Clock network of a routed layout, each buffer, inverter and gate with its depth and the pins it feeds,
# then every signal net's pins

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Buffers, inverters and clock gates carry the clock on. A gate carries it
# from its CLK pin alone, because the enable is data.
proc passes_clock {master pin} {
  set name [$master getName]
  if {[string match ICG* $name]} {
    return [expr {$pin eq "CLK"}]
  }
  return [regexp {^(BUF|INV|CKINV|HB)} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set out [open $::env(CLOCK_DUMP) w]
set nodes 0
set sinks 0

# walk from each clock port
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port in the layout"
  }
  puts $out "port $port"
  set frontier [list [list [$bterm getNet] port:$port 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net driver depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[passes_clock $master $pin]} {
          set level [expr {$depth + 1}]
          puts $out "node [$inst getName] [$master getName] $level $driver [$net getName]"
          incr nodes
          set onward [output_net $inst]
          if {$onward ne "NULL"} {
            lappend next [list $onward [$inst getName] $level]
          }
        } else {
          puts $out "sink [$inst getName] [$master getName] $pin $driver"
          incr sinks
        }
      }
    }
    set frontier $next
  }
}

# every signal net, for the logic cones
set pins 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "drive" : "load"}]
    puts $out "$role $name port:[$bterm getName] -"
    incr pins
  }
  foreach iterm [$net getITerms] {
    set role [expr {[$iterm isOutputSignal] ? "drive" : "load"}]
    puts $out "$role $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    incr pins
  }
}
close $out
puts "clock_network: $nodes nodes, $sinks sinks, $pins net pins"
