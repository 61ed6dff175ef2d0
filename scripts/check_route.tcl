# CI gate on the routed layout, where a failing item passes only if signoff/pending lists it

set project [file normalize [file join [file dirname [info script]] ..]]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "ripple_fpe"}]
set failures 0
set errors 0

# Pending rows for this gate: DESIGN:route_gate or DESIGN:route_gate:ITEM, with * allowed
set pending {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "$project/signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s*(.*)$} [string trim $line] -> key reason] || [string match #* $key]} {
      continue
    }
    lassign [split $key :] name check item
    if {$check eq "route_gate" && [string match $name $design]} {
      lappend pending [expr {$item eq "" ? "*" : $item}] $reason
    }
  }
  close $handle
}

# ok is 1 for a pass, 0 for a fail and -1 for an item that could not be worked out
proc result {ok item detail} {
  global failures errors pending
  if {$ok == 1} {
    puts "PASS $item: $detail"
    return
  }
  if {$ok == -1} {
    puts "FAIL $item: not computed, $detail"
    incr errors
    return
  }
  foreach {pattern reason} $pending {
    if {[string match $pattern $item]} {
      puts "FAIL $item: $detail (pending: $reason)"
      return
    }
  }
  puts "FAIL $item: $detail"
  incr failures
}

proc finish {} {
  global failures errors
  puts "check_route: $failures failed, $errors not computed"
  exit [expr {$failures + $errors > 0 ? 1 : 0}]
}

proc sample {names} {
  return [expr {[llength $names] ? "; [join [lrange $names 0 9] {; }]" : ""}]
}

# inputs
foreach name {ROUTE_DB ROUTE_SDC ROUTE_DRC ROUTE_CONSTRAINTS ROUTE_WORK SLOW_LIBS FAST_LIBS RCX_RULES LAYOUT_MESSAGES} {
  if {![info exists ::env($name)]} {
    result -1 setup "$name is not set"
    finish
  }
}
foreach path [list $::env(ROUTE_DB) $::env(ROUTE_SDC) $::env(LAYOUT_MESSAGES) $::env(RCX_RULES)] {
  if {![file exists $path]} {
    result -1 setup "no file $path"
    finish
  }
}
source $::env(LAYOUT_MESSAGES)
file mkdir $::env(ROUTE_WORK)

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
puts "check_route: $::env(ROUTE_DB) with $::env(ROUTE_SDC)"

proc count_unmatched {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp $::unmatched_message $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# The flow's constraints of the routed stage
set unmatched {}
with_output_to_variable text { set status [catch {read_sdc $::env(ROUTE_SDC)} message] }
lappend unmatched {*}[count_unmatched $text]
if {$status} {
  result -1 constraints "reading $::env(ROUTE_SDC) stopped: $message"
  finish
}
source [file join $project flow parasitics.tcl]
set_propagated_clock [all_clocks]

# Illegal macros: the placed checks of the floorplan script, and legal placement overall
set ::env(CHECK_DB) $::env(ROUTE_DB)
set ::env(CHECK_STAGE) placed
catch {exec -ignorestderr [info nameofexecutable] -exit -no_init [file join $project scripts check_floorplan.tcl] 2>@1} output
set macro_lines {}
foreach line [split $output \n] {
  if {[regexp {^(PASS|FAIL) (macro_[a-z]+): (.*)$} $line -> verdict name detail]} {
    dict set macro_lines $name [list $verdict $detail]
  }
}
set missing {}
foreach name {macro_slots macro_fixed macro_grid macro_orientation macro_keepout} {
  if {![dict exists $macro_lines $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  result -1 macros "the floorplan script gave no line for [join $missing {, }]"
} else {
  set bad [dict keys [dict filter $macro_lines script {name line} { expr {[lindex $line 0] eq "FAIL"} }]]
  result [expr {[llength $bad] == 0}] macros "[dict size $macro_lines] macro checks of the floorplan script, [llength $bad] failed[sample [lmap name $bad {string cat $name {: } [lindex [dict get $macro_lines $name] 1]}]]"
}
set report [file join $::env(ROUTE_WORK) placement.rpt]
file delete $report
set status [catch {check_placement -verbose -report_file_name $report} message]
result [expr {!$status}] placement [expr {$status ? "check_placement failed: $message" : "check_placement finds every instance legal"}]

# Supplies: each instance's supply pins on its rail, and each rail in one piece
set off_rail {}
set off_pins 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $rail} {
      incr off_pins
      dict lappend off_rail [$inst getName] "[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
result [expr {$supply_pins > 0 && $off_pins == 0}] supply_pins \
  "$off_pins of $supply_pins supply pins off VDD and VSS, on [dict size $off_rail] instances[sample [lmap {name pins} $off_rail {string cat $name " (" [join $pins {, }] ")"}]]"

set broken {}
foreach rail {VDD VSS} {
  if {[catch {check_power_grid -net $rail} connected] || !$connected} {
    lappend broken "$rail: $connected"
  }
}
result [expr {[llength $broken] == 0}] grid "VDD and VSS checked, [llength $broken] not in one piece[sample $broken]"

# Routing: every signal net with two pins or more has wires
set unrouted {}
set multi_pin 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr multi_pin
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result [expr {$multi_pin > 0 && [llength $unrouted] == 0}] unrouted "[llength $unrouted] of $multi_pin signal nets with two pins or more have no wires[sample $unrouted]"

# The router's own DRC report; an empty report means no violation
if {![file exists $::env(ROUTE_DRC)]} {
  result -1 drc "no report $::env(ROUTE_DRC)"
} else {
  set handle [open $::env(ROUTE_DRC)]
  set violations {}
  set unread 0
  foreach line [split [read $handle] \n] {
    if {[regexp $drc_violation $line]} {
      lappend violations [string trim $line]
    } elseif {[string trim $line] ne "" && ![regexp $drc_detail $line]} {
      incr unread
    }
  }
  close $handle
  if {$unread} {
    result -1 drc "$unread lines of $::env(ROUTE_DRC) not understood"
  } else {
    result [expr {[llength $violations] == 0}] drc "[llength $violations] violations in [file tail $::env(ROUTE_DRC)][sample [lsort -unique $violations]]"
  }
}

# Slack with the routed wires' parasitics, read for each corner
set spef [file join $::env(ROUTE_WORK) 5_route.spef]
file delete $spef
if {[catch {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} message]} {
  foreach item {setup_slow hold_slow hold_fast} {
    result -1 $item "extraction failed: $message"
  }
} else {
  foreach {item corner delay} {setup_slow slow max hold_slow slow min hold_fast fast min} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {[llength $worst] == 0} {
      result -1 $item "no timed path at the $corner corner"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $worst { sta::time_sta_ui [$path slack] }]]
    set missing [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    result [expr {$slack >= 0}] $item [format "worst slack %.2f ps, %d endpoints below 0" $slack [llength $missing]]
  }
}

# Unconstrained endpoints. The timer also lists input ports that drive nothing, and pins
# whose only check is a set_max_delay with hold cut by an exception. Neither is untimed, so
# both are passed. Timing is brought up to date first to keep its warnings out of the list.
find_timing_paths -group_path_count 1
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listed {}
set announced 0
set unread {}
foreach line [split $text \n] {
  if {[regexp $unconstrained_message $line -> announced]} {
    continue
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    lappend unread $line
  }
}
if {[llength $unread] || $announced != [llength $listed]} {
  result -1 unconstrained "check_setup listed [llength $listed] of $announced endpoints, and printed [llength $unread] lines not understood[sample $unread]"
} else {
  set untimed {}
  set inputs 0
  set late_only 0
  foreach name $listed {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      incr inputs
      continue
    }
    set object [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
    if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max -group_path_count 1]]} {
      incr late_only
      continue
    }
    lappend untimed $name
  }
  result [expr {[llength $untimed] == 0}] unconstrained \
    "[llength $untimed] endpoints untimed ([llength $listed] listed by check_setup, $inputs input ports, $late_only timed late only)[sample $untimed]"
}

# The project's constraints read again in each mode, after the timing above is done
set ::clock_tree_built 1
foreach sdc $::env(ROUTE_CONSTRAINTS) {
  foreach free {1 0} {
    set ::env(SCAN_EN_FREE) $free
    with_output_to_variable text { set status [catch {read_sdc $sdc} message] }
    lappend unmatched {*}[count_unmatched $text]
    if {$status} {
      lappend unmatched "$sdc with SCAN_EN_FREE=$free stopped: $message"
    }
  }
}
result [expr {[llength $unmatched] == 0}] constraints \
  "[llength $unmatched] names or lists that match nothing in [file tail $::env(ROUTE_SDC)] and [llength $::env(ROUTE_CONSTRAINTS)] project files[sample $unmatched]"

finish
