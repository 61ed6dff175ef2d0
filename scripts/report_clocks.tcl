# Clock trees of the routed layout at SS, TT and FF, the SRAM clock leads and the hold buffers

set project [file normalize [file join [file dirname [info script]] ..]]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : [file join $project build reports]}]
set corners {SS TT FF}
file mkdir $report_dir

# Inputs: the final database and its parasitics, or copies named by CLOCK_DB and CLOCK_SPEF
set inputs_missing {}
foreach {name default} {CLOCK_DB 6_final.odb CLOCK_SPEF 6_final.spef} {
  if {[info exists ::env($name)]} {
    set input($name) $::env($name)
  } elseif {[info exists ::env(RESULTS_DIR)]} {
    set input($name) [file join $::env(RESULTS_DIR) $default]
  } else {
    set input($name) ""
  }
  if {![file exists $input($name)]} {
    lappend inputs_missing "no file for $name ('$input($name)')"
  }
}
foreach corner $corners {
  if {![info exists ::env(LIBS_$corner)] || [llength $::env(LIBS_$corner)] == 0} {
    lappend inputs_missing "LIBS_$corner is not set"
    continue
  }
  foreach library $::env(LIBS_$corner) {
    if {![file exists $library]} {
      lappend inputs_missing "no library $library"
    }
  }
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One session a corner: with several corners loaded, clock latencies mix
if {![info exists ::env(CLOCK_CORNER)]} {
  set start [clock milliseconds]
  set report [open [file join $report_dir clocks.rpt] w]
  proc say {text} {
    puts $text
    puts $::report $text
  }
  say "Clock trees of $input(CLOCK_DB)"
  say "Parasitics $input(CLOCK_SPEF), constraints constraints/ripple_fpe_func.sdc, late arrivals in ps"
  say "Register skew is the spread of arrivals at flops. report_clock_skew adds uncertainty and CRPR and counts clock gates."
  if {[llength $inputs_missing]} {
    foreach line $inputs_missing {
      say "FAIL inputs: $line"
    }
    close $report
    exit 1
  }

  set status 0
  foreach corner $corners {
    set section [file join $report_dir clocks_$corner.txt]
    set log [file join $report_dir clocks_$corner.log]
    file delete $section
    set ::env(CLOCK_CORNER) $corner
    set failed [catch {exec [info nameofexecutable] -exit -no_init [info script] >& $log}]
    unset ::env(CLOCK_CORNER)
    say ""
    set text ""
    if {[file exists $section]} {
      set handle [open $section]
      set text [string trimright [read $handle]]
      close $handle
      say $text
    }
    if {$failed && ![string match "*FAIL*" $text]} {
      say "FAIL corner $corner: the session stopped with an error, see $log"
    }
    if {$failed} {
      set status 1
    }
  }

  # Hold buffers. The resizer names each buffer that its hold repair inserts holdN, and
  # later repairs keep the name when they resize one.
  read_db $input(CLOCK_DB)
  set hold_masters [dict create]
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      dict incr hold_masters [[$inst getMaster] getName]
    }
  }
  say ""
  if {$hold_count == 0} {
    say "FAIL hold buffers: no instance named holdN in the database"
    set status 1
  } else {
    set by_master [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {string cat "$master $count"}]
    say "Hold buffers: $hold_count instances named holdN ([join $by_master {, }])"
  }

  say ""
  say [format "report_clocks: %s, %.0f s" [expr {$status ? "FAIL" : "PASS"}] [expr {([clock milliseconds] - $start) / 1000.0}]]
  close $report
  exit $status
}

# A corner's session
set corner $::env(CLOCK_CORNER)
foreach library $::env(LIBS_$corner) {
  read_liberty $library
}
read_db $input(CLOCK_DB)
read_spef $input(CLOCK_SPEF)

# The port budgets of the constraints refer to the built tree
set ::clock_tree_built 1
read_sdc [file join $project constraints ripple_fpe_func.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set clock_lines {}
set pin_lines {}
set failures {}
set register_arrival [dict create]

# The macros' views do not mark them as macros, so the database's block masters name them
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

# Register sinks and their arrivals: flops only, since clock gates and macros are no registers
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $macro_masters} {
      set arrival [get_property $pin arrival_max_rise]
      dict set register_arrival $clock [get_full_name $pin] $arrival
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    lappend failures "no register sinks of $clock"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set skew [expr {$high - $low}]
  set last [expr {[llength $arrivals] - 1}]
  set inner [expr {[lindex $arrivals [expr {round(0.99 * $last)}]] - [lindex $arrivals [expr {round(0.01 * $last)}]]}]

  # The timer's skew adds uncertainty and CRPR, and counts clock gates as targets
  with_output_to_variable text {report_clock_skew -setup -clock $clock -digits 1}
  if {![regexp {(-?[0-9.]+) setup skew} $text -> timer_skew]} {
    lappend failures "no setup skew of $clock in report_clock_skew"
    set timer_skew NaN
  }
  # The floorplan's clock section bounds register skew of the core clock at SS
  set note ""
  if {$corner eq "SS" && $clock eq "clk"} {
    set skew_limit 30.0
    set note [expr {$skew > $skew_limit ? ", above the $skew_limit ps target" : ", within the $skew_limit ps target"}]
    if {$skew > $skew_limit} {
      lappend failures [format "register skew of clk %.1f ps, over the %.1f ps target" $skew $skew_limit]
    }
  }
  lappend clock_lines [format "  %-4s %6d registers, insertion %.1f / %.1f / %.1f (min / mean / max), register skew %.1f (1st to 99th percentile %.1f)%s, report_clock_skew setup %s" \
    $clock [llength $arrivals] $low [mean $arrivals] $high $skew $inner $note $timer_skew]
}

# SRAM clock leads: each macro clock pin against the median arrival of the registers that
# reach the inputs it checks, through any logic
set leads {}
set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pins {}
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    lappend failures "[$inst getName] has no connected clock pin"
  }
  foreach clock_pin $clock_pins {
    set checked {}
    foreach pin $data_pins {
      if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
        lappend checked $pin
      }
    }
    set name [get_full_name $clock_pin]
    set clock [lindex [get_property $clock_pin clocks] 0]
    if {$clock eq "" || ![dict exists $register_arrival [get_name $clock]]} {
      lappend failures "$name has no clock with register sinks"
      continue
    }
    set feeders {}
    if {[llength $checked]} {
      foreach start [get_fanin -to $checked -startpoints_only -flat] {
        if {[dict exists $register_arrival [get_name $clock] [get_full_name $start]]} {
          lappend feeders [dict get $register_arrival [get_name $clock] [get_full_name $start]]
        }
      }
    }
    if {[llength $feeders] == 0} {
      lappend failures "no register feeds the [llength $checked] inputs that $name checks"
      continue
    }
    set lead [expr {[median $feeders] - [get_property $clock_pin arrival_max_rise]}]
    lappend leads $lead
    set window [expr {$corner eq "SS" ? {30.0 100.0} : {15.0 50.0}}]
    set mark [expr {$lead < [lindex $window 0] || $lead > [lindex $window 1] ? "outside" : ""}]
    if {$corner eq "FF" && $mark ne ""} {
      lappend outside [format "%s %.1f" $name $lead]
    }
    if {$corner in {FF SS}} {
      lappend pin_lines [format "    %-50s %6.1f ahead of %4d registers %s" $name $lead [llength $feeders] $mark]
    }
  }
}
if {[llength $leads]} {
  set rule [dict get {SS "window 30 to 100 ps, not enforced" TT "no window" FF "window 15 to 50 ps"} $corner]
  lappend clock_lines [format "  SRAM clock pins %d, lead %.1f to %.1f, median %.1f (%s)" \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [median $leads] $rule]
} else {
  lappend failures "no SRAM clock lead computed"
}

set handle [open [file join $report_dir clocks_$corner.txt] w]
puts $handle "Corner $corner"
puts $handle [join [concat $clock_lines $pin_lines] \n]
foreach failure $failures {
  puts $handle "FAIL $corner: $failure"
}
if {[llength $outside]} {
  puts $handle "FAIL $corner: [llength $outside] SRAM clock pins outside 15 to 50 ps"
}
close $handle
exit [expr {[llength $failures] || [llength $outside] ? 1 : 0}]
