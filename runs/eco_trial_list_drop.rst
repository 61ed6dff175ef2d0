Trial ECO list_drop on the 1.2 base (eco-trial-1 to eco-trial-6, eco-sign-1 to eco-sign-6)
================================================================================================

This is a trial of the metal-only ECO flow, not a change of the product.
No specification asks for it, and it stays out of ``make signoff`` and CI.
Its patches are in ``eco/trial/list_drop`` and ``make eco-trial`` carries
it through the flow on whatever base layout the checkout builds.

The change
----------

The first hit that a neighbor list drops, the one that sets the list's
overflow flag, also raises the ``predict_sat`` error event one cycle later,
so that ERROR bit 6 shows a full list without a read of the count words.
The RTL patch adds a register in the neighbor unit (east, in the lane
tails) that ORs both pipelines' events, and an OR into the control unit's
event logic (west band). The bench patch follows the specification patch:
the reference model raises the event only when a list's flag goes from
clear to set, and eight steps appended to the ``registers`` run check none
at exactly 128 hits, one at a sweep's first and last pair, write-1
clearing, and no second event from a full list after the bit is cleared.
The product's twelve runs stay, since sign-off allows twelve at most. With
all three patches every run passes in both simulators (24 of 24). Without
the RTL patch ``registers`` fails at step 2, and with an earlier RTL patch
that raised the event on every dropped hit the steps then in a run of their
own failed at steps 6 and 8.

Derivation and spares
---------------------

``make eco-trial-stage`` copies the project, applies the patches,
synthesizes the copy (35 s) and derives the gate-level change
(``scripts/eco_derive.py``, 41 s). Of 28,412 compare points one register
changed, ``u_ctrl.event_pending[4]``, and one is new, ``u_nbr.list_drop``.
The changed register is patched at one pin of an existing gate in place of
a rebuilt cone of four cells. The self-check applies the change list to the
base netlist and matches every compare point on 16,384 fresh patterns. The
run that stands is ``eco-trial-5`` (commit ``36cc326``, layout ``flow-33``),
which is ``eco-trial-4`` (commit ``00b6069``) with one spare buffer more for
hold (below).

======================= ========== ======================= ===========================================
New cell                Kind       Spare, place (um)       Cells it joins (Manhattan distance)
======================= ========== ======================= ===========================================
east, tail 1, 1         AO21       c218, (186.6, 104.9)    two neighbor unit cells, 4.4 and 4.0 um
east, tail 1, 2         AO21       c197, (178.5, 105.2)    a neighbor unit cell, 4.9 um
east, tail 1, 3         AO21       c196, (176.0, 106.2)    a neighbor unit cell, 15.6 um
east, tail 0, 1         AO21       c224, (189.8, 154.0)    a count register, 6.7 um; a gate, 13.6 um
east, tail 0, 2         AO21       c223, (181.8, 154.0)    a neighbor unit cell, 6.9 um
east, tail 0, 3         AO21       c237, (197.9, 154.3)    a neighbor unit cell, 9.6 um
east, OR and reset      OA21       c222, (192.5, 137.6)    an accumulator cell, 0.6 um; the tails'
                                                           AO21s, 47.8 and 22.1 um
east, ``list_drop``     SDFHx1     c222, (190.7, 137.3)    its OA21, 2.1 um
west, event OR          NAND2      c048, (52.8, 138.1)     a predictor cell, 12.4 um; the control
                                                           unit's gate, 11.7 um
======================= ========== ======================= ===========================================

Eight gates of three kinds and one spare flop. The east piece lies in the
lane tails between both pipelines' neighbor logic, and the west piece beside
the control unit. The flop's output crosses the block to the NAND through
three spare BUFx2 (c177, c139 and c095), 36.4, 33.7 and 41.4 um apart. In
``eco-trial-3`` that net had no buffer and 146.1 um of wire, and sign-off
read 0.40 ns of slew at the flop's output and 0.42 ns at the NAND's input at
SS against the 0.32 ns limit (``eco-sign-3``). The derivation now gives a
spare buffer to every 50 um of a new net that runs to one load, and fails
when no free buffer lies on the way (seen with a span of 1 um: ``no free buf
spare within 1 um on the way of net eco_0``).

A spare buffer, c263 at 3.1 um from the scan flop
``g_pipe1.u_pipe1.u_rsqrt.u_correction.fraction_1[10]``, stands ahead of
that flop's scan input since ``eco-trial-5``, for hold at FF (below). The
derivation takes such pins from ``eco/trial/list_drop/delay_pins.txt``
(``--delay-pins``), picks the nearest free spare buffer within the 20 um
reach, and fails on a pin that names no cell (``delay pin no_such_cell/A: no
such cell in the base``) or one that the change list already moves (``delay
pin u_ctrl._1211_/B1 is already changed by the change list, which is not
handled``), both seen.

The first derivation (``eco-trial-1`` and ``eco-trial-2``, uniform random
patterns, 4,096 of them) took six gates. It reused a base net that equals
the needed wide OR except when all 13 of its inputs are low, which uniform
patterns show once in 8,192, and sign-off's equivalence found the
difference (below). The derivation now gives four words of five leaves
biased to 1/16, 15/16, 1/64 and 63/64, and its self-check with those
patterns rejects the first change list (``self-check: 1 compare points
differ after the change, such as u_nbr.list_drop$_SDFF_PP0_``).

The picker fails when no free spare of a kind lies within reach. With a
reach of 1 um on the same base it stopped with ``eco_derive: no free nand
spare within 1 um of the cells that new nand cell 1 joins``, and the
self-check stopped on a change list with one pin moved to the wrong net.

The metal-only stage
--------------------

The stage (``make eco-metal``) read the released ``6_final.def``, applied
74 changes on 37 nets, held every other net as special wiring, routed the
37 nets on M2 to M7 and spliced their wiring back. From the report of
``eco-trial-5``::

    eco_metal: rule check: 0 violations (0 in the base), 0 on changed nets
    cells: 258544 in the base, 0 added, 0 removed, 0 resized, 0 moved, 0 re-oriented, 0 status changed, 0 otherwise changed
    special nets: 2 entries (4622486 characters of text), unchanged
    nets: 124628 in the base, 124641 in the result; 37 of the change list, 37 of them with new wiring; 0 others changed
    stage time 58 s

No net outside the patch changed its wiring. The 37 nets are the 13 new
ones (nine cell outputs, three repeater stages and the delay buffer's
output), the twelve tie nets of the clusters whose spares were taken, the
eleven existing nets that the spares now read, and ``_1597_``, which lost
its one load and keeps its driver and no wire. The stage took 58 s
(``eco-trial-4``: 56 s on 34 nets), and the whole of ``make
eco-trial-stage`` (copy, synthesis, derivation, stage) 2 min 28 s, against 6
min 17 s for the base's layout from placement to GDS (``flow-33``).

Equivalence and sign-off
------------------------

Runs ``equiv-eco-1`` and ``equiv-eco-2`` are the project's equivalence job
on the first change list's netlist against the patched RTL, with the
patched synthesis's hints and with the base's. Both ended after about 15
minutes without an answer: the checker's verdict was inconclusive (exit
2), no relation between the registers found (``tools/logs/equivalence.txt``).
An inconclusive run is no pass, and that netlist was in fact wrong (below).
``equiv-eco-3`` ran the job on the final stage's netlist (``eco-trial-5``)
against the patched RTL, with the patched synthesis's hints, in the patched
copy of ``a057a64``. After 13 min 34 s it gave no answer either, with the
same verdict (``tools/logs/equivalence.txt``). It names 436 registers without a partner, 88 of them clock gates, and
25,402 points that differ once registers are paired by name or behaviour.
The same job proves the base's final netlist equal to the unpatched RTL
(``signoff-21``), so the change's one renamed register or its gates keep
the job from pairing the rest; that was not looked into further. The
trial's equivalence rests on sign-off's equiv (6 of 6) and rtl (7 of 7)
checks, and the project's own job stays open for ECO netlists.

The first whole run of the ECO configuration, ``eco-sign-1``, passed
frozen (11 of 11), slack, clocks, electrical, structure, LVS and routing,
and failed equivalence with the patched synthesis::

    FAIL  equiv        5 of 6 items passed, 1553 s
            fail registers: 1 of 24927 registers' next states differ from the synthesised netlist: u_ctrl.event_pending[4]

Its list of unproved points gives the cause: ``only in the final netlist:
spare_c197_flop0``, ``only in the synthesised netlist: u_nbr.list_drop``.
Sign-off pairs registers by name, and a metal-only change cannot rename the
spare flop, so the register that reads the new one could not be compared.
The ECO's reference netlist is now the patched synthesis with each new
register named as the spare flop that holds it (``scripts/eco_reference.py``,
which stops when the spare's name is already in the netlist). It also
failed the design check: the bench patch then added a thirteenth run.

``eco-sign-2`` compared the new register itself and found its next
state different (``fail registers: 1 of 24928 registers' next states
differ from the synthesised netlist: spare_c197_flop0``). That is the wide
OR above, which random patterns had missed. Both runs were stopped after
the failure.

``eco-sign-3``, on ``eco-trial-3``, passed every check it reached, equiv
(6 of 6) and rtl (7 of 7) among them, design and bench with the bench's
checks in the ``registers`` run, frozen, slack and clocks, but failed
electrical on the slew of the long net above. It was stopped before
routing, DRC, mutants, gate simulation, power and drop.

``eco-sign-4``, the whole run on ``eco-trial-4`` (commit ``00b6069``),
passed 28 checks and failed only the record check::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        7 of 7 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ripple_fpe_list_drop: run once with --record, and commit it
    SIGNOFF FAIL ripple_fpe_list_drop (not signed off): 28 passed; failed: record

The goals are cells added, removed, resized and moved, each 0, and power
140.52 mW. Setup is +16.7 ps at SS and hold +1.99 ps at FF (the base has +2.39 ps),
so hold missed the +2 ps floor of 1.2 by 0.01 ps, and the drop is the
base's (1.56% and 1.34% at TT). The goals' note gives ``nets_rerouted =
34``.

Hold at FF
----------

The path under the floor in ``eco-sign-4`` is a port path, from
``scan_in[5]`` through ``input1386`` and ``hold12817`` to the scan input of
``g_pipe1.u_pipe1.u_rsqrt.u_correction.fraction_1[10]``. Its data arrive
0.4 ps earlier than in the base's ``signoff-20`` (0.1892 ns against 0.1896),
although no wire of the path changed: sign-off counts a port's budget from
the register whose clock arrival is nearest the mean, and that register
moved with the change from ``u_load.jw_data[91]`` (0.1520 ns) to a
``fd_delay`` register of pipeline 1 (0.1516 ns). The capture side gained
0.1 ps. A metal-only change cannot move the mean back, so the derivation
now puts a spare buffer ahead of that scan input (``eco-trial-5``). The
next path in the list, register to register in the predictor, has +2.9 ps
and no port budget.

A run of sign-off's timing groups alone on ``eco-trial-5`` (``eco-slack-1``,
``--only timing``, 18 min) read hold +2.89 ps at FF and setup +16.7 ps at SS
in both modes, and ended SIGNOFF PARTIAL with its eight checks passed.

``eco-sign-5``, the whole run of the trial's configuration with
``--record`` on ``eco-trial-5`` (commit ``36cc326``, 42 min 31 s), ended::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        7 of 7 items passed
            note: nets_rerouted = 37, with no bound
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ripple_fpe_list_drop: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every item of frozen reads 0 changes (ports, clock tree, placement, base
layers, pins, pin order, outline, M8, M9, V7, V8), and cells added, removed,
resized and moved are 0. Setup is +16.7 ps at SS and hold +2.89 ps at FF,
in both modes; power 140.52 mW at TT; drop VDD 1.562% and VSS 1.338% at TT;
DRC 0 violations; mutants 96.7%; bench (16 of 16 items) and gate
simulation (24 of 24) pass with the patched bench. Its row is committed in
``runs/signoff.csv`` (commit ``06b33fb``). This run compared no record, as
its record check wrote the row.

``eco-sign-6``, the whole run again without ``--record`` in a fresh patched
copy of commit ``a057a64`` (which holds that row), on the same stage
output, took 45 min 24 s and ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ripple_fpe_list_drop: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the figures of ``eco-sign-5``. The trial's sign-off is passed.

Clocks
------

``make eco-clock-report`` reads the base's and the ECO's DEF back,
extracts both as the stage does and runs the project's clock report on each.
Its first run, ``eco-clocks-1``, read 26.8 ps of skew at SS on the base,
against 28.9 ps from the flow's own SPEF on the same layout. The cause was
the stage's extraction: a session that reads no Liberty took the layer
values of the flow's parasitics file in ohms and farads rather than in the
kit's kOhm and fF, so the wires and vias of its SPEF had about a quarter of
their resistance (184 ohms on one clock leaf net, against 703 in the flow's
SPEF and 723 in sign-off's). Sign-off extracts on its own, so no sign-off
figure was touched, but the SPEF that the stage writes beside the ECO's DEF
was wrong. The stage and the report now set those units first
(``eco-trial-6``: the same change list and the same DEF, byte for byte,
with a new SPEF whose leaf net reads 703 ohms). ``eco-clocks-2`` then reads
the base exactly as the flow's SPEF does:

================================== ================ ================
Figure                             Base             ECO
================================== ================ ================
register skew of clk at SS         28.9 ps          28.5 ps
register skew of clk at FF         29.1 ps          29.1 ps
clk insertion at SS, mean          267.4 ps         267.4 ps
SRAM clock leads at FF             22.5 to 44.6 ps  22.5 to 44.6 ps
hold buffers                       1,158            1,158
================================== ================ ================

The change leaves skew within the 30 ps target and every SRAM lead in its
window. Sign-off's own clock check passed on the ECO (16 of 16, skew 27.1
ps). ``eco-sign-5`` and ``eco-sign-6`` read the DEF and GDS of
``eco-trial-5``; ``eco-trial-6`` rebuilt the GDS from the same DEF by the
same merge, and its digest was not compared with that of the GDS that
sign-off read, which was overwritten.
