# SDF of the reset sweep's netlist at TT, with ideal wires
set netlist $::env(SWEEP_NETLIST)
set sdf $::env(SWEEP_SDF)

foreach lib $::env(SWEEP_LIBS) {
  read_liberty $lib
}

# The reader takes no parameter values on instances of undefined modules, so the black boxes
# lose theirs in a copy. They carry no timing either way.
set file [open $netlist]
set text [read $file]
close $file
set count [regsub -all -line {^(\s*[A-Za-z_]\w*) #\(.*\) (\S+ \()$} $text {\1 \2} text]
set copy [file rootname $sdf]_sta.v
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "reset_sweep_sdf: parameters taken off $count black boxes"

read_verilog $copy
link_design ripple_fpe

# Input ports have no driver and nets no load of their own, so each cell's delay comes from
# its own pins' loads and the slews of the cells before it.
write_sdf -no_timestamp $sdf
puts "reset_sweep_sdf: [llength [get_cells *]] cells in $sdf"
