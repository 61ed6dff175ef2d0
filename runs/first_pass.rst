First full pass
===============

The freeze netlist went through scan, clock trees, routing and GDS, and
whole sign-off runs of both modes at every corner judged four layouts on the
way (``signoff-6``, ``signoff-8``, ``signoff-9`` and ``signoff-11``, with
``signoff-10`` stopped at its first fault). Each run found at most one fault,
and each fault was fixed in the layout scripts before the next run. The RTL
changed once in between, for the failing bench run of
``count_close_fix.rst``. ``signoff-11``, of commit ``a590e93``, passes.

The pass
--------

Scan has 16 chains stitched by location, chains 0 to 14 of 1,623 or 1,624
core flops and chain 15 of the 544 pclk flops. ``scan_en`` reaches every scan
flop and clock gate through a tree of its own, 1,865 buffers and inverters
at a fanout of 32 at most (``flow-11``). The scan shift simulation passes every
chain of the final netlist, and the floorplan check finds the chains balanced
within 0.06%.

The clock tree is built from the clock pin to a root at the block center.
The SRAM clock pins are detached before the tree is built and hung on it
afterwards, each ahead of the registers that feed it. Signals are routed on
M2 to M7, and M8 and M9 carry only the grid.

Findings and fixes
------------------

**Drop in the j-set channels.** ``signoff-6`` failed the drop check on VSS::

  FAIL  ir           1 of 2 items passed, 1544 s
          fail drop/VSS: 2.522 % (at most 2.4), 17.7 mV at clkbuf_0_g_pipe1_u_pipe1__08477_ (72.738, 61.02)

The worst tiles lay along the east pin channel of each j-set, 64.3 to 74.4 um
from the west edge. The core grid stopped 1.08 um from every macro, which took
the M3 strap nearest one edge of each 10 um channel, so the channel's cells
on that side lay 4 to 6 um from their rail's strap. The placer had also filled
the channels with pipeline logic to 47 to 54% of their area. A density cap of
35% on the channels (``place-2``) left them nearly empty (0.2 to 4.8%) and cost
placement 740 ps of slack, so it was dropped. Holding the grid 0.54 um off
the macros keeps two straps of each rail in every channel (``flow-7``):

============ ============ ============
Run          VDD          VSS
============ ============ ============
signoff-6    2.07%        2.52%
signoff-7    1.94%        2.17%
signoff-8    1.87%        2.10%
signoff-9    1.83%        2.13%
signoff-11   1.97%        2.03%
============ ============ ============

**SRAM clock buffers off the grid.** The route gate (``checks-1``) found the
supply pins of the 34 SRAM clock buffers on no net in the routed database,
since only the final stage's global connection reached them. The clock-tree
hook now connects them when it places them.

**SRAM clock leads.** The clock report of ``checks-1`` put 5 of the 34 macro
clock pins outside the 15 to 50 ps that hold at the macros needs at FF, and
that of ``checks-2`` one, ``u_acc.g_pipe[0].u_fy``'s wclk at 6.3 ps. The hook
counted only registers that reach a macro input through single-input cells,
and one lead for all clock pins of a macro, so write data through muxes was
left out. It now takes, for each clock pin, the registers in the timing
fan-in of the inputs that pin checks, as the report does.

**Register skew.** At the tree builder's bound of 30 ps, the routed tree of
``flow-9`` spread 37.4 ps at SS, so the bound was set to 20 ps (``flow-10``):
33.0 ps at SS and 21.3 ps at FF, with 727 fewer hold buffers. See Open below.

**Hold at FF.** ``signoff-10`` found one input path 1.1 ps short at FF::

  fail hold/func/FF: -0.001104 ns (at least 0), scan_in[14] to u_pipe0.u_rsqrt.u_correction.aligned_1[2]$_DFF_P_/SI; 1 of 52510 endpoints miss

The flow had read the same path at +1.2 ps, and ``signoff-9`` had passed with
+0.9 ps on an APB input, so the flow's extraction sits a few ps on the
optimistic side for port paths at FF. The flow now repairs hold to a margin
of 5 ps (``flow-11``), which costs 4,262 more hold buffers than ``flow-10``
and gives +2.1 ps at FF in ``signoff-11``.

**Outline.** The freeze netlist holds 17,432 um2 of cells after the scan
swap, and the outline of the first synthesis put it at 67.3%. The outline now
follows the freeze netlist at 66.04% (``rtl_freeze.rst``).

Review findings
---------------

R2, SRAM power. The run-time macro views carry no internal power or leakage,
and sign-off adds the specification's figure for each macro: 8 x 3.0 + 2 x 2.5
+ 10 x 1.2 + 4 x 1.5 = 47 mW. ``signoff-11`` reports 47.75 mW of macro
power within 161.8 mW at the peak workload (TT, from 5,660 to 6,418 ns of the
workload run):

=================== ==========
Part                mW
=================== ==========
total               161.76
macros              47.75
clock network       22.16
sequential          47.88
combinational       43.97
leakage             0.30
=================== ==========

R3, bump phase and drop. The bumps stand on a 50 um pitch in a 5 x 6
checkerboard, with the outer columns 2.1 um and the outer rows 17.0 um inside
the die edges, 15 a rail, each fed at 15 points on the M9 straps under its
20 um pad. ``scripts/ir_map.py`` gives the worst drop of each 20 um tile from
``signoff-11``'s cell voltages::

  VDD: worst drop in mV per 20 um tile, north at the top, x from 0 at the left
     y \ x     0    20    40    60    80   100   120   140   160   180   200
       280     -   1.7     -   2.8   6.7   6.7   5.1   2.4   3.6   3.6     -
       260     -   3.4     -   5.2   8.5  10.0   9.8   6.4   8.5   9.1     -
       240     -   5.0     -   6.3   7.0   9.8  10.6   9.7   9.0   9.0     -
       220   2.5   5.3   2.6   5.4   6.5   9.6  11.0  11.0   9.9  11.4   2.8
       200     -   5.8     -   5.9   5.4   8.1  10.7  10.9  10.6   9.3     -
       180   4.7   6.6   6.6   7.0   8.3   8.8   9.7  10.5  10.7  11.0   4.1
       160   3.1   3.1   3.6   6.8   9.9  10.0   7.5   6.6   6.8   6.1   4.5
       140   3.7   4.1   6.3   6.2   7.8   8.2   7.8   6.6   5.7   5.5   4.3
       120   5.1   4.6   7.6   7.6   8.3   8.3   6.4   5.3   5.0   4.7   3.1
       100   6.8   7.5   8.1   7.6   5.9   6.6  12.2  10.1   8.8   5.9     -
        80   6.8   7.8   8.0   8.2   7.3   7.8  12.0  10.2   9.2   9.6   3.0
        60     -   6.7     -   6.6   8.6   9.0   8.9   8.8  10.4  10.9     -
        40   2.7   5.8   2.8   7.7   8.0  10.2  10.4   9.1   9.7  11.0   6.3
        20     -   5.2     -   6.1   6.3   9.2  10.8  10.5  11.7  10.0     -
         0     -   3.5     -   6.7   5.4   8.8  10.3  12.5  13.8   8.6     -
  VDD: 13.8 mV worst, 1.97% of 0.7 V, over 267712 cell pins

  VSS: worst drop in mV per 20 um tile, north at the top, x from 0 at the left
     y \ x     0    20    40    60    80   100   120   140   160   180   200
       280     -   1.9     -   7.0   4.6   4.2   5.5   5.6   5.5   3.6     -
       260     -   5.8     -  10.6   4.6   7.2   9.8  10.0   8.7   7.4     -
       240     -   9.5     -  11.0   7.5   9.3  11.0  10.2  11.9   8.0     -
       220   2.9  10.3   2.8   9.1   9.0   9.8  10.1   9.4  10.0   8.3   3.9
       200     -  11.0     -   9.8  10.2   9.8   9.9   7.6  12.1   8.9     -
       180   4.9   9.6   7.0  10.3   8.1   8.0   7.9   9.2  12.3   8.6   3.9
       160   2.9   4.8   5.4   6.2   5.9   5.0   7.5   8.6   6.8   4.3   1.3
       140   3.1   4.0   6.0   5.9   6.0   5.5   6.4   6.8   5.5   3.6   3.2
       120   5.1   4.1   5.7   5.7   6.8   6.3   3.3   3.2   5.8   5.3   3.8
       100   6.8   6.9   7.1   6.7   7.8   7.1   6.6   6.2   8.3   5.7     -
        80   7.6  10.2   6.9  11.4   7.3   7.0   9.0  10.2  10.0   7.2   3.1
        60     -  13.1     -  11.3   7.2   8.2   9.5   9.8  12.1   8.5     -
        40   2.7   9.5   2.9  14.2  10.0   9.2  10.1  10.7   9.8   9.2   3.2
        20     -   7.4     -   9.8  11.7  10.6  10.5   8.5  13.7   8.2     -
         0     -   5.0     -   8.5  10.5  10.5   9.3   6.3   8.3   7.0     -
  VSS: 14.2 mV worst, 2.03% of 0.7 V, over 267712 cell pins

R11, SRAM clock offsets and hold buffers. The clock report of ``flow-11``
(``make clock-report``, run ``checks-5``):

============================= ============== ============== ==============
Figure (ps)                   SS             TT             FF
============================= ============== ============== ==============
clk insertion, min to max     277.3 to 309.2 212.9 to 233.8 175.1 to 197.0
clk register skew             31.9           20.9           21.9
clk skew, 1st to 99th pct.    19.7           13.8           15.0
pclk insertion, min to max    131.2 to 135.8 96.6 to 100.6  77.5 to 82.2
pclk register skew            4.6            3.9            4.7
SRAM clock lead, min to max   43.2 to 71.1   30.6 to 55.5   21.9 to 47.6
============================= ============== ============== ==============

All 34 SRAM clock pins lie inside the 15 to 50 ps window at FF and inside
30 to 100 ps at SS. The flow's hold repair inserted 13,779 buffers (11,998
BUFx2 and 1,781 BUFx4, all named ``holdN``), 4,262 of them for the margin
of 5 ps. Where they sit was not counted. Hold at FF in
``signoff-11`` is +2.1 ps.

Open
----

Register skew at SS is 31.9 ps against the plan's target of 30 ps, with the
1st to 99th percentile at 19.7 ps. The latest registers are the
``g_next_axis[0].held`` registers of the predictor, behind one clock gate
(308 to 309 ps at SS against 302 ps at the 99th percentile), and the earliest
a few of pipeline 0 (277.3 ps). Port skew, which sign-off limits, is 12.8 ps
against 37 ps. The tree builder balances a gated branch only coarsely, so
the fix is a delay on the early leaves or a stronger drive into that branch
after the tree, which we have not tried.

Not checked here: the drop at 1.25 times peak power (only the 2.4% bar at
peak power is judged), and hold at the macros beyond the timing views'
typical-only figures, which sign-off marks as estimates.
