cts_1 to cts_3: SRAM clock pins on the register tree
=====================================================

These runs built the clock tree on the placement of run place_1 and tried
the hook that hangs the 34 SRAM clock pins (24 macros, the register files
with two each) on the register tree after it is built. The aim is each pin
30 to 100 ps at SS ahead of the median clock arrival of the registers that
feed the macro, which is 15 to 50 ps at FF. Each run took one to three
minutes on 8 threads, the repair after the tree included.

cts_1. Each pin took the tree net, anywhere in the block, whose driver's
arrival predicted the lead best, tried six and kept the best. All leads came
out negative, from -191.6 to -4.7 ps: the macros were clocked after their
registers. Two faults caused it. The arrival read at a clock pin was the
latest of both edges, so it carried the falling edge, and a net whose driver
arrives early can still be far from the macro, whose wire then makes it late.

cts_2. Arrivals are read for the rising edge, and only nets whose driver lies
within 40 um of the pin (doubled until six are found) are tried. The tree was
also bounded to 30 ps of skew with no useful skew. The lane tails came within
range, but the j-sets and i-data stayed 20 to 65 ps late, because near them
every leaf arrives later than the registers that feed them. Their write-data
registers sit on later, gated branches, 268 ps against 182 ps at the nearest
leaves before repair.

cts_3. A pin still short of 30 ps gets a clock buffer of the tree's own kind
beside it, fed from an earlier net within 80 um, and keeps it only if the
lead improves. An intermediate try that ranked the feeding nets by a
buffer delay of 25 ps still left 14 pins outside the range: in a trial, a
BUFx4 driving a macro's clock pin took 82 ps. The candidates are now
ranked again with the buffer's delay as measured, and 31 of 34 pins land
within range. The first two runs reported the clk and rclk pins only (24 of
the 34); cts_3 reports the write clocks of the register files too.

======================= =========== =========== ===========
\                        cts_1       cts_2       cts_3
======================= =========== =========== ===========
pins within 30-100 ps   0 of 24     10 of 24    31 of 34
through own buffers     0           0           18
lowest lead (ps)        -191.6      -64.7       28.6
highest lead (ps)       -4.7        103.4       123.1
hold ends to repair     not timed   1,204       1,092
hold buffers            not timed   4,872       3,686
WNS at SS (ps)          not timed   -243.9      -236.0
TNS at SS (ns)          not timed   -259.3      -296.9
worst hold (ps)         not timed   0.8         0.4
======================= =========== =========== ===========

Lead lines from cts_3's log::

    cts_post: u_pred.g_set\[1\].g_bank\[3\].u_jmem.u_macro clk  on sram_clock_72579_clk   50.3 ps ahead of its registers
    cts_post: u_nbr.g_pipe\[0\].u_count.u_macro            rclk on clknet_leaf_51_clk    123.1 ps ahead of its registers
    cts_post: 34 macro clock pins on the register tree, 18 through buffers of their own, 3 leads outside 30.0 to 100.0 ps at SS

None of cts_3's hold buffers drives a macro pin. Of the three pins outside
the range, two are early (count file 0 at 123.1 ps, accumulator fx of
pipeline 1 at 103.4 ps), which costs setup on their read paths but cannot
break hold, and one write clock is 1.4 ps short at 28.6 ps.

Register skew
-------------

Measured after cts_3's repair, the 24,130 core registers arrive between
305.1 and 442.5 ps at SS (1st to 99th percentile 309.4 to 384.5 ps), so the
tree misses the 30 ps target. Of the 600 registers later than 360 ps, 590
sit behind a clock gate: the tree builder balances gated branches coarsely
against free ones. The 543 APB registers arrive within 171.5 to 175.4 ps.

Not checked
-----------

These leads are at SS only. The FF corner was not read, nor were the tree's
wires routed, so the range at FF (15 to 50 ps) is unconfirmed. Setup is
dominated by the RTL paths of run place_1 and says nothing yet about the
tree.
