eco-metal-1 to eco-metal-3: the metal-only ECO stage
====================================================

A metal-only ECO keeps every cell of a released layout where it is and
changes only the signal metals and their vias. ``make eco-metal`` takes the
release's final DEF and a change list (``eco_net``, ``eco_disconnect`` and
``eco_connect``, as the spare cells' contract defines them) and writes a new
final layout under ``build/eco/NAME``::

  make eco-metal ECO_NAME=NAME ECO_CHANGES=LIST [ECO_BASE_DEF=DEF]

``ECO_BASE_DEF`` defaults to the flow's own ``6_final.def``, and the SDC and
netlist beside it are taken as ``ECO_BASE_SDC`` and ``ECO_BASE_NETLIST``. The
stage runs on four threads. It is not part of ``make signoff`` or CI.

======================= ===================================================
File                    Contents
======================= ===================================================
``6_final.def``         the patched DEF with the changed nets' new wiring
``6_final.gds``         merged with the cells' GDS, as the flow's final stage
``6_final.v``           netlist without tap, fill and decap cells
``6_final.spef``        extraction with the kit's rules, M8 and M9 resistance
                        from ``flow/parasitics.tcl``
``6_final.sdc``         copy of the base's SDC
``eco_metal.rpt``       the stage's report, written last, so that a folder
                        without it holds a failed run
``changed_nets.txt``    each changed net with the pins it lost and gained
======================= ===================================================

How it works
------------

One router session (``flow/eco_metal.tcl``) reads the base DEF, applies the
change list through odb and takes every wire off the nets that the list
names. It writes that state as ``patched.def``. Every other net is then held:
it becomes a special net whose wire shapes and vias are copied one for one
into special wiring, so that the router sees it as fixed and can neither
move nor reroute it. Without that the router moves the neighbours of the
nets it routes. The changed nets are routed globally and in detail on M2 to
M7, the flow's ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``, with pin
access on M1, and the session writes the result as ``scratch.def``.
``scripts/eco_metal_splice.py`` then replaces the changed nets' entries of
``patched.def`` with those of ``scratch.def``. Everything else in the final
DEF is the patched DEF's text, which the layout tool writes line for line as
the base's, apart from its comment line at the head.

A special net keeps no non-default rule. The clock nets' rule doubles their
spacing, and a first version routed a new wire within that spacing of
``clknet_leaf_31_clk`` at two places, which the router's check of the final
DEF reported. The held metal of every net with a non-default rule now also
gets a routing obstruction as wide as the rule's extra spacing (7,744
obstructions on flow-32). These obstructions exist only in the scratch
session. The router's report of that session also lists about 18,000 faults
between held wires and the obstructions alone, which the stage counts apart
and does not judge.

A second session (``flow/eco_metal_outputs.tcl``) reads the final DEF,
checks the changed nets and the rules, and writes the netlist and the SPEF.
The GDS is merged by KLayout with ORFS's ``def2stream.py``, from a ``.lyt``
written for the output folder, because KLayout finds its LEFs relative to
the DEF's folder, and a DEF streamed with another folder's ``.lyt`` loses its vias with
only warnings. ``scripts/eco_metal_compare.py`` compares the result with the
base.

Guards
------

Each guard below fails the stage with a plain ``FAILED`` line and a non-zero
exit. Run eco-metal-1n (``scripts/eco_metal_negative.py``, commit
``9c8f6c1``) edited the final DEF of eco-metal-1 once for each guard and ran
``make eco-metal-check`` on the copy, or ran the stage on a bad change list.
All 17 cases failed the stage as expected (5 min 5 s).

=============================== ===================================== =================================================
Guard                           Check                                 Bad input in eco-metal-1n, and the line it gave
=============================== ===================================== =================================================
cell added, removed, moved,     every COMPONENTS entry against the    one filler added, one removed, one NAND2 moved by
re-oriented or resized          base: name, master, status, place,    a site, one NOR2 flipped, one NAND2 changed to
                                orientation                           SLVT: ``1 cells moved`` and so on
port or special net changed     every PINS and SPECIALNETS entry,     one M8 stripe of VDD moved by 0.08 um:
(supply, M8, M9 and their vias) text against text                     ``1 special nets differ: VDD``
net changed beyond the list     every other NETS entry, text against  one M3 segment of ``_0001_`` moved by a track:
                                text, with the reason                 ``net _0001_ changed beyond the change list:
                                                                      wiring changed``
pins of a listed net            pins of each changed net against the  one pin taken off ``net10769``: ``does not have
                                base's and the list's edits           the pins that the change list gives``
netlist                         each cell's connections against the   one NAND2 changed to SLVT: ``netlist cells
                                base's netlist                        outside the change list differ``
open changed net                metal of each changed net, by         one M4/M5 segment deleted: ``net10769 is open
                                overlap, must join all its pins       ... metal in 2 parts``
unrouted changed net            a changed net of two pins or more     all wiring deleted: ``net10769 with 49 pins is
                                without wire                          unrouted``
signal wire above M7            layers of the changed nets' metal     one M5 segment put on M8: ``has 1 shapes above
                                                                      M7``
rule violations                 the router's check of the whole final a copy of an M2 segment one track off:
                                DEF: none may name a changed net, and ``rule check: 2 violations (0 in the base), 2 on
                                no more than the base's               changed nets``
non-default spacing             the router's check reports metal in   eco-metal-1 routed without the obstructions:
                                a rule's spacing only in its log      ``the rule check reports the faults above``
change list                     only the three commands, each pin on  an unknown command, a pin still connected, a
                                a net before it is moved, no supply   missing net and VDD as target, each rejected
                                or special net                        with its line number
GDS merge without vias          the merge log                         a ``.lyt`` written for another folder: the grep
                                                                      matched ``Cannot determine routing layers for
                                                                      via`` (by hand, on the merge log of that run)
=============================== ===================================== =================================================

The cases that move, flip or resize a cell, move an M8 stripe or move a held
segment also broke the rule check (1 to 7 violations) and the netlist
compare, and each showed its own line as well, since both checks run on a
failing DEF. The router's report of the scratch session counts a violation
when it names a changed net or has no obstruction among its sources. No bad
input was found that makes the router leave such a violation: with its
iterations cut to none it still ended clean on the changed nets. That guard
has therefore not been seen to fail. The check of the final DEF, which was,
covers the same faults.

Runs
----

All three runs used the stage of commit ``9c8f6c1`` on four threads, while
other jobs kept the machine's load near 14, and eco-metal-1 ran again with
commit ``2308814`` (72.7 s). Earlier runs of the same lists on a quieter
machine took 52 to 60 s. Every run of a list wrote the same final DEF, byte
for byte, through all versions of the stage.

- eco-metal-1: flow-32 (release 1.1, read-only copy), list
  ``eco/mock/swap_flow32.tcl``. The A and B nets of two NAND2 cells are
  swapped, which keeps the function. ``u_pipe0._57375_`` stands in lane 0
  (pipeline 0's datapath) at (98.604, 166.320) um, where logic cells fill 66%
  of its 10 um window, the densest spot of the lane's NAND2 cells.
  ``u_pipe0._56505_`` stands in the west band at (82.674, 154.980) um, at 67%.
- eco-metal-2: the 1.2 base (flow-33, commit ``9b26652`` with spares), list
  ``eco/mock/swap_flow33.tcl``, the same kind of swap picked the same way
  (``u_pipe0._57509_`` in lane 0 at 68%, and ``u_pipe0._56505_``).
- eco-metal-3: flow-33, list ``eco/mock/spare_flow33.tcl``, a mechanics test
  only. ``spare_c122_nand0`` leaves its tie net ``spare_c122_low``, takes its
  inputs from the outputs of the two nearest logic cells (0.76 and 0.81 um
  away), and drives its cluster's spare flop's D on a new net. The spare
  flop's QN drives nothing, so the ports see no change, but the netlist's
  function does change: the list is no fix.

=========================== ================ ================ =================
Figure                      eco-metal-1      eco-metal-2      eco-metal-3
=========================== ================ ================ =================
changes in the list         8                8                8
changed nets, rerouted      4, 4             4, 4             4 (1 new), 4
held nets                   122,848          124,624          124,625
held shapes                 2,480,388        2,446,237        2,446,570
router violations left      0                0                0
rule check of the final DEF 0 (base 0)       0 (base 0)       0 (base 0)
cells changed               0 of 255,513     0 of 258,544     0 of 258,544
special nets, ports         unchanged        unchanged        unchanged
other nets changed          0                0                0
netlist cells changed       2 of 113,919     2 of 118,476     2 of 118,476
stage time (make)           63.9 s           70.1 s           75.2 s
detailed route              10.6 s, 1.94 GB  11.4 s, 1.93 GB  12.3 s, 1.92 GB
=========================== ================ ================ =================

The changed nets' wire, base against ECO, as the second session measures it:

=========== ======================= ====== ============== ==============
Run         Net                     Pins   Base (um)      ECO (um)
=========== ======================= ====== ============== ==============
eco-metal-1 ``net10769``            49     43.23          40.13
eco-metal-1 ``net4631``             41     36.06          30.30
eco-metal-1 ``u_pipe0._28168_``     2      0.14           0.38
eco-metal-1 ``u_pipe0._27214_``     2      0.47           0.58
eco-metal-2 ``net11022``            21     19.12          20.42
eco-metal-2 ``net4631``             41     34.80          30.97
eco-metal-2 ``u_pipe0._28313_``     2      1.13           0.83
eco-metal-2 ``u_pipe0._27214_``     2      0.47           0.79
eco-metal-3 ``spare_c122_low``      23, 20 4.21           4.33
eco-metal-3 ``u_pipe0._28094_``     2, 3   0.22           0.94
eco-metal-3 ``u_pipe0._28104_``     2, 3   0.22           1.31
eco-metal-3 new net to the flop     2      none           0.25
=========== ======================= ====== ============== ==============

eco-metal-4 (commit ``2308814``, 76.7 s) ran ``eco/mock/names_flow32.tcl``
on flow-32, which names the flop ``u_nbr.g_pipe[1].slot_hot[15]$_DFF_P_``
without the DEF's escapes, takes its SI pin off net ``_0001_`` and puts it
back. The stage found the cell, rerouted ``_0001_`` (3 pins, 3.08 um before
and after) and passed every check, with no cell's connections changed in the
netlist.

The report of eco-metal-1 reads, in part::

  eco_metal: 122848 nets held with 2480388 shapes, 7744 obstructions for non-default spacing, 5 s
  eco_metal: router: 0 violations left, 18429 more between held wires and the spacing obstructions alone
  eco_metal: rule check: 0 violations (0 in the base), 0 on changed nets
  cells: 255513 in the base, 0 added, 0 removed, 0 resized, 0 moved, 0 re-oriented, 0 status changed, 0 otherwise changed
  special nets: 2 entries (4622486 characters of text), unchanged
  nets: 122852 in the base, 122852 in the result; 4 of the change list, 4 of them with new wiring; 0 others changed
  netlist: 113919 cells, 2 with other connections, 0 of them outside the change list
  stage time 63 s

The masks
---------

``make eco-metal-gds-diff`` compares each metal and via layer of the ECO's
GDS with the base's GDS by an XOR in KLayout, and fails when V0, V7, M8, V8
or M9 differ. It took 5 min 29 s and 2.0 GB on eco-metal-1 (eco-metal-1g)
and 5 min 9 s on eco-metal-3 (eco-metal-3g), so it is a target of its own.

============ ================================= =================================
Layer        eco-metal-1g (flow-32)            eco-metal-3g (flow-33)
============ ================================= =================================
M1, V0       unchanged                         unchanged
M2           0.160 um2                         0.099 um2
M3           0.361 um2                         0.040 um2
M4           1.511 um2                         0.055 um2
M5           0.942 um2                         0.021 um2
M6           0.319 um2                         unchanged
V1 to V4     0.014 to 0.048 um2                0.001 to 0.011 um2
V5           0.008 um2                         unchanged
M7, V6       unchanged                         unchanged
V7, M8, V8,  unchanged (M8 8,641 shapes, M9    unchanged (M8 8,641 shapes, M9
M9           4,240)                            4,240)
all changes  inside (78.93, 154.65) to         inside (95.40, 167.97) to
             (99.03, 169.67) um                (98.32, 169.19) um
============ ================================= =================================

Each box is the one around the changed cells. The unchanged cell layers also
show that the stage's merge matches the flow's own. To see the comparison
fail, a copy of eco-metal-1's GDS got one 1.6 um square on M8 at (100, 100)
um, and ``--layers M8,M9`` on it reported 0.704 um2 of M8 changed (the
square lies partly on a strap) and ``FAILED, frozen layer M8 differs``.

Wire shapes
-----------

OpenROAD's Tcl does not wrap odb's wire shape iterator, which the first
version used, so the stage rebuilds each wire's shapes from odb's wire
decoder (``flow/eco_metal_wires.tcl``). ``scripts/check_wire_shapes.tcl``
compares the two in the layout tool, net by net: on flow-32 all 122,555
routed nets (2,480,956 shapes) and on flow-33 all 124,331 nets (2,446,628
shapes) agreed. With the decoder's half width one unit too large it reported
all 122,555 nets of flow-32 as differing and exited 1.

Tools
-----

The layout tool ran both sessions, and KLayout the merge and the mask
comparison. The layout tool served every step, so nothing had to stand in
for it. The scripts keep to OpenROAD's commands, and we tried the route
session in OpenROAD's own ``openroad`` on flow-32 as well. The first try
stopped at the wire shape iterator, which led to the decoder above. Before
that, its rule check of the base took 242 s and reported 1,330 violations
(737 end-of-line keep-out, 240 corner spacing, 186 metal spacing, 130
end-of-line spacing, 37 minimum width), where the layout tool's check reads
none in 1.5 s. The stage counts rule violations against the base's count
from the same tool, which keeps such differences out of the guard. The
second try was stopped by the kernel for memory at 16.6 GB during that base
check, while other jobs held 30 GB, and was not repeated.

Timing
------

The stage times nothing. Run eco-metal-1t timed flow-32 and eco-metal-1 in
the same way with ``scripts/eco_metal_timing.tcl``, each from its DEF and
its own extraction, with the base's SDC (without ``set_driving_cell`` at FF,
whose cell is in the slow library), about 12 s a session.

============================== =============== ===============
Figure (ps)                    flow-32         eco-metal-1
============================== =============== ===============
worst setup at SS              12.16           12.16
setup through the lane 0 NAND2 79.73 (B)       75.28 (A)
on ``net10769``
setup through the west NAND2   63.37 (B)       57.34 (A)
on ``net4631``
worst hold at FF               -4.02           -4.02
least hold through the four    48.70           47.39
swapped pins
============================== =============== ===============

The swap moved the two large nets to the A pins and cost their paths 4.5
and 6.0 ps, far inside their slack, and the worst paths did not change.
This session reads hold at FF 7 ps below sign-off on flow-32 (run signoff-18,
+3.4 ps), and it reads the base exactly as it reads the ECO, so the table
compares the two and does not stand for sign-off.

What was not checked
--------------------

- The SPEF of these runs took the layer resistances of the flow's
  parasitics file in the wrong units (no Liberty is read in the stage's
  session), about a quarter of the flow's; the stage sets the kit's units
  since ``eco-trial-6`` (``runs/eco_trial_list_drop.rst``). The timing
  table above comes from its own sessions, which read Liberty first.

- Timing of the flow-33 runs was not measured.
- Sign-off was not run on any ECO layout.
- The stage reroutes each changed net as a whole. A change on a net of 49
  pins moves all of its 40 um of wire, not only the branch to the changed
  pin.
- The router's stricter reading of line ends counted 8,388 cases on
  eco-metal-1 against 8,383 on flow-32. It counts no violation, and the stage
  does not judge it.
- The mechanics test wires spares on nets of two pins next to them. A change
  list from the picker with longer connections has not been run.
- OpenROAD's ``openroad`` has not run the stage to its end (see Tools).
- ``scripts/check_wire_shapes.tcl`` needs the wire shape iterator, and so
  runs in the layout tool only.
- The compare takes the layout tool's DEF text as it writes it. A tool that
  wrote held nets' text differently would fail every net, which is safe but
  would need a compare by shapes.
- A changed net's pin that lies within a held clock net's extra spacing can
  only be reached through the scratch obstruction. No such pin was met. The
  router would then leave a violation, and the stage would fail.
- The SPEF was not compared with the base's beyond the changed nets.
