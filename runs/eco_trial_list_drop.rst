Trial ECO list_drop on the 1.2 base (eco-trial-1, equiv-eco-1)
================================================================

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
clear to set, and a new run ``list_drop`` checks none at exactly 128 hits,
one at a sweep's first and last pair, write-1 clearing, and no second event
from a full list after the bit is cleared. With all three patches every run
passes in both simulators (26 of 26). Without the RTL patch ``list_drop``
fails at step 2, and with an earlier RTL patch that raised the event on
every dropped hit it fails at steps 6 and 8.

Derivation and spares
---------------------

``make eco-trial-stage`` (run ``eco-trial-1``, layout ``flow-33`` at commit
``494af9a``) copied the project, applied the patches, synthesized the copy
(35 s) and derived the gate-level change (``scripts/eco_derive.py``, 28 s).
Of 28,412 compare points one register changed, ``u_ctrl.event_pending[4]``,
and one is new, ``u_nbr.list_drop``. The changed register is patched at one
pin of an existing gate in place of a rebuilt cone of four cells. The
self-check applied the change list to the base netlist and matched every
compare point on 4,096 fresh random patterns.

======================= ========== ======================= ===========================================
New cell                Kind       Spare, place (um)       Cells it joins (Manhattan distance)
======================= ========== ======================= ===========================================
east, tail 1, 1         AO21       c218, (186.6, 104.9)    two neighbor unit cells, 4.4 and 4.0 um
east, tail 1, 2         AO21       c197, (178.5, 105.2)    a neighbor unit cell, 4.9 um
east, tail 0, 1         AO21       c224, (189.8, 154.0)    a count register, 6.7 um; a gate, 13.6 um
east, tail 0, 2         AO21       c223, (181.8, 154.0)    a neighbor unit cell, 6.9 um
east, OR and reset      OA21       c197, (178.9, 105.2)    a pipeline 1 cell, 4.2 um; the tail 0 AO21,  
                                                           51.8 um
east, ``list_drop``     SDFHx1     c197, (177.1, 104.9)    its OA21, 2.1 um
west, event OR          NAND2      c048, (52.8, 138.1)     a predictor cell, 12.4 um; the control
                                                           unit's gate, 11.7 um
======================= ========== ======================= ===========================================

Six gates of three kinds and one spare flop. The east piece lies in the
lane tails beside both pipelines, and the west piece beside the control
unit. The flop's output crosses the block to the NAND, 159.6 um of wire.

The picker fails when no free spare of a kind lies within reach. With a
reach of 1 um on the same base it stopped with ``eco_derive: no free nand
spare within 1 um of the cells that new nand cell 1 joins``, and the
self-check stopped on a change list with one pin moved to the wrong net.

The metal-only stage
--------------------

The stage (``make eco-metal``) read the released ``6_final.def``, applied
44 changes on 21 nets, held the other 124,614 nets as special wiring, routed
the 21 nets on M2 to M7 and spliced their wiring back. From its report::

    eco_metal: router: 0 violations left, 17754 more between held wires and the spacing obstructions alone
    eco_metal: rule check: 0 violations (0 in the base), 0 on changed nets
    cells: 258544 in the base, 0 added, 0 removed, 0 resized, 0 moved, 0 re-oriented, 0 status changed, 0 otherwise changed
    special nets: 2 entries (4622486 characters of text), unchanged
    nets: 124628 in the base, 124635 in the result; 21 of the change list, 21 of them with new wiring; 0 others changed
    stage time 68 s

No net outside the patch changed its wiring. The net ``_1597_`` that lost
its one load keeps its driver and no wire. The stage took 68 s, against
6 min 17 s for the base's layout from placement to GDS (``flow-33``).

Equivalence and sign-off
------------------------

``eco-trial-2`` ran the stage again on the same change list with the
stage's later commits (``a9be8a9``). It gave the same counts, 0 violations
and 0 other nets changed, in 79 s. Its layout is the one signed off below.

Runs ``equiv-eco-1`` and ``equiv-eco-2`` are the project's equivalence job
on the ECO's netlist against the patched RTL, with the patched synthesis's
hints and with the base's. Both ended after about 15 minutes without an
answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The new register sits on the spare flop ``spare_c197_flop0`` under that
name, and the checker found no partner for 436 registers. An inconclusive
run is no pass, so the ECO's netlist rests on sign-off's own equivalence
checks (``equiv`` against the patched synthesis and ``rtl`` against the
patched RTL) in the ECO configuration's whole run ``eco-signoff-1``.

The first whole run of the ECO configuration, ``eco-signoff-1``, passed
frozen (11 of 11), slack, clocks, electrical, structure, LVS and routing,
and failed equivalence with the patched synthesis::

    FAIL  equiv        5 of 6 items passed, 1553 s
            fail registers: 1 of 24927 registers' next states differ from the synthesised netlist: u_ctrl.event_pending[4]

Its list of unproved points gives the cause: ``only in the final netlist:
spare_c197_flop0``, ``only in the synthesised netlist: u_nbr.list_drop``.
Sign-off pairs registers by name, and a metal-only change cannot rename the
spare flop, so the register that reads the new one could not be compared.
The run was stopped there. The ECO's reference netlist is now the patched
synthesis with each new register named as the spare flop that holds it
(``scripts/eco_reference.py``, which stops when the spare's name is
already in the netlist), and the ECO configuration compares the layout with
it. The second whole run is ``eco-signoff-2``.

