Spare cells of release 1.2 (spares-1, flow-33, checks-12, slack-9)
===================================================================

Release 1.2 adds clusters of spare cells to the 1.1 layout, so that a late
fix can be made in the signal metals alone. The floorplan description
(Spare cells) gives the mix, the Vt and the placement rules. This record
gives what was tried before the first layout, and how the layout ``flow-33``
compares with 1.1's ``flow-32``.

Checks before the layout
------------------------

Run ``spares-1`` added four full clusters to the synthesized netlist of
``flow-32`` (``scripts/spare_netlist.py``), with every spare input and the
spare flops' D, SI and SE on each cluster's tie cell and the flops' clocks
on ``clk``. On that netlist:

* the equivalence job of ``make equiv`` proved it equal to the RTL in 34 s
  (exit 0), so the equivalence checker takes spare flops whose outputs load
  nothing;
* sign-off's early run (``--early``, constraints and taps) passed sdc,
  constrained and exceptions, as on the plain netlist. Both report 56,136
  timed endpoints, so the tied D pins of the spare flops add none and leave
  no unconstrained endpoint.

Sign-off's structure, scan-related and equivalence checks of the final
netlist need a layout, so they were first judged on ``flow-33`` (below). The
project's own checks were changed where they counted every flop: the
floorplan check takes a flop named as a spare, with D, SI and SE on its own
cluster's tie cell, out of the chain count and the scan-enable rule, and
prints how many there are. No other check needed a change for the spares on
``flow-33``. The test hand-off and the testability estimate were redone on
``flow-33`` afterwards (``runs/test_handoff.rst``).

Layout flow-33
--------------

``flow-33`` is commit ``9b26652``: the 1.1 design and flow with the spare
stage before detailed placement. The planner placed 273 clusters (199 full,
74 small), 3,054 cells with 341.0 um2, and every cell was within 16 um of a
cluster after global placement.

========================================== ================= =================
Figure                                     ``flow-32`` (1.1) ``flow-33`` (1.2)
========================================== ================= =================
starting utilization (floorplan check)     66.78%            66.78%
final design area, utilization             38,505 um2, 69%   38,941 um2, 70%
detailed placement, max displacement       22.3 um           23.3 um
detailed placement, HPWL increase          3%                3%
global-route overflow, last pass           18 on 18 edges    18 on 18 edges
lane 0 region, cells over rows             56.2%             57.1%
lane 1 region                              55.3%             56.3%
j-set 0 region                             50.4%             52.2%
setup at SS, ECO stage's estimate          12.16 ps          12.23 ps
hold at FF, route gate                     ..                4.36 ps
register skew at SS (clock report)         24.4 ps           28.9 ps
SRAM clock leads at FF                     18.4 to 42.7 ps   22.5 to 44.6 ps
hold buffers                               895               1,158
SLVT share                                 18.99%            18.99%
========================================== ================= =================

``checks-12`` is the project checks run on ``flow-33``: the floorplan check
(22 of 22 placed checks, "24927 of 24927 scan flops in chains, 273 tied
spare flops outside them"), the route gate (0 failed), the clock report,
the cell check, the hold report, the equivalence of the final netlist with
the RTL (35 s), the four-state reset check, the views' and the timing
model's checks pass. The scan shift and the capture test first failed
(``trace_chains: 273 flops are on no chain``, and the same from the chain
definition's writer), since both required every flop to be on a chain.
Both now take a spare flop with D, SI and SE on its own cluster's tie cell
off that count, and still fail on a copy with one spare's SE on
``scan_en``. The shift then passed on all 16 chains (1,826 shift cycles)
and the capture test through the new chain definition
(``runs/test_handoff.rst``). The spare check on the placed
layout::

    PASS cluster_kinds: 273 clusters, 0 without every kind
    PASS cluster_cells: 3054 spare cells, 0 of a wrong master or not fixed
    PASS cluster_ties: 0 spare pins off their tie, driving or unclocked
    PASS reach: 111417 logic cells, 0 beyond 20 um of a cluster with every kind; farthest 18.76 um, 99th percentile 13.77 um

On the final layout the same check reads 115,398 logic cells, the clock and
hold buffers among them, and the same farthest cell, so no spare was moved,
resized or reconnected by the tree, the repairs or the ECO stage.
``make check-spares-bad`` removed cluster ``c026``, the one in j-set 0's
first channel that is alone in reach of the most cells, and the check
failed as it must::

    FAIL reach: 111417 logic cells, 102 beyond 20 um of a cluster with every kind; farthest 25.73 um, ...
    check-spares-bad: the layout without c026 failed, as it must

``slack-9`` is sign-off's slack, electrical, clocks and constrained checks on
``flow-33`` (``--only``): all pass, setup +16.7 ps at SS and hold +2.4 ps at
FF. The 30 ps skew target holds with 1.1 ps to spare, against 5.6 ps on
``flow-32``. The spare flops are 273 more sinks of the free clock, and
the hold buffers rose by 263. Neither change has been traced to a cause.

``scripts/hold_buffer_sinks.py`` (run ``holdbuf-1``) follows each hold
buffer of the two routed netlists to the pins it ends at::

    unit                  load               flow-32   flow-33
    u_load                flop D                 221       276
    u_pipe0               flop D                 129       175
    u_pipe0               scan input SI          106       159
    u_pred                flop D                  48       120
    g_pipe1               scan input SI          101       117
    g_pipe1               flop D                 110       111
    u_apb                 flop D                  62        34
    u_pred                scan input SI           49        49
    u_nbr                 scan input SI           13        36
    top level             cell input              17        27
    u_acc                 scan input SI           12        27
    (eight smaller rows)
    hold buffers                                 895      1158

The rise is spread over the load unit, pipeline 0 and the predictor, at
flops' D and scan inputs alike, while pipeline 1 rose by 17 (211 to 228)
and the APB unit fell by 28. No holdN buffer ends at an SRAM input in
either layout. Whether the wider register skew (24.4 to 28.9 ps at SS) or
the spares' place in the rows drives the rise was not tested, and the
cause stays open.

Of the idle power's rise, ``scripts/spare_power.py`` on the per-instance
table of ``idle-7`` (run ``sparepower-1``) finds 0.46 mW in the spare cells
themselves: 0.4612 mW of internal power in the 273 spare flops, whose clock
pins toggle every cycle, and 0.004 mW of leakage in the other 2,781 spares.
The rest of the 1.39 mW, 0.93 mW, lies outside the spares, in the clock
tree's buffers and wires (which also drive the spare flops' clock pins) and
elsewhere; it was not split further.

The whole run ``signoff-20`` on ``flow-33`` (commit ``5e08db6``) ended
SIGNOFF PASS with 29 checks, structure, equivalence with the synthesized
netlist and with the RTL, crossings, constrained and the scan mode's timing
among them, so the sign-off configuration needs no entry for the spare
cells, and none was added. Peak-workload power is 140.52 mW against 1.1's
138.35 mW (``signoff-18``), with 15.9 mW in the clock against 14.2 mW, and
idle power 8.73 mW against 7.34 mW (``idle-7``, ``idle-6``).

