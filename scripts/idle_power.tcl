# Idle power of the routed netlist from the activity of the workload's idle window

set report_dir [expr {[info exists ::env(IDLE_REPORT_DIR)] ? $::env(IDLE_REPORT_DIR) : "build/docs/idle"}]
file mkdir $report_dir
file delete [file join $report_dir idle_power.txt]
set report [open [file join $report_dir idle_power.rpt] w]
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
  say [format "idle_power: %s" [expr {$::status ? "FAIL" : "PASS"}]]
  close $::report
  exit $::status
}

# inputs
set inputs [dict create]
foreach name {IDLE_NETLIST IDLE_SPEF IDLE_SAIF IDLE_SDC IDLE_WINDOW IDLE_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
    continue
  }
  dict set inputs $name $::env($name)
  if {$name ne "IDLE_SCOPE" && (![file isfile $::env($name)] || [file size $::env($name)] == 0)} {
    fail "inputs: $name names '$::env($name)', which is missing or empty"
  }
}
if {![info exists ::env(IDLE_LIBS)] || [llength $::env(IDLE_LIBS)] == 0} {
  fail "inputs: IDLE_LIBS is not set"
} else {
  foreach library $::env(IDLE_LIBS) {
    if {![file isfile $library]} {
      fail "inputs: no library $library"
    }
  }
}
if {$status} {
  finish
}

# window, as the activity run wrote it
set window [dict create]
set handle [open [dict get $inputs IDLE_WINDOW]]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) (.*)$} $line -> key value]} {
    dict set window $key $value
  }
}
close $handle
foreach key {from_ns to_ns source bench} {
  if {![dict exists $window $key]} {
    fail "window: no '$key' line in [dict get $inputs IDLE_WINDOW]"
  }
}
if {$status} {
  finish
}
set window_ns [expr {[dict get $window to_ns] - [dict get $window from_ns]}]

# activity file header
set handle [open [dict get $inputs IDLE_SAIF]]
set saif [read $handle]
close $handle
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $saif -> scale unit]} {
  fail "activity: no TIMESCALE in [dict get $inputs IDLE_SAIF]"
  finish
}
if {![regexp {\(DURATION\s+(\d+)\)} $saif -> duration]} {
  fail "activity: no DURATION in [dict get $inputs IDLE_SAIF]"
  finish
}
set duration_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
say [format "Activity %s, %.1f ns, window %s to %s ns from %s" [dict get $inputs IDLE_SAIF] $duration_ns \
  [dict get $window from_ns] [dict get $window to_ns] [dict get $window source]]
if {$duration_ns <= 0 || abs($duration_ns - $window_ns) > 0.01 * $window_ns} {
  fail [format "activity: the file spans %.1f ns, the window %.1f ns" $duration_ns $window_ns]
  finish
}

# nets of the scope
set scope_name [lindex [split [dict get $inputs IDLE_SCOPE] /] end]
set scope_start [string first "(INSTANCE $scope_name" $saif]
set nets_start [expr {$scope_start < 0 ? -1 : [string first "(NET" $saif $scope_start]}]
if {$nets_start < 0} {
  fail "activity: no nets under [dict get $inputs IDLE_SCOPE]"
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
foreach library $::env(IDLE_LIBS) {
  read_liberty $library
}
read_verilog [dict get $inputs IDLE_NETLIST]
link_design ripple_fpe
read_spef [dict get $inputs IDLE_SPEF]

# The constraints refer their port budgets to the built tree.
set clock_tree_built 1
source [dict get $inputs IDLE_SDC]
set time_unit_ns [dict get {f 1e-6 p 1e-3 n 1.0 u 1e3} [sta::unit_scale_abbreviation time]]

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

# OpenSTA's SAIF reader matches only the pins of the instances that a file lists, and this
# file lists the nets of the flat netlist. Each net's toggles and duty therefore go on every
# pin of the net, set once for each value.
set clock_period_ns [expr {[get_property [get_clocks clk] period] * $time_unit_ns}]
set nets [dict create]
set missing 0
set unknown_nets 0
set by_value [dict create]
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![dict exists $listed $name]} {
    incr missing
    continue
  }
  lassign [dict get $listed $name] t0 t1 unknown toggles
  if {$unknown > 0} {
    incr unknown_nets
  }
  set known [expr {$t0 + $t1}]
  set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
  set activity [expr {$toggles * $clock_period_ns / $duration_ns}]
  dict lappend by_value [list $activity $duty] $net
  dict set nets $name $net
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
    set_power_activity -pins $pins -activity $activity -duty $duty -clock [get_clocks clk]
  }
  if {[llength $ports]} {
    set_power_activity -input_ports $ports -activity $activity -duty $duty -clock [get_clocks clk]
  }
}
say ""
say "Nets: [expr {[dict size $nets] + $missing}] in the netlist, [dict size $listed] in the activity file,\
  [dict size $nets] annotated, $missing without activity, $unknown_nets unknown for part of the window"
if {$missing > 0} {
  fail "annotation: $missing nets of the netlist have no activity in the file"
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

# power
sta::with_output_to_variable power {report_power -digits 6}
say ""
say [string trim $power]
if {![regexp -line {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  fail "power: report_power gave no Total line"
  finish
}
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad} {
  if {![regexp -line "^\\s*$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> group_total]} {
    fail "power: report_power gave no $group line"
    continue
  }
  dict set groups $group $group_total
}
say ""
say [format "idle power %.3f mW: internal %.3f, switching %.3f, leakage %.3f mW" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
say "SRAM idle power is not modelled: the macros' views carry no internal power or leakage, and\
  the specification gives SRAM power only for an enabled macro."
if {$status} {
  finish
}

# power of each instance
set instance_json [file join $report_dir instances.json]
report_power -instances [get_cells *] -format json -digits 6 > $instance_json
set handle [open $instance_json]
set text [read $handle]
close $handle
set masters [dict create]
foreach cell [get_cells *] {
  dict set masters [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
}
set instances [open [file join $report_dir instances.tsv] w]
puts $instances [join {instance cell internal_w switching_w leakage_w total_w} \t]
set counted 0
set instance_sum 0.0
foreach {- name internal_i switching_i leakage_i total_i} [regexp -all -inline \
    {"name":\s*"([^"]+)",\s*"internal":\s*([-+.0-9eE]+),\s*"switching":\s*([-+.0-9eE]+),\s*"leakage":\s*([-+.0-9eE]+),\s*"total":\s*([-+.0-9eE]+)} $text] {
  set name [string map {\\ {}} $name]
  if {![dict exists $masters $name]} {
    fail "instances: the power report names $name, which the netlist lacks"
    continue
  }
  puts $instances [join [list $name [dict get $masters $name] $internal_i $switching_i $leakage_i $total_i] \t]
  set instance_sum [expr {$instance_sum + $total_i}]
  incr counted
}
close $instances
unset text
file delete $instance_json
if {$counted != [dict size $masters]} {
  fail "instances: the power report lists $counted of [dict size $masters] instances"
}
# The instance figures are rounded to six places, so their sum may stray from the total by
# well under a microwatt a thousand instances.
if {abs($instance_sum - $total) > 0.001 * $total} {
  fail [format "instances: they add up to %.4f mW, the total is %.4f mW" [expr {$instance_sum * 1e3}] \
    [expr {$total * 1e3}]]
}

# toggles of each net, for the clock gates' enables and outputs
set activity [open [file join $report_dir activity.tsv] w]
puts $activity [join {net t0 t1 tx tc} \t]
foreach name [lsort [dict keys $nets]] {
  puts $activity [join [list $name {*}[dict get $listed $name]] \t]
}
close $activity
if {$status} {
  finish
}

# figures for the documents
set figures [open [file join $report_dir idle_power.txt] w]
puts $figures "window_from_ns [dict get $window from_ns]"
puts $figures "window_to_ns [dict get $window to_ns]"
puts $figures "window_source [dict get $window source]"
puts $figures "bench [dict get $window bench]"
puts $figures "corner [expr {[info exists ::env(IDLE_CORNER)] ? $::env(IDLE_CORNER) : "unnamed"}]"
puts $figures "netlist [dict get $inputs IDLE_NETLIST]"
puts $figures "spef [dict get $inputs IDLE_SPEF]"
puts $figures "unknown_nets $unknown_nets"
puts $figures [format "annotated_pct %.2f" $share]
puts $figures [format "power_mw %.4f" [expr {$total * 1e3}]]
puts $figures [format "internal_mw %.4f" [expr {$internal * 1e3}]]
puts $figures [format "switching_mw %.4f" [expr {$switching * 1e3}]]
puts $figures [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
dict for {group value} $groups {
  puts $figures [format "%s_mw %.4f" [string tolower $group] [expr {$value * 1e3}]]
}
close $figures
finish
