The APB side's view of the core reset, release 1.5 (sweep-old-1 to signoff-30)
==============================================================================

Release 1.4 made each reset act at the first edge of its own clock by ORing
the pin into the output of its synchronizer's second stage. The APB side's
view of the core reset, ``u_core_reset_seen``, was a third instance of that
synchronizer, so ``rst_n`` reached the ``pclk`` registers of ``fpe_apb``
without a register between: ``reset_seen_d1``, ``error``, ``apb_slverr``,
``refused``, the hold gate and hold registers, ``cmd_request``,
``clearing`` and ``irq``. ``rst_n`` is asynchronous to ``pclk``, and the
paths from the pin to these registers differ in length. A fall shortly
before a ``pclk`` edge then reached some of them before the edge and others
after it. A queued command could be consumed by the core reset without
ERROR.dropped, and a START cut by the reset could be lost without trace or
refused without a count.

Mend
----

``u_core_reset_seen`` is now an ``fpe_sync`` of ``~rst_n`` (commit
``7d7b3ec``), two stages for assertion and release alike, as the view was in
1.3. ``rst`` and ``prst`` still act at the first edge of their own clock. A
START taken while the synchronizer shows no core reset yet is queued and then
reported by ERROR.dropped. STATUS.core_reset now reads 1 from the second
``pclk`` edge after the fall (the interface description, STATUS).

Sign-off listed ``rst_n`` as one crossing of the scheme ``other``, taken on
its reason, so the crossings check passed over the fault. The pin now has a
``synchroniser`` entry for its path to ``u_core_reset_seen.stage1``, and its
``other`` entry names only the core units and ``u_core_reset_sync`` as
targets. ``presetn``'s entry names only ``u_apb`` and ``u_apb_reset_sync``.
A raw reset pin reaching a register of the other domain is then an unlisted
crossing (commit ``b4e47ce``).

Tests
-----

``make reset-sweep`` (``tests/resets/reset_sweep.rst``) synthesizes the top
level with the core units as black boxes to RVT cells, writes an SDF at TT
with ideal wires, and drops ``rst_n`` at every picosecond from 0 to 400 ps
before a ``pclk`` edge, with a START queued (case A) and inside a START's
transfer (case B), for ``PIPES`` 2 and 1. Of 401 falls in each case:

======================================== ========================== ==========================
Outcome                                  RTL of 1.4 (``fb4e74a``,   mended RTL (``7d4e1d5``,
                                         ``sweep-old-1``)           ``sweep-main-1``)
======================================== ========================== ==========================
A, ERROR.dropped not set                 53 (t 40 to 92 ps)         0
A, dropped set without IRQ bit 2         19 (t 93 to 111 ps)        0
B, taken, loss not reported              7 (t 40 to 46 ps)          0
B, answered without error, nothing kept  21 to 23 (t 47 to 69 ps)   0
B, refused without a count or IRQ bit 2  65 to 67 (t 68 to 134 ps)  0
allowed                                  329 (A), 306 (B)           401 (A), 401 (B)
======================================== ========================== ==========================

The ranges differ by one or two falls between the two sizes. No START was
seen both refused and taken. On the mended RTL every START of case B is
taken and reported by ERROR.dropped, since the fall reaches the APB side two
edges later.

``cross-2a`` ran the crossings check alone with the new entries on release
1.4's layout, rebuilt at ``fb4e74a`` (``base38-2``, its views equal to the
committed ones): 8 of 9 items, with 150 crossings from ``rst_n`` into
``u_apb`` unlisted, the first ``u_apb.u_hold_gate.u_icg.ENA``. On the mended
layout (``cross-2b``, ``flow-39``) it passed 9 of 9, the synchroniser entry
with 1 crossing, ``other`` for ``rst_n`` with 507 and for ``presetn`` with
298.

The bench passed 16 of 16 items with the mended RTL (``bench-rtl-3``), and
the directed reset bench passed on both sizes in Verilator and the simulator
(``rb-main-2``).

Layout
------

The RTL change needs a new layout, since it removes the OR gate of
``u_core_reset_seen`` and its fan-out. ``flow-39`` ran the flow of 1.4 on the
mended RTL. Its whole sign-off run (``signoff-29``, with ``--record``) passed
28 checks and failed one item of the electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Port buffering had put a buffer on ``rst_n`` before global placement, as on
``flow-38``, but timing-driven global placement rebuffered the port's net and
left an AND gate and an inverter on the port itself (``3_3_place_gp.odb``:
``_1608_/B`` and ``rebuffer5678/A``), and no later stage put a buffer back. A
hook after global placement (``flow/port_buffers.tcl``, commit ``e9dc3d4``)
now gives each input port that drives anything but one buffer or inverter a
buffer back. On ``flow-40`` it restored ``rst_n``'s alone, 3.6 um from the
pin, and the electrical check passed (``signoff-30``).

That first hook also marked every input port's net don't-touch. The ECO
stage could then no longer rebuffer ``scan_in[2]``, whose port buffer global
placement had put 138 um from its pin, and the project's timing model check
failed at FF on that port (``checks-14``):

.. code-block:: text

   FAIL FF port arcs: 620 slacks, worst setup difference -4.7 ps (scan_in[2]),
        worst hold difference +5.6 ps (scan_in[2]), tolerance 5 ps
     scan_in[2] hold slack 89.1 ps through the view, 83.4 ps flat

On ``flow-39`` the ECO stage had put a buffer near that pin, and the check
passed with at most 4.3 ps (``checks-13``). The hook now holds only the net of
a port whose buffer it puts back (commit ``0eb436b``), and ``flow-41`` ran
with it in a second checkout. Its whole run (``signoff-31``) passed every
check, and the project checks passed (``checks-15``), but hold at FF read
+1.9 ps, under the block's +2 ps floor:

.. code-block:: text

   hold/func/FF  0.0019 ns
   g_pipe1.u_pipe1.u_control_34.g_stage[2].held[6]$_DFF_P_/QN
     -> g_pipe1.u_pipe1.u_control_34.g_stage[3].held[6]$_DFF_P_/D
   launch 150.2 ps through g_gate[31], capture 178.4 ps through g_gate[32]

The ECO stage had ended at +4.64 ps on its own extraction, so it read that
end at least 2.7 ps better than sign-off, where the margin of 4.5 ps was set
from a gap of 1.2 to 2.5 ps (``slack-1``). The margin is now 5.5 ps (commit
``e6ce094``). ``flow-42`` (a third checkout) ended the ECO stage at +5.61 ps
with 498 cells added against 371, and sign-off read hold +2.1 ps and setup
+17.1 ps (``slack-42``). The extra hold buffers cost 0.02 mW: power 150.48
mW and logic energy 70.74 pJ against 150.46 mW and 70.72 pJ on ``flow-41``
(``power-42``), under the 70.9 pJ goal.

Against 1.4, in the whole runs and project checks of each layout:

============================== ========================= =========================
Figure                         1.4 (``flow-38``,         1.5 (``flow-42``,
                               ``signoff-27``)           ``signoff-32``)
============================== ========================= =========================
synthesized cells              107,965                   109,091
setup at SS                    +17.1 ps                  +17.1 ps
hold at FF                     +2.5 ps                   +2.1 ps
power, peak window             149.54 mW                 150.48 mW
logic energy, at most 70.9 pJ  70.12 pJ                  70.74 pJ
drop at TT, VDD and VSS        1.62%, 1.56%              1.29%, 1.55%
register skew at SS            25.1 ps (``checks-12``)   22.0 ps (``checks-16``)
SRAM clock leads at FF         25.1 to 44.5 ps           19.3 to 44.9 ps
hold buffers                   1,115                     1,066
SLVT share                     26.68% of 120,881         26.40% of 121,696
spare clusters, reach          246, 16.01 um             265, 15.98 um
============================== ========================= =========================

Synthesis gives 1,126 more cells for the same function but one gate, which
is not traced. The layouts of one RTL and flow scatter by more than the
change: logic energy read 70.10, 69.97, 70.72 and 70.74 pJ on ``flow-39`` to
``flow-42``.

What was not checked
--------------------

The sweep models no metastability, runs one phase between the clocks at TT,
takes no wire delays, and sweeps only the fall of ``rst_n``. On the mended
RTL it sees only the taken-and-dropped outcome of case B, so its check of
the refused outcome was seen only on 1.4's RTL. The
release of ``rst_n`` against ``pclk`` was not swept. The port buffer hook
was seen to restore ``rst_n`` alone, and to restore nothing on a database
that already had every buffer. The ECO stage's hold margin rests on two
measured gaps (``slack-1`` and ``flow-41``), and on ``flow-42`` sign-off
keeps 2.1 ps, 0.1 ps over the floor.
