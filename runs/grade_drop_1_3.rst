Release 1.3, drop at row ends beside the macros (flow-35)
=========================================================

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

Commands
--------

::

  signoff run signoff/ripple_fpe_ss.toml --only power,ir -j 4 \
    --out build/signoff_corners/ripple_fpe_ss                    # power-ss-5, then power-ss-6
  signoff run signoff/ripple_fpe_ff.toml --only power,ir -j 4 \
    --out build/signoff_corners/ripple_fpe_ff                    # power-ff-5, then power-ff-6
  signoff run signoff/ripple_fpe.toml --only power,ir -j 4 \
    --out build/signoff_tt_pi                                    # power-tt-6
  make final                                                     # flow-35a, flow-35

``flow-35a`` and ``flow-35`` were built in a second checkout of the same
commits with a build folder of its own, from a copy of ``synth-6``'s
netlist. Every ``--only`` run ends SIGNOFF PARTIAL, with both drop items
passed.
