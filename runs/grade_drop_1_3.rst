Release 1.3 layout: drop, spare reach and clock balance (flow-35, flow-36)
===========================================================================

The whole run on ``flow-34`` (``signoff-22``) passed, but its VDD drop at TT
rose from 1.2's 1.56% to 2.25%, and the power and drop runs at SS and FF
came within 0.01 points of the 2.4% limit:

============  ==========  ==================  ==================
Run           Power       VDD drop            VSS drop
============  ==========  ==================  ==================
signoff-22    145.86 mW   2.250% (15.7 mV)    1.536% (10.8 mV)
power-ss-5    132.92 mW   2.393% (15.1 mV)    1.664% (10.5 mV)
power-ff-5    175.80 mW   2.371% (18.3 mV)    1.646% (12.7 mV)
============  ==========  ==================  ==================

The worst VDD pin was the same in all three, ``sram_clock_36983_rclk_buffer``
at (161.46, 252.45) um, and its neighbour the write clock's buffer: two SRAM
clock buffers that the tree hook placed at the east end of a row, against
the halo of the east column of macros. The next worst pin anywhere read 12.1
mV at TT. The rail of that row end had its nearest VDD strap 4.4 um inside
the row, so both buffers drew their current along 4.4 um of M1 and M2. The
grid already gives a rail its own M3 strap at the row ends of a channel
between two facing macros (1.1), but not at a row end that faces a macro
on one side only.

Fix
---

``flow/pdn.tcl`` now treats every row end within 1.5 um of a macro as
such an end: where a rail's nearest M3 strap lies more than half the pitch
inside, the rail gets a strap of its own near the end (``79a3578``). The
first layout with it (``flow-35a``) put the VDD strap at x = 161.588 um,
where its via stacks landed on M5 0.13 um from a macro grid's VSS strap
that reaches past the macro's halo, and the ECO stage stopped on 35 M5
spacing faults of the router's check. The strap now keeps clear of the
macro grids' straps, which lie midway between the cell grid's, and stands at
161.048 um (``4a5e450``). The floorplan adds ten such straps, five a rail;
only the one beside the east column moved between the two tries.

``flow-35`` is ``make final`` on the same synthesized netlist:

============  ==========  ==================  ==================
Run           Power       VDD drop            VSS drop
============  ==========  ==================  ==================
power-tt-6    145.64 mW   1.451% (10.2 mV)    1.566% (11.0 mV)
power-ss-6    132.91 mW   1.615% (10.2 mV)    1.690% (10.6 mV)
power-ff-6    175.46 mW   1.551% (11.9 mV)    1.645% (12.7 mV)
============  ==========  ==================  ==================

The worst VDD pin is now a clock buffer of ``g_pipe1`` at (143.8, 37.0) um
and the worst VSS pin is the same SRAM clock buffer, each at 10 to 13 mV.
Starting utilization stays 67.05%, setup at the flow's final report reads
+12.42 ps (``flow-34``: +11.98 ps), and the ECO stage ends with no router
fault. The LEF, bump map and die-level constraints are unchanged; the
timing views were rebuilt (``a93fc50``).

Spare reach
-----------

The project checks on ``flow-35`` (``checks-13``) passed but for the spare
reach: one of 112,816 logic cells lay 21.46 um from the nearest cluster with
every kind, over the 20 um rule, at (200.5, 191.3) um. The whole run with ``--record`` on
``flow-35`` (``signoff-23``) was then stopped by hand at its lvs check, and
wrote no verdict. It stood 7 um into a
strip of four rows between two macros stacked at the east edge (y = 190.0 to
193.3 um, x = 193.7 um to the core's edge). No cluster fits in such a strip,
and the spare plan, which reads global placement, had counted the cell where
it stood before legalization.

The floorplan now puts a placement blockage in every strip between macros
stacked less than 4 um apart (eleven strips), cuts their rows back to the
blockage with a tap at each new end, and the spare plan takes the blockages
as macros (``a617f73``). A first try without the row cut left 36 fixed taps
and end caps under the blockages, which detailed placement refused, and one
without the plan's change found no room for one cluster (a cell of global
placement in the 33 um strip at y = 142 um). On the final floorplan every
logic cell lies within 16.98 um of a cluster with every kind, every row has
a tap within 30 um, and starting utilization stays 67.05%.

Clock balance
-------------

The first layout with the blocked strips (``flow-36a``) reached the ECO
stage with register skew 26.5 ps at SS, over the balance's 26 ps start. Its
two balance rounds, judged on the placement estimate, moved four leaf
buffers and resized one from BUFx4f to BUFx24, and the extracted skew went
to 28.8 ps and then 47.4 ps, so the stage failed. The balance now starts
over 28 ps, still with branches over 13 ps from the mean (``7205e2b``), and
``flow-36`` ends the stage at 26.5 ps, setup +11.99 ps at SS and hold +4.55
ps at FF on its extraction, with no router fault. ``flow-36`` is the layout
of release 1.3.

Commands
--------

::

  signoff run signoff/ripple_fpe_ss.toml --only power,ir -j 4 \
    --out build/signoff_corners/ripple_fpe_ss                    # power-ss-5, then power-ss-6
  signoff run signoff/ripple_fpe_ff.toml --only power,ir -j 4 \
    --out build/signoff_corners/ripple_fpe_ff                    # power-ff-5, then power-ff-6
  signoff run signoff/ripple_fpe.toml --only power,ir -j 4 \
    --out build/signoff_tt_pi                                    # power-tt-6
  make final                                                     # flow-35a, flow-35, flow-36a, flow-36
  make project-checks                                            # checks-13

``flow-35a`` and ``flow-35`` were built in a second checkout of the same
commits with a build folder of its own, and ``flow-36a`` and ``flow-36`` in a
third, each from a copy of ``synth-6``'s netlist. Every ``--only`` run ends SIGNOFF PARTIAL, with both drop items
passed.
