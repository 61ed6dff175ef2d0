# Power of a layout stage over the workload's peak window, on the stage's estimated wires

set report_dir [expr {[info exists ::env(POWER_REPORT_DIR)] ? $::env(POWER_REPORT_DIR) : "build/power_step"}]
file mkdir $report_dir
file delete [file join $report_dir power.txt]
set report [open [file join $report_dir stage_power.rpt] w]
set status 0

proc say {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  say "FAIL $text"
  set ::status 1
}

proc finish {} {
  say [format "stage_power: %s" [expr {$::status ? "FAIL" : "PASS"}]]
  close $::report
  exit $::status
}

proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}

# inputs
set inputs [dict create]
foreach name {POWER_STAGE POWER_DB POWER_SAIF POWER_WINDOW POWER_SDC POWER_SCOPE POWER_PARASITICS POWER_MACRO_MW PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
    continue
  }
  dict set inputs $name $::env($name)
  if {$name in {POWER_DB POWER_SAIF POWER_WINDOW POWER_SDC POWER_PARASITICS}
      && (![file isfile $::env($name)] || [file size $::env($name)] == 0)} {
    fail "inputs: $name names '$::env($name)', which is missing or empty"
  }
}
if {![info exists ::env(POWER_LIBS)] || [llength $::env(POWER_LIBS)] == 0} {
  fail "inputs: POWER_LIBS is not set"
} else {
  foreach library $::env(POWER_LIBS) {
    if {![file isfile $library]} {
      fail "inputs: no library $library"
    }
  }
}
if {[dict exists $inputs POWER_STAGE] && [dict get $inputs POWER_STAGE] ni {cts grt final}} {
  fail "inputs: POWER_STAGE is '[dict get $inputs POWER_STAGE]', not cts, grt or final"
}
# The final stage reads its extraction, for comparison with the estimates.
if {[dict exists $inputs POWER_STAGE] && [dict get $inputs POWER_STAGE] eq "final"} {
  if {![info exists ::env(POWER_SPEF)] || ![file isfile $::env(POWER_SPEF)] || [file size $::env(POWER_SPEF)] == 0} {
    fail "inputs: the final stage needs POWER_SPEF, the extracted parasitics"
  }
}
if {$status} {
  finish
}
set stage [dict get $inputs POWER_STAGE]

# SRAM power of the specification, by macro
set macro_mw [dict create]
foreach {macro figure} [dict get $inputs POWER_MACRO_MW] {
  if {![string is double -strict $figure] || $figure <= 0} {
    fail "inputs: SRAM power '$figure' of $macro is no positive figure"
    continue
  }
  dict set macro_mw $macro $figure
}
if {[dict size $macro_mw] == 0} {
  fail "inputs: POWER_MACRO_MW gives no SRAM power"
}
if {$status} {
  finish
}

# window, as the activity run wrote it
set window [dict create]
set handle [open [dict get $inputs POWER_WINDOW]]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) (.*)$} $line -> key value]} {
    dict set window $key $value
  }
}
close $handle
foreach key {from_ns to_ns source netlist bench} {
  if {![dict exists $window $key]} {
    fail "window: no '$key' line in [dict get $inputs POWER_WINDOW]"
  }
}
if {$status} {
  finish
}
set window_ns [expr {[dict get $window to_ns] - [dict get $window from_ns]}]

# activity file header
set handle [open [dict get $inputs POWER_SAIF]]
set saif [read $handle]
close $handle
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $saif -> scale unit]} {
  fail "activity: no TIMESCALE in [dict get $inputs POWER_SAIF]"
  finish
}
if {![regexp {\(DURATION\s+(\d+)\)} $saif -> duration]} {
  fail "activity: no DURATION in [dict get $inputs POWER_SAIF]"
  finish
}
set duration_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
say "Stage $stage, [dict get $inputs POWER_DB]"
say "Netlist [dict get $window netlist], bench [dict get $window bench]"
say [format "Activity %s, %.1f ns, window %s to %s ns from %s" [dict get $inputs POWER_SAIF] $duration_ns \
  [dict get $window from_ns] [dict get $window to_ns] [dict get $window source]]
if {$duration_ns <= 0 || abs($duration_ns - $window_ns) > 0.01 * $window_ns} {
  fail [format "activity: the file spans %.1f ns, the window %.1f ns" $duration_ns $window_ns]
  finish
}

# nets of the scope
set scope_name [lindex [split [dict get $inputs POWER_SCOPE] /] end]
set scope_start [string first "(INSTANCE $scope_name" $saif]
set nets_start [expr {$scope_start < 0 ? -1 : [string first "(NET" $saif $scope_start]}]
if {$nets_start < 0} {
  fail "activity: no nets under [dict get $inputs POWER_SCOPE]"
  finish
}
set nets_end [string first "(INSTANCE" $saif $nets_start]
set entries [regexp -all -inline -line {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} \
  [string range $saif $nets_start [expr {$nets_end < 0 ? "end" : $nets_end}]]]
unset saif
set listed [dict create]
foreach {- name t0 t1 unknown toggles} $entries {
  dict set listed [string map {\\ {}} $name] [list $t0 $t1 $unknown $toggles]
}

# design at the power corner
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db [dict get $inputs POWER_DB]

# The constraints refer their port budgets to the built tree, which both stages hold.
set clock_tree_built 1
source [dict get $inputs POWER_SDC]
set_propagated_clock [all_clocks]
set time_unit_ns [dict get {f 1e-6 p 1e-3 n 1.0 u 1e3} [sta::unit_scale_abbreviation time]]

# A built tree leaves each clock port with a few loads. Without one, the registers would
# hang on the port with no tree power, and the comparison with the routed layout is void.
foreach clock {clk pclk} {
  set loads [llength [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]]
  say "  $clock port drives $loads pins"
  if {$loads == 0 || $loads > 64} {
    fail "clock tree: the $clock port drives $loads pins, so the database holds no tree for it"
  }
}

# wire estimates, with the flow's layer values
source [dict get $inputs POWER_PARASITICS]
set layer_values "layer values from [file tail [dict get $inputs POWER_PARASITICS]]"
if {$stage eq "final"} {
  set wires "extracted, $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} elseif {$stage eq "cts"} {
  set wires "placement estimate, $layer_values"
  estimate_parasitics -placement
} elseif {[grt::have_routes]} {
  set wires "global-route estimate, $layer_values"
  estimate_parasitics -global_routing
} else {
  set wires "placement estimate, $layer_values, since the database holds no global routes"
  estimate_parasitics -placement
}
say "Wires: $wires"

# Both clocks must toggle at their periods through the window. Without this, a stopped or
# unannotated clock would still be given its SDC activity.
foreach clock {clk pclk} {
  if {![dict exists $listed $clock]} {
    fail "activity: no toggle count for the $clock port"
    continue
  }
  set toggles [lindex [dict get $listed $clock] 3]
  set period_ns [expr {[get_property [get_clocks $clock] period] * $time_unit_ns}]
  set expected [expr {2.0 * $duration_ns / $period_ns}]
  say [format "  %-5s %d toggles, %.0f at %.4g ns" $clock $toggles $expected $period_ns]
  if {$toggles == 0 || abs($toggles - $expected) > 0.01 * $expected + 2} {
    fail "activity: $clock toggles $toggles times in the window, not [format %.0f $expected]"
  }
}
if {$status} {
  finish
}

# The activity file lists the nets of the flat netlist, which the SAIF reader does not match
# to pins, so each net's toggles and duty go on every pin of the net.
set clock_period_ns [expr {[get_property [get_clocks clk] period] * $time_unit_ns}]
set supplies [dict create]
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] in {POWER GROUND}} {
    dict set supplies [$db_net getName] 1
  }
}
set annotated 0
set missing 0
set unknown_nets 0
set by_value [dict create]
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {[dict exists $supplies $name]} {
    continue
  }
  if {![dict exists $listed $name]} {
    if {[incr missing] <= 5} {
      say "  no activity for net $name"
    }
    continue
  }
  incr annotated
  lassign [dict get $listed $name] t0 t1 unknown toggles
  if {$unknown > 0} {
    incr unknown_nets
  }
  set known [expr {$t0 + $t1}]
  set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
  set activity [expr {$toggles * $clock_period_ns / $duration_ns}]
  dict lappend by_value [list $activity $duty] $net
}

# the clocks' own activity comes from their definitions
set inputs_by_name [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} {
    dict set inputs_by_name [get_full_name $port] $port
  }
}
dict for {value members} $by_value {
  lassign $value activity duty
  set pins {}
  set ports {}
  foreach net $members {
    lappend pins {*}[get_pins -quiet -of_objects $net]
    set name [get_full_name $net]
    if {[dict exists $inputs_by_name $name]} {
      lappend ports [dict get $inputs_by_name $name]
    }
  }
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
  }
  if {[llength $ports]} {
    set_power_activity -input_ports $ports -activity $activity -duty $duty -clock clk
  }
}
say ""
say "Nets: [expr {$annotated + $missing}] signal nets in the database, [dict size $listed] in the activity file,\
  $annotated annotated, $missing without activity, $unknown_nets unknown for part of the window"
if {$missing > 0} {
  fail "annotation: $missing nets of the database have no activity in the file"
}

sta::with_output_to_variable annotation {report_activity_annotation}
say [string trim $annotation]
set pins 0
set left 0
foreach {- kind count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  incr pins $count
  if {$kind eq "unannotated"} {
    set left $count
  }
}
set share [expr {$pins > 0 ? 100.0 * ($pins - $left) / $pins : 0.0}]
if {$pins == 0 || $share < 95.0} {
  fail [format "annotation: %.1f%% of %d pins annotated, at least 95%% needed" $share $pins]
}

# power by class
sta::with_output_to_variable power {report_power -digits 6}
say ""
say [string trim $power]
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
    fail "power: report_power gave no $group line"
    continue
  }
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "power: unparsed $group line of report_power"
    }
  }
  dict set groups $group [list $internal $switching $leakage $total]
}
if {$status} {
  finish
}
lassign [dict get $groups Total] internal switching leakage total

# SRAM power of the specification, per macro instance, as sign-off adds it
set sram_w 0.0
set sram_by_instance [dict create]
set macro_count [dict create]
dict for {master figure} $macro_mw {
  foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
    dict set sram_by_instance [string map {\\ {}} [get_full_name $cell]] [expr {$figure * 1e-3}]
    dict incr macro_count $master
    set sram_w [expr {$sram_w + $figure * 1e-3}]
  }
}
if {[dict size $sram_by_instance] == 0} {
  fail "SRAM: no instance of [join [dict keys $macro_mw] {, }] in the database"
}
foreach cell [get_cells -quiet * -filter "is_macro == 1"] {
  if {![dict exists $sram_by_instance [string map {\\ {}} [get_full_name $cell]]]} {
    fail "SRAM: the specification gives no power for [get_full_name $cell] ([get_property $cell ref_name])"
  }
}
say ""
dict for {master count} $macro_count {
  say [format "SRAM %s: %d instances at %.2f mW" $master $count [dict get $macro_mw $master]]
}
set macro_class [expr {[lindex [dict get $groups Macro] 3] + $sram_w}]
set grand_total [expr {$total + $sram_w}]

# power by unit, from the instances' own figures
set instance_file [file join $report_dir instances.json]
report_power -instances [get_cells *] -format json -digits 6 > $instance_file
set handle [open $instance_file]
set text [read $handle]
close $handle
set units [dict create]
set counted 0
foreach {- name internal_i switching_i leakage_i total_i} [regexp -all -inline \
    {"name":\s*"([^"]+)",\s*"internal":\s*([-+.0-9eE]+),\s*"switching":\s*([-+.0-9eE]+),\s*"leakage":\s*([-+.0-9eE]+),\s*"total":\s*([-+.0-9eE]+)} $text] {
  set name [string map {\\ {}} $name]
  set parts [split $name .]
  if {[llength $parts] == 1} {
    set unit "(top level)"
  } elseif {[string match g_* [lindex $parts 0]] && [string match u_* [lindex $parts 1]]} {
    set unit [lindex $parts 1]
  } else {
    set unit [lindex $parts 0]
  }
  set sram [expr {[dict exists $sram_by_instance $name] ? [dict get $sram_by_instance $name] : 0.0}]
  set old [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0.0 0.0 0.0 0.0 0.0}}]
  lassign $old count unit_internal unit_switching unit_leakage unit_sram unit_total
  dict set units $unit [list [incr count] [expr {$unit_internal + $internal_i}] [expr {$unit_switching + $switching_i}] \
    [expr {$unit_leakage + $leakage_i}] [expr {$unit_sram + $sram}] [expr {$unit_total + $total_i + $sram}]]
  incr counted
}
unset text
set cells [llength [get_cells *]]
if {$counted != $cells} {
  fail "units: the instance report lists $counted of $cells instances"
}
set unit_sum 0.0
dict for {unit figures} $units {
  set unit_sum [expr {$unit_sum + [lindex $figures 5]}]
}
# The instance figures are rounded to six places in their exponent form, so their sum may
# stray from the total by well under a microwatt a thousand instances.
if {abs($unit_sum - $grand_total) > 0.001 * $grand_total} {
  fail [format "units: the units add up to %.3f mW, the total is %.3f mW" [expr {$unit_sum * 1e3}] [expr {$grand_total * 1e3}]]
}

# summary
say ""
say [format "Power at the peak window: %s mW, of which SRAM %s mW from the specification" [mw $grand_total] [mw $sram_w]]
say [format "  internal %s, switching %s, leakage %s mW (cells and macro pins)" [mw $internal] [mw $switching] [mw $leakage]]
say [format "  clock %s, sequential %s, combinational %s, macro %s mW" [mw [lindex [dict get $groups Clock] 3]] \
  [mw [lindex [dict get $groups Sequential] 3]] [mw [lindex [dict get $groups Combinational] 3]] [mw $macro_class]]
say ""
say [format "%-18s %8s %10s %10s %10s %10s %10s" Unit Cells Internal Switching Leakage SRAM Total]
foreach unit [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::units $b] 5] < [lindex [dict get $::units $a] 5] ? -1 : 1}
}}} [dict keys $units]] {
  lassign [dict get $units $unit] count unit_internal unit_switching unit_leakage unit_sram unit_total
  say [format "%-18s %8d %10s %10s %10s %10s %10s" $unit $count [mw $unit_internal] [mw $unit_switching] \
    [mw $unit_leakage] [mw $unit_sram] [mw $unit_total]]
}
say "Figures in mW. Internal, switching and leakage leave out the SRAM power of the specification."
if {$status} {
  finish
}

# figures for the records
set figures [open [file join $report_dir power.txt] w]
puts $figures "stage $stage"
puts $figures "database [dict get $inputs POWER_DB]"
puts $figures "wires $wires"
puts $figures "window_from_ns [dict get $window from_ns]"
puts $figures "window_to_ns [dict get $window to_ns]"
puts $figures "bench [dict get $window bench]"
puts $figures "corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "unnamed"}]"
puts $figures [format "annotated_pct %.2f" $share]
puts $figures "power_mw [mw $grand_total]"
puts $figures "internal_mw [mw $internal]"
puts $figures "switching_mw [mw $switching]"
puts $figures "leakage_mw [mw $leakage]"
puts $figures "clock_mw [mw [lindex [dict get $groups Clock] 3]]"
puts $figures "sequential_mw [mw [lindex [dict get $groups Sequential] 3]]"
puts $figures "combinational_mw [mw [lindex [dict get $groups Combinational] 3]]"
puts $figures "macro_mw [mw $macro_class]"
puts $figures "sram_mw [mw $sram_w]"
dict for {unit figures_of_unit} $units {
  puts $figures "unit [string map {{ } _} $unit] [mw [lindex $figures_of_unit 5]]"
}
close $figures
finish
