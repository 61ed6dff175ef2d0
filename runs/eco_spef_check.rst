SPEF check of the metal-only ECO (spefchk-0 to spefchk-3)
==========================================================

The metal-only ECO stage writes its own SPEF beside the ECO's DEF. Until
commit ``6f25c27`` that SPEF came out with about a quarter of the flow's wire
and via resistance, because the stage's session reads no Liberty and took the
layer values in the wrong units, and no check noticed. ``make eco-spef-check
ECO_NAME=...`` now compares the ECO's SPEF with the flow's final SPEF of the
base (``scripts/eco_spef_compare.py``), and the stage runs it as its last
step, so that ``eco_metal.rpt`` ends with its verdict.

How the check works
-------------------

A metal-only ECO leaves almost every net as it was, so the extraction of
those nets must give the base's figures again. For each net the check sums
the ``*RES`` values (total resistance) and the one-node ``*CAP`` entries
(ground capacitance). Two-node entries are coupling and are left out. Both
files are read in their own ``*R_UNIT`` and ``*C_UNIT`` and through their own
name maps, which differ between the flow's SPEF and the stage's.

Nets are left out when the ECO touched them: those of the change list, and
any other net whose pins or cells differ between the two SPEFs (which fails
the check, since the change list should name every such net). Nets beside the
change are left out too, because the new wiring moves their parasitics. A net
is a neighbour when one of its shapes in the ECO's DEF comes within 10 tracks
of a changed net's wiring, old (base DEF) or new (ECO DEF), at the wider
pitch of the two layers (0.36 um on M1 and M3, 0.64 um on M6 and M7), and on
the same layer or up to five layers above or below. Ten tracks is the
extractor's lateral coupling context and five levels its vertical context,
both at their defaults as the flow and the stage run them.

The check fails when a compared net differs by more than 1% in either
figure, when fewer than 90% of the base's nets are compared, when a net
outside the change list is in one SPEF only, and when anything cannot be
read: a missing file, a line it does not understand, an empty name map, a
unit other than ``OHM``, ``KOHM``, ``PF`` or ``FF``, a via or layer that the
technology LEF does not give, or a net of the SPEFs that the ECO's DEF lacks.

The adjacent layers were not enough
-----------------------------------

The first version left out only nets on the same or an adjacent layer
(``spefchk-0``). On the good SPEF it compared 119,767 nets and failed on the
ground capacitance of 55 of them, by up to 12.2% (``u_nbr._04046_``, 0.0591
fF in the base and 0.0664 fF in the ECO). Every one of the 55 lies directly
under or over new wiring two to five layers away, mostly M2 and M3 wires
under the trial's long M5 to M7 routes, which is the extractor's vertical
context at work. With five layers each way the check leaves out 6,199 nets
in place of 4,542 and still compares 95% of the base's.

Runs
----

``flow-33c`` is ``make final LAYOUT_CORES=4`` in a scratch checkout of
release 1.2 (``36cc326``). It took 8 min 10 s after synthesis, and its DEF,
netlist and SPEF have the checksums of ``flow-33`` in the release record.
``make eco-trial-stage`` then ran the trial ECO ``list_drop`` on it twice:
``eco-trial-7`` with the stage as checked out, whose outputs script still has
the old units, and ``eco-trial-8`` with the outputs script of ``6f25c27`` put
in as an uncommitted change. Both stages took 71 s and wrote the same DEF and
netlist (SHA-256 ``edfbd49a`` and ``1e5caa33``). Their SPEFs differ
(``e5d20da8`` for ``eco-trial-7``, ``980b9489`` for ``eco-trial-8``). The
faulty folder was kept aside, and the check ran from the project's checkout
with ``ECO_SPEF_DIR`` and ``ECO_BASE_DEF`` set to those folders, 38 s each.

=============================================== ================= =========================
Figure                                          spefchk-1         spefchk-2
                                                (eco-trial-8)     (eco-trial-7, old units)
=============================================== ================= =========================
nets in the base's and the ECO's SPEF           124,333; 124,345  124,333; 124,345
left out as changed                             37                37
left out as neighbours                          6,199             6,199
compared                                        118,110           118,110
nets over 1% in resistance                      0                 118,105
worst resistance difference                     0.46% (net8470)   96.9% (``_1557_``)
nets over 1% in ground capacitance              0                 15
worst ground capacitance difference             0.00%             29.2% (``_0603_``)
verdict                                         PASS              FAILED
=============================================== ================= =========================

From ``spefchk-1``::

    eco-spef-check: left out as changed: 37 nets (37 in the change list, 0 others with other pins or cells)
    eco-spef-check: left out as neighbours: 6199 nets within 10 tracks (0.36 to 0.80 um by layer) of the changed nets' wiring, on the same layer or up to 5 above or below
    eco-spef-check: compared: 118110 nets (at least 111900 needed)
    eco-spef-check: resistance: 0 nets differ by more than 1.0%
    eco-spef-check:   net8470: base 1645 ohm, ECO 1637 ohm, 0.46%
    eco-spef-check: ground capacitance: 0 nets differ by more than 1.0%
    eco-spef-check:   u_pipe0._24844_: base 0.1866 fF, ECO 0.1866 fF, 0.00%
    eco-spef-check: PASS, no compared net differs by more than 1.0%

From ``spefchk-2``::

    eco-spef-check: compared: 118110 nets (at least 111900 needed)
    eco-spef-check: resistance: 118105 nets differ by more than 1.0%
    eco-spef-check:   _1557_: base 71 ohm, ECO 2.174 ohm, 96.94%
    eco-spef-check: ground capacitance: 15 nets differ by more than 1.0%
    eco-spef-check:   _0603_: base 0.3431 fF, ECO 0.2431 fF, 29.17%
    eco-spef-check: FAILED, 118105 nets differ in resistance by more than 1.0%, worst _1557_ by 96.9%; 15 nets differ in ground capacitance by more than 1.0%, worst _0603_ by 29.2%

The five compared nets that pass in ``spefchk-2`` have the same resistance
in both files: two input ports with none, and three nets of 19 to 28 ohms
(a count on the same files outside the check). The 15 nets of ground capacitance
have exactly 0.1 fF less in the faulty SPEF, which the old units must also
explain, but this was not traced.

``spefchk-3`` is ``make eco-metal`` in the project's checkout with the check
hooked in, on the base of ``flow-33c`` and the change list of
``eco-trial-8``. It wrote the same DEF and SPEF as ``eco-trial-8``, the
check passed with the figures of ``spefchk-1``, and the stage's report ends
with ``spef check: PASS, no compared net differs by more than 1.0%``. The
whole target took 1 min 40 s.

The test on fixtures
--------------------

``make eco-spef-test`` (``spefchk-t1``) rebuilds the fixtures in
``tests/eco_spef`` with their generator, requires them to equal the committed
ones, and runs six cases. The fixtures are eight nets written by hand after
nets of the real files, with the base's SPEF in ohms and pF and the ECO's in
kOhm and fF under another name map. The pair as written passes with five
nets compared, one changed net and one new net left out, and one neighbour
0.216 um from the new wire left out although its capacitance moved by 5%.
The copy with the clock net at a quarter of its resistance fails (``worst
clknet_4_3_0_clk by 75.0%``), and so do a ``*R_UNIT`` of ``MOHM``, a
``*RES`` line with a node too many, a missing ECO SPEF and a floor of six
compared nets. With the tolerance set to 100% in a scratch copy of the
script, the test itself failed on the quarter case (5 passed, 1 failed).

On the 1.3 base
---------------

``eco-trial-9`` is ``make eco-trial-stage`` on ``flow-34``, the first layout
at 689.7 ps. The stage rerouted 34 nets with 14 spares and no other net or
cell changed, and then the check failed it (``spefchk-4``): of 118,863 nets
compared, three differed in resistance.

===========================  ===========  ==========  ==========
Net                          flow's SPEF  stage SPEF  difference
===========================  ===========  ==========  ==========
``u_pipe0._18099_``          62.27 ohm    120.5 ohm   93.6%
``g_pipe1.u_pipe1._11270_``  256.6 ohm    200.0 ohm   22.1%
``u_pipe0._15829_``          187.0 ohm    184.0 ohm   1.6%
===========================  ===========  ==========  ==========

Their wiring is the same text in both DEFs. Each has small patches (``RECT``)
from the router, and ``u_pipe0._18099_`` is a three-pin net whose total
capacitance is equal in both SPEFs while its resistor network differs: three
resistors in the flow's SPEF, four in the stage's. Three extractions in
scratch sessions found where it comes from:

- the base DEF, extracted in a session that reads the Liberty first, as the
  flow's stages do: 62.27 ohm, the flow's value
- the same after the router's rule check, which the stage runs ahead of
  extraction: 62.27 ohm
- the stage's own DEF, extracted in a session that reads the Liberty first:
  62.27 ohm

So the difference is the stage's session, which read no Liberty and set the
units by command in its place (``6f25c27``), and not the ECO's wiring. The
stage now reads the slow Liberty before extraction, as the flow's stages do,
in place of setting the units (``flow/eco_metal_outputs.tcl``). Run again on
the same change (``eco-trial-10``, ``make eco-metal``), the check passes:
118,863 nets compared, 5,211 neighbours and 34 changed nets left out, worst
resistance ``g_pipe1.u_pipe1._11270_`` at 0.23% and worst ground
capacitance 0.00% (``spefchk-5``).

The sign-off command's own extraction of the base reads this net with four
resistors too, but its extraction differs from the flow's on most nets, so it
cannot serve as the reference.

Left open
---------

Coupling capacitance is not compared, nor are the changed nets and their
6,199 neighbours, so a fault confined to the new wiring would pass. The
0.46% on ``net8470``, 76 um from the nearest changed wiring, was not
looked into. CI runs ``make eco-spef-test`` from ``2d2c7fe`` on.

Commands
--------

::

    cd /work/wt12 && make final LAYOUT_CORES=4                      # flow-33c
    make eco-trial-stage LAYOUT_CORES=4                             # eco-trial-7
    cp -a build/eco/list_drop build/eco_list_drop_old_units
    git show 6f25c27:flow/eco_metal_outputs.tcl > flow/eco_metal_outputs.tcl
    make eco-trial-stage LAYOUT_CORES=4                             # eco-trial-8

    cd /work/wt-spef
    B=/var/cache/ripple_fpe/wt12
    make eco-spef-check ECO_SPEF_DIR=$B/eco/list_drop \
      ECO_BASE_DEF=$B/flow/results/asap7/ripple_fpe/base/6_final.def      # spefchk-1
    make eco-spef-check ECO_SPEF_DIR=$B/eco_list_drop_old_units \
      ECO_BASE_DEF=$B/flow/results/asap7/ripple_fpe/base/6_final.def      # spefchk-2
    make eco-metal ECO_NAME=list_drop ECO_CHANGES=$B/eco_trial/list_drop/changes.tcl \
      ECO_BASE_DEF=$B/flow/results/asap7/ripple_fpe/base/6_final.def      # spefchk-3
    make eco-spef-test                                                    # spefchk-t1
