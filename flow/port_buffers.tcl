# Input port buffers after global placement

# Timing-driven placement can rebuffer the net of an input port and leave logic on the port
# itself (rst_n in flow-39), so a port that drives anything but one buffer or inverter gets a
# buffer back, and its net is kept from later repairs. Other port nets stay open to repair,
# which shortens long port wires (scan_in[2] in flow-40).
set port_buffer_cell BUFx6f_ASAP7_75t_SL
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set restored {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set buffered 0
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    set cell [lindex [get_lib_cells [$master getName]] 0]
    set buffered [expr {[$cell is_buffer] || [$cell is_inverter]}]
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
      -net_name port_buffered
    $net setDoNotTouch 1
    lappend restored [$bterm getName]
  }
}
puts "port_buffers: [llength $restored] input ports given their buffer back and kept\
  ([join $restored {, }])"
