# Die-level constraints for each ripple_fpe instance, from the block's constraints of one mode
# tclsh scripts/die_sdc.tcl BLOCK_SDC BLOCK_NETLIST OUTPUT MODE

lassign $argv block_sdc netlist output mode
set scan_enable {functional 0 shift 1}
if {$output eq "" || ![dict exists $scan_enable $mode]} {
  puts stderr "die_sdc: give the block's SDC of one mode, its netlist, the output file and the mode (functional or shift)"
  exit 2
}

# block ports, with each bus split into its bits
set handle [open $netlist]
set ports {}
set directions {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
      dict set directions $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
        dict set directions "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $handle
if {![llength $ports]} {
  puts stderr "die_sdc: no ports in $netlist"
  exit 1
}

# What the block's SDC says, as calls recorded by the commands below
set clocks {}
set uncertainty {}
set delays {}
set cases {}
set hold_free {}
set unclocked {}

proc option {arguments name} {
  set at [lsearch -exact $arguments $name]
  expr {$at < 0 ? "" : [lindex $arguments $at+1]}
}

proc get_ports {args} {
  set filter ""
  set patterns {}
  for {set k 0} {$k < [llength $args]} {incr k} {
    if {[lindex $args $k] eq "-filter"} {
      set filter [lindex $args [incr k]]
    } else {
      lappend patterns {*}[lindex $args $k]
    }
  }
  set found {}
  foreach pattern $patterns {
    set matched 0
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach port $::ports {
      if {[string match $glob $port]} {
        set matched 1
        if {$filter eq "" || [regexp "direction == [dict get $::directions $port]" $filter]} {
          lappend found $port
        }
      }
    }
    if {!$matched} {
      error "die_sdc: no port matches $pattern"
    }
  }
  return $found
}

proc get_clocks {names} {
  lmap name $names {
    if {![dict exists $::clocks $name]} {
      error "die_sdc: no clock $name"
    }
    string cat clock: $name
  }
}

proc all_inputs {} { get_ports -filter {direction == input} * }
proc all_outputs {} { get_ports -filter {direction == output} * }
proc get_lib_cells {args} { return $args }
proc at_mean_arrival {clock} { list -clock [get_clocks $clock] }

proc create_clock {args} {
  dict set ::clocks [option $args -name] [list [option $args -period] [lindex $args end]]
}

proc set_clock_uncertainty {args} {
  set kind [expr {"-setup" in $args ? "setup" : "hold"}]
  foreach clock [lindex $args end] {
    dict set ::uncertainty [string range $clock 6 end] $kind [lindex $args end-1]
  }
}

proc set_input_delay {args} { record input {*}$args }
proc set_output_delay {args} { record output {*}$args }
proc record {direction args} {
  set bound [expr {"-max" in $args ? "max" : "min"}]
  if {[option $args -clock] eq ""} {
    error "die_sdc: a $direction delay on [lindex $args end] has no clock"
  }
  foreach port [lindex $args end] {
    dict set ::delays $port clock [string range [option $args -clock] 6 end]
    dict set ::delays $port $bound [lindex $args end-1]
  }
}

proc set_case_analysis {value ports} {
  foreach port $ports { dict set ::cases $port $value }
}

# An input without a hold relation keeps none at the die, and one with a delay bound of its own
# is asynchronous there. The exceptions between the clocks bound paths inside the block.
proc set_false_path {args} {
  set from [option $args -from]
  if {"-hold" in $args && [llength $from] && [llength [lsearch -all -glob $from clock:*]] == 0} {
    lappend ::hold_free {*}$from
  }
}
proc set_max_delay {args} {
  set from [option $args -from]
  if {[llength $from] && [llength [lsearch -all -glob $from clock:*]] == 0} {
    lappend ::unclocked {*}$from
  }
}

# The block's drivers, loads and derates stand for the die, which brings its own.
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_timing_derate {args} {}

# The sign-off library's port references have no meaning at the die, where the budgets count
# from the die's registers, which its tree balances with the block's.
rename source tcl_source
proc source {path} {
  if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
    return
  }
  uplevel 1 [list tcl_source $path]
}

unset -nocomplain ::env(SCAN_EN_FREE)
source $block_sdc

# clocks, their uncertainties and scan_en as the mode needs them
proc fail {message} {
  puts stderr "die_sdc: $message"
  exit 1
}
if {![dict size $clocks]} {
  fail "no clock in $block_sdc"
}
dict for {name entry} $clocks {
  foreach kind {setup hold} {
    if {![dict exists $uncertainty $name $kind]} {
      fail "clock $name has no $kind uncertainty in $block_sdc"
    }
  }
}
set held [expr {[dict exists $cases scan_en] ? [dict get $cases scan_en] : "no value"}]
if {$held ne [dict get $scan_enable $mode]} {
  fail "$block_sdc holds scan_en at $held, and the $mode mode needs [dict get $scan_enable $mode]"
}

# every signal port but the clocks has a budget, a case value or no hold relation
set missing {}
foreach port $ports {
  set sources [lmap entry [dict values $clocks] { lindex $entry 1 }]
  if {$port ni $sources && ![dict exists $delays $port] && ![dict exists $cases $port] && $port ni $hold_free} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  fail "no die constraint for [join $missing {, }]"
}

# Ports grouped by what the die must do with them, buses folded back where whole
proc fold {names} {
  set whole {}
  set buses {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend whole $name
    }
  }
  dict for {bus bits} $buses {
    set width [llength [lsearch -all -glob $::ports "$bus\\\[*"]]
    if {[llength $bits] == $width} {
      lappend whole "$bus\[*\]"
    } else {
      foreach bit [lsort -integer $bits] { lappend whole "$bus\[$bit\]" }
    }
  }
  return $whole
}

set groups {}
foreach port $ports {
  if {[dict exists $delays $port]} {
    set entry [dict get $delays $port]
    set key [list [dict get $directions $port] [dict get $entry clock] [dict get $entry max] [dict get $entry min]]
    dict lappend groups $key $port
  }
}

set out [open $output w]
if {$mode eq "functional"} {
  puts $out "# Generated by scripts/die_sdc.tcl from [file tail $block_sdc]: the die's constraints for each ripple_fpe instance"
} else {
  puts $out "# Generated by scripts/die_sdc.tcl from [file tail $block_sdc]: the die's scan shift constraints for each ripple_fpe instance"
  puts $out "# Shift is a timing mode of its own at the die, so this file replaces ripple_fpe_die.sdc in that mode's constraint set."
}
puts $out {# Source it from the die's SDC. fpe_instances, fpe_clock_ports and fpe_budgets may be set first.
if {![info exists fpe_instances]} {
  set fpe_instances [lmap cell [get_cells -hierarchical -filter "ref_name == ripple_fpe"] { get_full_name $cell }]
}
if {![info exists fpe_clock_ports]} {
  set fpe_clock_ports {clk clk pclk pclk}
}
if {![info exists fpe_budgets]} {
  set fpe_budgets 0
}

proc fpe_pins {instance names} {
  get_pins [lmap name $names { string cat $instance / $name }]
}
}

puts $out "# clocks"
dict for {name entry} $clocks {
  lassign $entry period source
  puts $out "create_clock -name $name -period [format %.1f $period] \[get_ports \[dict get \$fpe_clock_ports $source\]\]"
}
dict for {name entry} $uncertainty {
  puts $out "set_clock_uncertainty -setup [dict get $entry setup] \[get_clocks $name\]"
  puts $out "set_clock_uncertainty -hold [dict get $entry hold] \[get_clocks $name\]"
}

puts $out "\n# $mode mode"
puts $out "foreach instance \$fpe_instances {"
foreach {port value} $cases {
  puts $out "  set_case_analysis $value \[fpe_pins \$instance [list [list $port]]\]"
}
set asynchronous [lmap port $hold_free { expr {$port in $unclocked && ![dict exists $delays $port] ? $port : [continue]} }]
set held [lmap port $hold_free { expr {$port ni $asynchronous ? $port : [continue]} }]
if {[llength $asynchronous]} {
  puts $out "  # asynchronous inputs, bounded inside the block"
  puts $out "  set_false_path -through \[fpe_pins \$instance [list [fold $asynchronous]]\]"
}
if {[llength $held]} {
  puts $out "  set_false_path -hold -to \[fpe_pins \$instance [list [fold $held]]\]"
}
puts $out "}"

puts $out "
# The views' setup and hold arcs already hold the block's 5% OCV derates. Their clock-to-output
# arcs hold none, so the die derates them as it derates its own cells.

# Port budgets, for timing the die against the block's pins before its views are used. The
# times count from the clock edge at the die's registers, which its tree balances with the
# block's registers, and the block's own arcs are switched off.
if {\$fpe_budgets} {
  foreach instance \$fpe_instances {
    set_disable_timing \[get_cells \$instance\]"
foreach key [dict keys $groups] {
  lassign $key direction clock max min
  set period [lindex [dict get $clocks $clock] 0]
  set names [list [fold [dict get $groups $key]]]
  set command [expr {$direction eq "input" ? "set_output_delay" : "set_input_delay"}]
  puts $out "    $command -clock $clock -max [format %.3f [expr {$period - $max}]] \[fpe_pins \$instance $names\]"
  puts $out "    $command -clock $clock -min [format %.3f [expr {0.0 - $min}]] \[fpe_pins \$instance $names\]"
}
puts $out "  }\n}"
close $out
puts "die_sdc: $mode mode, [dict size $clocks] clocks, [llength [dict keys $delays]] ports with budgets, written to $output"
