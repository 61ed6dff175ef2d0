# Die-level constraints of one mode, sourced on a die of two ripple_fpe instances
set mode $::env(DIE_MODE)
set budgets $::env(DIE_BUDGETS)
set label "$mode mode, budgets [expr {$budgets ? "on" : "off"}]"
set failures {}

foreach library $::env(DIE_LIBS) {
  read_liberty $library
}
read_verilog $::env(DIE_NETLIST)
link_design fpe_die

# The die SDC is sourced at the top level, as a die's own SDC would, with its output caught so
# that a warning fails the test as an error does.
set fpe_budgets $budgets
sta::redirect_string_begin
set broken [catch {source $::env(DIE_SDC)} message]
set said [sta::redirect_string_end]
if {$broken} {
  lappend failures "sourcing $::env(DIE_SDC) stopped: $message"
}
foreach line [split $said \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "sourcing $::env(DIE_SDC) said: $line"
  }
}

# instances and clocks
set instances [expr {[info exists fpe_instances] ? [lsort $fpe_instances] : {}}]
if {$instances ne {u_fpe0 u_fpe1}} {
  lappend failures "instances found: '$instances', where the die has u_fpe0 and u_fpe1"
}
set periods {}
foreach clock {clk pclk} {
  set found [get_clocks -quiet $clock]
  if {$found eq ""} {
    lappend failures "no clock $clock"
  } else {
    dict set periods $clock [get_property $found period]
  }
}

# Shift runs both clocks from the test clock, and the functional core clock is the faster one.
if {[dict size $periods] == 2} {
  set core [dict get $periods clk]
  set apb [dict get $periods pclk]
  if {$mode eq "shift" && $core != $apb} {
    lappend failures "shift mode with clk at $core and pclk at $apb, not one test clock"
  }
  if {$mode eq "functional" && $core >= $apb} {
    lappend failures "functional mode with clk at $core, not faster than pclk at $apb"
  }
}

# scan_en held at the mode's value on every instance
set wanted [dict get {functional 0 shift 1} $mode]
foreach instance {u_fpe0 u_fpe1} {
  set value [sta::pin_case_logic_value [get_pins $instance/scan_en]]
  if {$value ne $wanted} {
    lappend failures "$instance/scan_en is held at '$value', the $mode mode needs $wanted"
  }
}

# A setup path at each probed pin of each instance, constrained on the pin's clock. With the
# budgets off it is timed by the block's Liberty view, and with them on by the port budgets.
set probes {
  ld_valid clk to
  apb_sel pclk to
  scan_in[0] clk to
  res_valid clk from
  apb_ready pclk from
  scan_out[0] clk from
}
set slacks {}
foreach instance {u_fpe0 u_fpe1} {
  foreach {pin clock direction} $probes {
    set paths [find_timing_paths -$direction [get_pins $instance/$pin] -path_delay max]
    if {[llength $paths] == 0} {
      lappend failures "no setup path $direction $instance/$pin"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set capture [get_property $path endpoint_clock]
    if {![string is double -strict $slack] || $capture eq "" || [get_name $capture] ne $clock} {
      lappend failures "$instance/$pin: slack '$slack' on clock '[expr {$capture eq "" ? "" : [get_name $capture]}]', not a path on $clock"
      continue
    }
    lappend slacks "$instance/$pin [format %.1f $slack]"
  }
}

if {[catch {report_checks -path_delay min_max -group_path_count 2} message]} {
  lappend failures "report_checks stopped: $message"
}

puts "check_die_sdc, $label: clocks [join [lmap {name period} $periods { string cat "$name " [format %.1f $period] }] {, }],\
  scan_en held at $wanted"
puts "check_die_sdc, $label: setup slack (ps) [join $slacks {, }]"
foreach failure $failures {
  puts "check_die_sdc, $label: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_die_sdc, $label: PASS"
