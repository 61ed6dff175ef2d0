# Repair options of the router that the flow's helper does not pass

# Hold repair pads only the ends that miss. On estimated wires the router otherwise pads the
# ends that meet hold narrowly too (3,083 buffers for 52 missing ends at global route), and
# the ECO stage repairs on extracted wires what the estimates leave.
if {[info commands repair_timing_stock_helper] eq ""} {
  rename repair_timing_helper repair_timing_stock_helper
  proc repair_timing_helper {args} {
    repair_timing_stock_helper {*}$args -hold_missed_only
  }
}
