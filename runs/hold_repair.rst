flow-12 to flow-23: hold repair at its causes, and the late clock gates
=======================================================================

``flow-11`` met hold at every corner, but with 13,779 hold buffers, 11% of
its 124,738 placed cells. We counted them by the class of path they repair
and found that three quarters sat on scan shift links, and that 4,262 came
from the blanket 5 ps margin that ``flow-10`` had needed. The hold buffers
are now 2,603 (``flow-23``), and every class that could come down has come
down at its cause.

How we counted
--------------

``make hold-report`` runs two scripts. ``scripts/hold_buffers.tcl`` walks
each chain of hold buffers from its head to the loads at its end, and
classes it by those loads (SI pin of a scan flop, SRAM input, register data
pin, clock gate) or by its driver when an input port drives it, directly or
through the flow's port buffer. ``scripts/hold_endpoints.tcl`` times one
corner a session and classes every endpoint the same way. It reads either
the tree as built, before any repair (``4_1_cts_unrepaired.odb``, written by
the tree hook, on placement estimates), or the final layout with its SPEF.

Before: ``flow-11``
-------------------

The tree stage inserted 10,805 hold buffers and global route 2,974. By
class, on the final database:

======================================== =========
Class                                    Buffers
======================================== =========
scan SI links                            5,831
nets feeding an SI link and a register   3,747
registers                                3,702
input ports                              416
SI link and other logic                  46
other logic                              32
SRAM inputs                              5
======================================== =========

Before repair, on placement estimates, the endpoints under the 5 ps margin
were these. Nearly all of them need repair at FF only.

============= =========== ========== ========== ============
Class         Corner      Under 0    Under 5    Worst (ps)
============= =========== ========== ========== ============
scan SI links SS          35         81         -33.2
scan SI links TT          219        1,102      -31.6
scan SI links FF          1,618      4,856      -28.2
registers     SS          0          0          5.7
registers     TT          0          77         1.4
registers     FF          800        3,330      -10.4
input ports   SS          133        157        -33.3
input ports   FF          167        170        -30.5
SRAM inputs   FF          0          1          4.3
============= =========== ========== ========== ============

Causes and fixes
----------------

**Scan links.** The chains were stitched by location after the first
placement, before there was a clock tree, so a link joined two flops on
different leaves about as often as not, and the capture flop's clock could
arrive 20 ps after the launch flop's. Each chain is now reordered on the
built tree (``flow/scan_order.tcl``, in the tree hook, ahead of repair). It
keeps its flops and ports, groups them by clock leaf net, runs the groups
west to east, and within a group goes from the latest clock arrival to the
earliest, so that a link launches no earlier than it captures except where it
crosses to the next leaf. In ``flow-12`` the SI links under the margin at FF
fell from 4,856 to 370, and the tree stage's hold buffers from 10,805 to
5,686.

**The margin.** The 5 ps margin covered the flow's estimates, which against
the final extraction of ``flow-11`` err by under 5 ps at the 99th
percentile in either direction (35,000 endpoints under 30 ps; median 0.0,
99th percentile 4.2 ps on SI links and 4.9 ps on registers). The flow now
repairs to 0 ps on the estimates (``flow-13``: 5,120 buffers), and the router
pads only the ends that miss (``flow-15``: 1,452 buffers). At global route it
had padded ends that met hold narrowly too, which took 3,083 buffers for 52
ends that missed. The ECO stage after routing then repairs hold on its own
extraction to 4.5 ps. That margin is the measured difference: on the ten worst
hold ends at FF, the ECO's session read 1.2 to 2.5 ps more slack than sign-off
(run ``slack-1`` on ``flow-16``, median 2.0 ps), and sign-off then kept
+0.96 ps with an ECO margin of 3 ps.

**Registers.** What is left on registers is mostly the pipelines' delay
lines (``u_fd_delay``, ``u_mr1_delay``, ``u_h2_delay``, ``u_control_*``),
whose stages are shift registers from Q to D with no logic between, so any
clock skew between two stages is hold slack lost. These paths need their
buffers. The skew between stages comes from the tree, and the tree bound and
the late gate branches below are what we could change there.

**Input ports.** Inputs may change at the mean clock arrival (the
specification's minimum input budget is 0), so each input register needs
about 30 ps of delay at FF, two buffers a port. A delay cell would do that in
one. We freed the kit's delay cells HB1xp67 to HB4xp67 for the whole layout
flow in ``flow-21``: the tree builder then took them for the clock tree, the
mean insertion delay at the tree stage rose from 301 ps to 437 ps, and
repair put them on scan links, so we reverted. Freeing them for hold repair
alone was not tried, so this class keeps its buffers (354).

**SRAM inputs.** The SRAM clock leads (21.9 to 47.6 ps at FF in
``flow-11``) already cover the macros' 50 ps input hold: only one SRAM input
was under the margin before repair, and 5 buffers served. The lead window
stays as it is.

After: ``flow-23``
------------------

======================================== ============ ============
Class                                    ``flow-11``  ``flow-23``
======================================== ============ ============
scan SI links                            5,831        350
nets feeding an SI link and a register   3,747        42
registers                                3,702        1,856
input ports                              416          355
other logic and SRAM inputs              83           0
total                                    13,779       2,603
======================================== ============ ============

The tree stage added 1,143 of them, global route 315 and the ECO stage
1,145, the last all on hold at FF.

The late clock gates
--------------------

Register skew at SS was 31.9 ps in ``flow-11`` against the floorplan's
30 ps target. The late side was the predictor's gate of
``g_next_axis[0].held``: the tree builder hung it on a leaf at 235 ps and
built two levels of branch below it, so its 64 flops came at up to 309 ps
against a mean of 291. After the tree, ``flow/gate_balance.tcl`` now finds
every gate whose branch comes more than 12 ps after the registers' mean and
moves its clock pin to an earlier net of the tree, one of its ancestors or of
the twelve tree nets nearest it, whichever brings the branch nearest the mean
without slowing that net's other loads by over 3 ps or taking any of its
flops more than 14 ps from the mean. Where no net serves, a stronger gate of
the same Vt may (``ICGx2`` or ``ICGx3``, which the synthesis list bars so
that the RTL's gates stay as written). In ``flow-23`` it moved six gates and
resized three.

A tighter bound for the tree builder, 15 ps in place of 20, was tried in
``flow-18`` and made things worse: 46.0 ps of skew at SS, 32 ps more
insertion delay and 3,768 hold buffers.

The clock report (``make clock-report``, runs ``checks-5`` and ``checks-7``,
on the final SPEF of each layout) gives, by clock and corner:

==== ====== ======== ===========================================
Run  Clock  Corner   Register skew (ps), insertion min / mean / max
==== ====== ======== ===========================================
11   clk    SS       31.9, 277.3 / 290.6 / 309.2
11   clk    TT       20.9, 212.9 / 223.2 / 233.8
11   clk    FF       21.9, 175.1 / 186.6 / 197.0
11   pclk   SS       4.6, 131.2 / 133.3 / 135.8
11   pclk   TT       3.9, 96.6 / 98.7 / 100.6
11   pclk   FF       4.7, 77.5 / 80.2 / 82.2
23   clk    SS       27.8, 276.1 / 289.8 / 303.9
23   clk    TT       27.1, 205.9 / 222.5 / 233.0
23   clk    FF       30.1, 166.5 / 185.9 / 196.6
23   pclk   SS       4.5, 130.9 / 133.3 / 135.3
23   pclk   TT       4.1, 96.5 / 98.6 / 100.6
23   pclk   FF       4.7, 77.4 / 80.1 / 82.1
==== ====== ======== ===========================================

Skew at TT and FF rose, because the gate of ``u_nbr.g_pipe[1].g_slot[15]``
moved two levels up is judged at SS alone: its branch came 10 ps early at
SS on the tree's estimates, and is the earliest at FF, 19.6 ps before the
mean. The target is set at SS, and hold at FF is
repaired on the final tree, so we left it.

Runs
----

The runs were built in a second checkout of the project, one change at a
time, each from the same netlist.

========= ================================================ ========== ===========
Run       Change                                           Hold       SS skew
                                                           buffers    (ps)
========= ================================================ ========== ===========
flow-12   scan chains reordered on the tree, 5 ps margin   5,686 at   ..
                                                           the tree
flow-13   hold margin 0 on the estimates                   5,120      ..
flow-14   late gates moved up (ancestors, late side)        5,120      27.3
flow-15   padding only where hold misses, gates kept        1,452      ..
          within 12 ps on both sides
flow-16   ECO stage at 3 ps                                1,891      30.3
flow-17   ECO at 4.5 ps, stronger gates                    2,640      29.2
flow-18   tree bound 15 ps                                 3,768      46.0
flow-19   tree bound 20 ps, gates within 14 ps             2,607      27.6
flow-20   nearby tree nets, 3 ps slowdown                  2,624      27.5
flow-21   delay cells freed in the layout flow             stopped at ..
                                                           the tree
flow-22   ``flow-20`` rebuilt in the project's own         2,624      27.5
          build folder
flow-23   the reorder's port fix (below)                   2,603      27.8
========= ================================================ ========== ===========

What failed on the way
----------------------

The project checks of ``flow-22`` (run ``checks-6``) failed twice: the
equivalence of the final netlist with the RTL ended inconclusive after 14
minutes, and the capture test found 19 mismatches. The clock-tree database
before repair, with the gate balance on and the reorder off, proved
equivalent in 30 s, and with the reorder on it did not finish. The reorder
had moved the first buffer behind each chain's old last flop to the new last
flop, and where repair had put a buffer there that also drove the old last
flop's functional loads, those loads followed. Only the pin next to the port
moves now (commit ``79e2843``), and ``flow-23`` proved equivalent in 32 s and
passed the capture test.

Cells, power and slack
----------------------

Whole sign-off runs ``signoff-11`` (``flow-11``, commit ``a590e93``) and
``signoff-13`` (``flow-23``, commit ``572de52``):

=============================== =============== ===============
Figure                          ``signoff-11``  ``signoff-13``
=============================== =============== ===============
placed cells                    124,738         113,460
cell area (um2)                 19,310          18,466
wire length (um)                867,748         916,317
setup slack at SS (ps)          +17.5           +18.1
hold slack at FF (ps)           +2.1            +2.3
peak-workload power (mW)        161.8           159.4
=============================== =============== ===============

The two power figures come from different windows, since the peak window
moved into the clearing pass between the runs (``tests/README.rst``), so
they do not measure the hold buffers alone. In ``signoff-13`` the 2,603 hold
buffers draw 0.87 mW of the 112.4 mW of the cells (sign-off's power by
instance). The same sum was not taken on ``signoff-11`` before its folder
was emptied. Wire length rose by 5.6%: within each clock leaf the chains now
go by arrival rather than by place.
