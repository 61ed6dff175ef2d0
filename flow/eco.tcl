# Last repairs on the routed database, placed and routed incrementally

# inputs
set started [clock seconds]
foreach name {ECO_INPUT ECO_OUTPUT ECO_SDC ECO_TOOL_OPTIONS SLOW_LIBS FAST_LIBS PLATFORM_DIR RCX_RULES \
    LAYOUT_MESSAGES FILL_CELLS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco: FAILED, $name is not set"
    exit 1
  }
}
foreach path [list $::env(ECO_INPUT) $::env(ECO_SDC) $::env(ECO_TOOL_OPTIONS) $::env(RCX_RULES) $::env(LAYOUT_MESSAGES)] {
  if {![file exists $path]} {
    puts "eco: FAILED, no file $path"
    exit 1
  }
}
source $::env(LAYOUT_MESSAGES)
source $::env(ECO_TOOL_OPTIONS)

proc flow_value {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# Reports and the SPEF go beside the database, under its name, and NAME_drc.rpt is the router's
# check of the database written. A failed ECO leaves its database as NAME_failed.odb, so that
# the output exists only when the ECO passed.
set output $::env(ECO_OUTPUT)
if {[file normalize $output] eq [file normalize $::env(ECO_INPUT)]} {
  puts "eco: FAILED, the output would overwrite the input $output"
  exit 1
}
set root [file rootname $output]
file mkdir [file dirname $output]
file delete $output ${root}_failed.odb

# libraries and database
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# constraints and wire estimates of the flow after the clock tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]

proc worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no path timed at the $corner corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
}

# Slack of both corners from one extraction, read for each corner. The SDC is read before any
# SPEF, since a load set after read_spef is timed wrongly until the SPEF is read again. An
# extraction that stops on an open or a short is done again to time the layout, and the
# fault counts as a router violation.
# SRAM clock leads of a database and its SPEF, from the clock report's sessions, one a corner,
# as a list of pin name, lead at SS and lead at FF; also kept in ::lead_measured
proc lead_report {database spef tag} {
  set ::lead_measured [dict create]
  foreach corner {SS FF} libraries {SLOW_LIBS FAST_LIBS} {
    set folder ${::root}_${tag}_clocks
    file mkdir $folder
    set section [file join $folder clocks_$corner.txt]
    file delete $section
    set ::env(LIBS_$corner) $::env($libraries)
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_DB) $database
    set ::env(CLOCK_SPEF) $spef
    set ::env(REPORT_DIR) $folder
    # The session exits 1 when a lead lies outside its window, which the balance repairs
    catch {exec [info nameofexecutable] -exit -no_init $::clock_report >& [file join $folder clocks_$corner.log]}
    if {![file exists $section]} {
      error "eco: the clock report at $corner wrote no $section"
    }
    set handle [open $section]
    set count 0
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s+(\S+)\s+(-?[0-9.]+) ahead of\s+[0-9]+ registers} $line -> name lead]} {
        dict lappend ::lead_measured $name $lead
        incr count
      }
    }
    close $handle
    if {$count == 0} {
      error "eco: no SRAM clock lead in $section"
    }
  }
  set leads {}
  dict for {name values} $::lead_measured {
    if {[llength $values] != 2} {
      error "eco: SRAM clock pin $name has leads [llength $values] times in the clock report"
    }
    lappend leads [list $name {*}$values]
  }
  return $leads
}
set ::clock_report [file join [file dirname [file dirname [file normalize [info script]]]] scripts report_clocks.tcl]

proc measure {tag database} {
  set spef $::root.spef
  set faults 0
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "eco: extraction of the $tag layout stopped: $message"
    set faults 1
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::eco_faulty_extraction
  }
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set figures [dict create faults $faults]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set worst [worst_slack $delay $corner]
      set count 0
      set total 0.0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
          incr count
          set total [expr {$total + $slack}]
        }
      }
      dict set figures $kind.$corner [list $worst $count $total]
    }
  }
  dict set figures spread [balance_spread]
  dict set figures leads [lead_report $database $spef $tag]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  report_check_types -violators -max_slew -max_capacitance -max_fanout > ${::root}_${tag}_limits.rpt
  return $figures
}

# The router's own check of the rules, and signal nets left without wires
proc router_state {tag} {
  set report ${::root}_${tag}_drc.rpt
  drt::check_drc -output_file $report
  set handle [open $report]
  set violations 0
  set unread 0
  foreach line [split [read $handle] \n] {
    if {[regexp $::drc_violation $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && ![regexp $::drc_detail $line]} {
      incr unread
    }
  }
  close $handle
  if {$unread} {
    error "eco: $unread lines of $report not understood"
  }
  set unrouted 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return [dict create drc $violations unrouted $unrouted report $report]
}

# What is left to repair, as "setup slow", "hold fast", "skew", "leads", "limits" or
# "routing". Setup and hold count as open under the ECO's margins, and as failed only below
# 0. Skew counts as open over the balance's target, and as failed over the floorplan's limit.
# An SRAM clock lead counts as open within the balance's margin of its window's edge, and as
# failed outside the window.
proc open_items {figures state {hold_target 0} {setup_target 0} {skew_target 30.0} {lead_margin 0.0}} {
  set items {}
  lassign [dict get $figures spread] early - late
  if {$late - $early > $skew_target} {
    lappend items skew
  }
  foreach lead [dict get $figures leads] {
    if {[lead_excess [lrange $lead 1 2] $lead_margin] > 0} {
      lappend items leads
      break
    }
  }
  foreach kind {setup hold} {
    set target [expr {$kind eq "hold" ? $hold_target : $setup_target}]
    foreach corner {slow fast} {
      if {[lindex [dict get $figures $kind.$corner] 0] < $target} {
        lappend items "$kind $corner"
      }
    }
  }
  if {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0} {
    lappend items limits
  }
  if {[dict get $state drc] + [dict get $state unrouted] + [dict get $figures faults] > 0} {
    lappend items routing
  }
  return $items
}

# Each cell's master, and each signal net's pins with their cells' masters and places
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [dict create cells $cells nets $nets]
}

proc cell_changes {old new} {
  set added 0
  set resized 0
  set removed 0
  dict for {name master} $new {
    if {![dict exists $old $name]} {
      incr added
    } elseif {[dict get $old $name] ne $master} {
      incr resized
    }
  }
  dict for {name master} $old {
    if {![dict exists $new $name]} {
      incr removed
    }
  }
  return [list $added $resized $removed]
}

# One round: repair, legalize the new and resized cells, route the changed nets, refill
proc eco_round {round items} {
  set block $::block
  remove_fillers
  set original [snapshot]
  set old_cells [dict get $original cells]

  global_route -start_incremental

  # A round that balances the clock repairs nothing else, since the balance leaves the
  # estimates loaded and the repairs' margins hold on the extraction. The clock is balanced
  # in two rounds at most, and in none after a balance that changed nothing.
  set balance {}
  if {("skew" in $items || "leads" in $items) && $::balances_left > 0} {
    balance_base
    set ::balance_changes 0
    # Leads go first: a buffer moved earlier leaves room for the gates of its registers to
    # move earlier too, which the skew balance's lead rule would otherwise refuse
    if {"leads" in $items} {
      set balance [balance_leads $::lead_skew $::balance_reach]
    }
    if {"skew" in $items} {
      lappend balance {*}[balance_clock $::balance_limit $::balance_reach]
    }
    incr ::balances_left -1
    if {$::balance_changes == 0} {
      set ::balances_left 0
    }
    set items [lsearch -all -inline -not -regexp $items {^(setup|hold|limits)}]
  } else {
    set items [lsearch -all -inline -not -regexp $items {^(skew|leads)$}]
  }
  if {"limits" in $items} {
    set margins {}
    if {[flow_value SLEW_MARGIN ""] ne ""} {
      lappend margins -slew_margin $::env(SLEW_MARGIN)
    }
    if {[flow_value CAP_MARGIN ""] ne ""} {
      lappend margins -cap_margin $::env(CAP_MARGIN)
    }
    repair_design {*}$margins
  }

  # Setup repair on routed wires stops after a few steps, so it is called again while it gains.
  set setup_margin $::setup_margin
  if {[lsearch -glob $items "setup *"] >= 0} {
    set last ""
    for {set call 0} {$call < 8} {incr call} {
      set worst [expr {min([worst_slack max slow], [worst_slack max fast])}]
      if {$worst >= $setup_margin || ($last ne "" && $worst <= $last)} {
        break
      }
      set last $worst
      repair_timing -setup -setup_margin $setup_margin -verbose {*}$::eco_setup_options
    }
  }
  if {[lsearch -glob $items "hold *"] >= 0 || ("skew" ni $items && min([worst_slack min slow], [worst_slack min fast]) < $::hold_margin)} {
    repair_timing -hold -hold_margin $::hold_margin -verbose {*}$::eco_hold_options
  }

  # Every cell that was there before and kept its master is locked while the others are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name] && \
        [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changed nets lose their wires and are routed again, with the nets that had none.
  set changed [snapshot]
  set old_nets [dict get $original nets]
  set touched 0
  set rewired 0
  dict for {name pins} [dict get $changed nets] {
    if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq $pins} {
      continue
    }
    incr touched
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  global_route -end_incremental
  detailed_route -output_drc ${::root}_round${round}_route_drc.rpt -verbose 1

  # fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  lassign [cell_changes $old_cells [dict get $changed cells]] added resized removed
  set line [format "round %d on %s: %d cells added, %d resized, %d removed; %d nets changed, %d of them with wires taken off" \
    $round [join $items {, }] $added $resized $removed $touched $rewired]
  return [concat [lmap text $balance { string cat "clock: " $text }] [list $line]]
}

proc figure_lines {figures {other {}}} {
  set lines {}
  set layout "%9.2f ps, %5d endpoints, TNS %10.2f ps"
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      set text [format "%-6s %-4s %s" $kind $corner [format $layout {*}[dict get $figures $kind.$corner]]]
      if {$other ne ""} {
        append text "   ->   [format $layout {*}[dict get $other $kind.$corner]]"
      }
      lappend lines $text
    }
  }
  set layout "%6.1f ps, %6.1f to %6.1f ps"
  lassign [dict get $figures spread] early mean late
  set text [format "skew   slow $layout" [expr {$late - $early}] $early $late]
  if {$other ne ""} {
    lassign [dict get $other spread] early mean late
    append text "   ->   [format $layout [expr {$late - $early}] $early $late]"
  }
  lappend lines $text
  foreach corner {slow fast} index {1 2} {
    set text "leads  $corner [lead_line [dict get $figures leads] $corner $index]"
    if {$other ne ""} {
      append text "   ->   [lead_line [dict get $other leads] $corner $index]"
    }
    lappend lines $text
  }
  foreach kind {slew capacitance fanout} {
    set text [format "%-11s %d violations" $kind [dict get $figures $kind]]
    if {$other ne ""} {
      append text "   ->   [dict get $other $kind] violations"
    }
    lappend lines $text
  }
  return $lines
}

proc lead_line {leads corner index} {
  set values [lmap lead $leads {lindex $lead $index}]
  lassign [dict get $::lead_windows $corner] low high
  set outside [llength [lmap value $values {expr {$value < $low || $value > $high ? $value : [continue]}}]]
  return [format "%6.1f to %6.1f ps, %d outside %.0f to %.0f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside $low $high]
}

proc state_line {state figures} {
  return [format "%d router violations, %d unrouted nets, extraction %s" [dict get $state drc] \
    [dict get $state unrouted] [expr {[dict get $figures faults] ? "found faults" : "clean"}]]
}

proc write_report {lines} {
  set handle [open $::root.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join [lmap line $lines { string cat "eco: " $line }] \n]
}

# The ECO's hold margin covers how much better this session reads hold than sign-off does:
# it times both corners in one session, where an input's driving cell comes from the slow
# library, and sign-off times one corner a session.
set ::hold_margin [flow_value ECO_HOLD_MARGIN [flow_value HOLD_SLACK_MARGIN 0]]

# Its setup margin likewise covers how much worse this session reads setup at SS than sign-off.
set ::setup_margin [flow_value ECO_SETUP_MARGIN [flow_value SETUP_SLACK_MARGIN 0]]

# The floorplan's clock section allows 30 ps of register skew at SS. The balance starts over
# 28 ps, to leave room for the repairs and routing after it, and moves branches that come
# over 13 ps from the mean to nets whose drivers lie within 25 um. It judges a move on the
# placement estimate, which misleads it near the floor: on flow-36, at 26.5 ps, two rounds
# took the extracted skew to 28.8 and then 47.4 ps.
set ::skew_limit 30.0
set ::skew_target 28.0
set ::balance_limit 13.0
set ::balance_reach 25.0
set ::balances_left 2

# A lead outside its window costs hold into the macro, so the buffer of an SRAM clock pin may
# take register skew past the balance's target, to 2 ps under the limit. On flow-30a the
# write clock's buffer at 14.1 ps at FF could reach 33.7 ps only through a trunk net that
# took skew from 24.9 to 26.6 ps on the estimate.
set ::lead_skew [expr {$::skew_limit - 2.0}]

# before
set before [measure before $::env(ECO_INPUT)]
set router_before [router_state before]
set items [open_items $before $router_before $::hold_margin $::setup_margin $::skew_target $::lead_margin]
set report [list "input $::env(ECO_INPUT)" "output $output"]

# nothing to repair: the database goes on as it is
if {[llength $items] == 0} {
  file copy -force $::env(ECO_INPUT) $output
  file mtime $output [clock seconds]
  write_sdc $root.sdc
  file copy -force [dict get $router_before report] ${root}_drc.rpt
  lappend report {*}[figure_lines $before] "router: [state_line $router_before $before]"
  lappend report "nothing to repair, database copied, [expr {[clock seconds] - $started}] s"
  write_report $report
  exit 0
}

# settings of the flow's placement and routing
set_dont_use [flow_value DONT_USE {}]
set padding [flow_value CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
set_placement_padding -global -left $padding -right $padding
if {[flow_value FASTROUTE_TCL ""] ne ""} {
  source $::env(FASTROUTE_TCL)
}

# Rounds go on while something is left. Each round's database is written before its
# extraction, which in OpenROAD can drop the router's patches; the next round's check of the
# rules would then report them.
set first_cells [dict get [snapshot] cells]
set rounds [flow_value ECO_ROUNDS 3]
set after $before
set router_after $router_before
for {set round 1} {$round <= $rounds && [llength $items]} {incr round} {
  puts "eco: round $round repairs [join $items {, }]"
  set round_start [clock seconds]
  set lines [eco_round $round $items]
  set router_after [router_state round$round]
  write_db $output
  set after [measure round$round $output]
  set items [open_items $after $router_after $::hold_margin $::setup_margin $::skew_target $::lead_margin]
  lappend report {*}[lrange $lines 0 end-1] "[lindex $lines end], [expr {[clock seconds] - $round_start}] s"
}
write_sdc $root.sdc
file copy -force [dict get $router_after report] ${root}_drc.rpt

lassign [cell_changes $first_cells [dict get [snapshot] cells]] added resized removed
lappend report {*}[figure_lines $before $after]
lappend report "router: [state_line $router_before $before]   ->   [state_line $router_after $after]"
lappend report "cells: $added added, $resized resized, $removed removed in [expr {$round - 1}] rounds"
set seconds [expr {[clock seconds] - $started}]
set items [open_items $after $router_after 0 0 $::skew_limit]
if {[llength $items]} {
  file rename -force $output ${root}_failed.odb
  lappend report "FAILED, left after the ECO: [join $items {, }]; database kept as [file tail ${root}_failed.odb], $seconds s"
  write_report $report
  exit 1
}
lappend report "repaired, $seconds s"
write_report $report
