# Placement picture with each unit's cells in its own color

proc grouped {count} {
  while {[regsub {^(\d+)(\d{3})} $count {\1,\2} count]} {}
  return $count
}

# The GUI stays open after an error in its script, so the drawing runs in a proc and
# every failure ends the session. The GUI exits with status 0 whatever it is given,
# so a failure shows only as a picture that was not written.
proc draw_units {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  file delete -force $::env(PICTURE_PNG)
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Units in the order the data flows, with OpenROAD's highlight group and its color
  set units {
    u_load   {^u_load\.}           0 green        "load port"
    u_apb    {^u_apb\.}            3 magenta      "APB slave"
    u_ctrl   {^u_ctrl\.}           6 dark_magenta "control"
    u_pred   {^u_pred\.}           1 yellow       "predictor"
    u_pipe0  {^u_pipe0\.}          4 red          "force pipeline 0"
    u_pipe1  {^g_pipe1\.u_pipe1\.} 7 blue         "force pipeline 1"
    u_nbr    {^u_nbr\.}            5 dark_green   "neighbor lists"
    u_acc    {^u_acc\.}            2 cyan         "accumulators"
  }

  # Standard cells by unit
  set macros {}
  set others 0
  foreach {unit pattern group color text} $units {
    set count($unit) 0
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
      continue
    }
    set name [$inst getName]
    set found 0
    foreach {unit pattern group color text} $units {
      if {[regexp $pattern $name]} {
        gui::highlight_inst $name $group
        incr count($unit)
        set found 1
        break
      }
    }
    if {!$found} {
      incr others
    }
  }
  foreach {unit pattern group color text} $units {
    if {$count($unit) == 0} {
      error "picture_units: no cells of $unit ($pattern)"
    }
    puts [format "picture_units: %-8s %6d cells" $unit $count($unit)]
  }
  puts [format "picture_units: %-8s %6d cells" others $others]

  # Macro labels by memory
  if {[llength $macros] != 24} {
    error "picture_units: [llength $macros] macros, not 24"
  }
  set line_pitch 3.4
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_pred\.g_set\[(\d)\]\.g_bank\[(\d)\]\.u_jmem\.} $name -> set bank]} {
      set lines [list j-record "set $set" "bank $bank"]
    } elseif {[regexp {^(?:u_pipe(\d)|g_pipe(\d)\.u_pipe\d)\.u_imem\.} $name -> pipe0 pipe1]} {
      set lines [list i-record "pipe $pipe0$pipe1"]
    } elseif {[regexp {^u_nbr\.g_pipe\[(\d)\]\.u_list_(hi|lo)\.} $name -> pipe half]} {
      set lines [list "list $half" "pipe $pipe"]
    } elseif {[regexp {^u_nbr\.g_pipe\[(\d)\]\.u_count\.} $name -> pipe]} {
      set lines [list count $pipe]
    } elseif {[regexp {^u_acc\.g_pipe\[(\d)\]\.u_(fx|fy|fz|pot)\.} $name -> pipe word]} {
      set lines [list acc $word $pipe]
    } else {
      error "picture_units: no label for macro $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + ([llength $lines] - 1) * $line_pitch / 2}]
    foreach line $lines {
      gui::add_label $x $y $line center white 9
      set y [expr {$y - $line_pitch}]
    }
  }

  # Legend in a strip west of the die
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set legend_width 64.0
  set x [expr {-$legend_width + 2}]
  set y [expr {$die_y1 - 4}]
  gui::add_label $x $y "[file tail $::env(PICTURE_DEF)], cells by unit" "left center" white 12
  set y [expr {$y - 10}]
  foreach {unit pattern group color text} $units {
    gui::add_label $x $y "\u25a0 $unit" "left center" $color 12
    gui::add_label $x [expr {$y - 4.2}] "   $text, [grouped $count($unit)]" "left center" white 10
    set y [expr {$y - 11}]
  }
  gui::add_label $x $y "\u25a0 other" "left center" gray 12
  gui::add_label $x [expr {$y - 4.2}] "   outside the units, [grouped $others]" "left center" white 10
  set y [expr {$y - 11}]
  gui::add_label $x $y "\u25a8 SRAM macros, [llength $macros]" "left center" white 12

  # Cells, macros and labels; the grid and instance names would hide them
  gui::set_display_controls "Misc/Instances/*" visible false
  set options {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
  }
  save_image -area [list -$legend_width -2 [expr {$die_x1 + 2}] [expr {$die_y1 + 2}]] \
    -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
  if {![file exists $::env(PICTURE_PNG)]} {
    error "picture_units: no picture written to $::env(PICTURE_PNG)"
  }
}

if {[catch draw_units message]} {
  puts stderr "ERROR: $message"
  exit 1
}
exit
