Hand-off views and their checks
===============================

The die carries 16 instances of ``ripple_fpe``, and the die team builds on
the block's hand-off views: GDS, LEF, a Liberty view at SS and one at FF,
the routed netlist, its SPEF, the constraints, a die-level SDC and a bump
map. ``make views`` writes them into the build folder, and the small ones
(LEF, both Liberty views, die-level SDC, bump map) are committed in
``views/``. This record covers the checks of those views on layout
``flow-11`` of commit ``a590e93``. The passing figures are from the scripts
as committed in ``33bd0b4``. Most runs on bad inputs were made while those
scripts were written, before their last additions (the count of hold signs
and the checks of the copied views), which changed no other item.

We ran the targets on a copy of the small views that ``make views-small``
rebuilt from the present ``build/views`` into ``build/views_check/views``,
because the present views were written by the views rule before the change
below. The commands were ``make views-small``, ``make check-model`` and
``make check-views``, each with ``CHECK_VIEWS_DIR`` and the ``VIEW_*``
variables pointing at those copies and at the routed files.

LEF
---

The router's abstract gave each supply as one pin holding all of its M9
straps over the full height of the die (VDD on 37 straps from y 2.151 to
282.060 um). The die joins the block at its bumps, so we changed the views
rule to post-process the abstract (``scripts/view_post.py``): each supply
pin now has one port a bump, holding the M9 strap sites under that bump's
20 um pad, clipped at the die. The sites come from the bump map
(``scripts/bump_map.py``), which reads the M9 straps of the routed DEF and
places the array by the floorplan's rule (50 um pitch, outer rows and
columns within 25 um of the edges). The abstract also obstructed the metal
layers but none of the cut layers, so the post-processing adds a die-wide
obstruction on each cut layer between two obstructed metals (V1 to V8).
Signal pins and metal obstructions are left as the router wrote them.

``check-views`` compares the LEF with the routed DEF in OpenROAD
(``scripts/check_views.tcl``) and with the grid and sign-off's sources in
Python (``scripts/check_views.py``):

=================== ============================================================ ==========================================
Item                What is compared                                             flow-11
=================== ============================================================ ==========================================
lef_size            SIZE against the DEF's die and the floorplan's 204.228 x     equal
                    284.040 um
lef_signal_names    signal pins of the LEF against the DEF's pins                317 and 317
lef_signal_shapes   layer and box of every signal pin against the DEF            all equal
lef_pin_plan        side, span and layer from the plan regions, grouped as the   234 west, 83 east, all on M4 in their span
                    pin script groups them
lef_supply_layer    supply rectangles on M9                                      90 rectangles
lef_supply_straps   each supply rectangle inside an M9 strap of its rail         37 VDD and 37 VSS straps
lef_supply_sites    each of sign-off's feed points in exactly one rectangle of   450 points, no empty rectangle
                    its rail, none in the other rail's, each rectangle fed
lef_supply_pads     one port a bump, one pad high, rows on the pitch, as many    15 VDD and 15 VSS ports
                    ports as the grid script's array
bump_map            the map's pads and sites against the LEF's ports             30 bumps
lef_obstructions    every layer used by wires, vias, pins and placed cells       23 layers, each covered over the die
                    obstructed over the whole die
supply_sources      sign-off's sources against the grid script's own output      225 and 225 points, equal
=================== ============================================================ ==========================================

The other views are checked in the same run. The GDS, netlist, SPEF and
constraints in ``build/views`` must equal the routed block's files and the
committed constraints (sha256), the GDS must have one top cell whose extent
is the die, and the netlist's ports must be the routed pins. All passed.

Liberty
-------

Each corner's view is written in a session of its own, from the flow's SDC
without ``set_driving_cell``. The check reads ``nom_process``,
``nom_temperature``, ``nom_voltage`` and the VDD map against the kit's SS
and FF libraries (1.0, 100 C, 0.63 V and 1.0, 0 C, 0.77 V, both equal), and
requires every delay table of the slow view to start above the same table
of the fast view (480 tables). The clock port's driver is checked against
flat timing: each output's late clock-to-output arc, at an ideal clock pin
and the wrapper register's load, times the die's 1.05 derate, must match
the flat run's arrival at that register within the model tolerance below.
It did, by +0.5 ps on average and +0.7 ps at worst (``res_data[51]``) at SS,
and +0.2 and +0.3 ps at FF.

A note on the driver: we also wrote the slow view once from the flow's SDC
with its ``set_driving_cell`` lines, in our own folder, and it came out
byte for byte equal to the view without them. This router's model writer
therefore leaves the driver out by itself, and the filter in the views rule
changes nothing today. The check stays, because another version may count
it.

Timing model against flat timing
--------------------------------

``scripts/model_wrapper.py`` writes a wrapper ``ripple_fpe_die`` with one
ASAP7 register (DFFHQNx1, LVT) on the die clock at every port of the block,
launching into each input and capturing each output. The die's ``clk`` port
drives the block's ``clk`` and, through a chain of buffers, the wrapper's
registers, and ``pclk`` likewise. The chains stand for a die tree balanced
with the block's registers. With 12 stages on ``clk`` and 4 on ``pclk``
(``MODEL_CLOCK_STAGES``) a launch register of each clock is clocked at 250
to 299 ps on ``clk`` and 100 to 121 ps on ``pclk`` at SS (early to late),
and 140 to 163 ps and 56 to 66 ps at FF, against the block's mean register arrivals of 272.6 and
124.7 ps at SS and 176.8 and 75.4 ps at FF from sign-off run ``signoff-11``.
A small SPEF joins each wrapper net to the block's port node with a bare
resistor.

``scripts/model_accuracy.tcl`` then times the wrapper four times, each in a
session of its own: with the block's Liberty view and with the block flat
(netlist and ``read_spef -path u_block``), at SS and at FF. Both read the
die-level SDC, the die's 5% OCV on cells and nets, and, flat, the macros'
10%. For every port it records the worst setup and hold slack of the
register's path, and ``scripts/model_accuracy.py`` compares the two views.
The runs took a few seconds each in the router's timer (0.8 GB flat).

======= ====================== ====================== ========================= =========================
Corner  Worst setup difference Worst hold difference  Worst port setup slack    Worst port hold slack
                                                      (view, flat)              (view, flat)
======= ====================== ====================== ========================= =========================
SS      -2.6 ps (scan_in[14])  +2.6 ps (scan_in[14])  348.8, 350.3 ps           9.6, 9.6 ps
FF      -2.6 ps (scan_in[14])  +2.8 ps (scan_in[14])  528.4, 528.6 ps           21.3, 21.2 ps
======= ====================== ====================== ========================= =========================

A difference is the view's slack less the flat one. Each corner compares
620 slacks of 310 ports, and no hold slack at FF differs in sign. Five
ports are timed in neither run and so are not compared: ``apb_addr[1:0]``
(unread), ``rst_n`` and ``presetn`` (asynchronous, a false path at the die)
and ``scan_en`` (held low in functional mode).

The tolerance is 5 ps on every slack, and it is set from the view's error
sources:

* Clock port driver. None is in the views (above), and one would shift
  every clock-to-output arc by about 25 ps.
* Slew interpolation. The wrapper's registers drive the ``ld_*`` pins, of
  up to 9.7 fF, with 123 ps slews at SS, between the table points of 80 and
  160 ps. The worst difference measured is 2.8 ps.
* OCV derates. The view's setup and hold arcs hold the block's own 5%
  derates. Its clock-to-output arcs hold none, and the die derates them as
  its own cells. Applied so, the outputs agree within 0.7 ps. Left at 1.0 on
  the view, they miss by 15 to 27 ps (table below).
* Crosstalk. Neither run times SI, and the view was extracted from the
  same SPEF, so SI adds no difference between them. Crosstalk on the die's
  own nets is outside both.
* Clock reconvergence. The die clock meets no common buffer before it
  splits between block and wrapper, so there is none to remove.

Five ps is about twice the worst difference seen, and a third of the
smallest fault above. Hold at FF must also agree in sign, which binds only
where a slack lies within the tolerance of zero. On flow-11 the smallest is
21.2 ps.

Two faults of our own setup showed up on the way, and the table gives the
comparison before and after their fixes:

============================================== ====================================== ==========================
Run                                            Worst difference                       Cause
============================================== ====================================== ==========================
wrapper nets not joined to the block's SPEF    setup -25.7 ps, hold +21.3 ps at SS    flat lost the port nets'
(8 clock stages on both clocks)                (``scan_out[15]``)                     wire delay
view derated at 1.0 at the die                 setup +26.5 ps, hold +25.1 ps at SS,   clock-to-output arcs
                                               +15.3 and +14.8 ps at FF               carry no derate
                                               (``scan_out[2]``)
final                                          setup -2.6 ps, hold +2.8 ps            ..
============================================== ====================================== ==========================

Without the joins the timer warned that 317 loads of 315 nets were not
joined to their drivers, and the output ``scan_out[15]``, whose 17 fF port
net crosses the die, was 25 ps faster flat than through the view. The
wrapper's SPEF fixed it. A first die-level SDC set the view's derate to 1.0
on the belief that the view carried the block's derates throughout, and it
also cancelled the derates of a flat instance. The comparison showed that
only the check arcs carry them, and the SDC now says so and leaves the
derate to the die.

Die-level SDC and bump map
--------------------------

``scripts/die_sdc.tcl`` sources the functional constraints in plain Tcl,
records what they set, and writes the die's constraints for each instance
(all instances of ``ripple_fpe`` unless ``fpe_instances`` names them): the
clocks with their periods and uncertainties on the die's clock ports, case
analysis of ``scan_en`` at 0, the two resets as false paths, and the port
budgets as the die sees them. The die's share of a path ends 333 ps after
its register's edge on the load port, so the block's pins get an external
delay of 407.7 ps, and likewise 370.7 ps on the result port, 444.4 ps on the
scan ports and 6,000 ps on APB. The budgets are for timing the die against the block's
pins before the views are used, so they are behind ``fpe_budgets``, which
also switches the view's arcs off. The check compares the clocks and every
budget line with the specification's limits (16 lines, all equal). The
generator stops on a port pattern that matches nothing and on any SDC
command it does not know. We loaded the budget mode once in a session with
the view, where the die's paths ended at the pins on those budgets, but did
not check it further.

The bump map lists each bump's site (row and column), rail, centre, pad
size, clipped pad and the M9 sites it lands on.

Committed views and the rebuilt check
-------------------------------------

``make views-commit`` copies the five small views from ``build/views`` into
``views/``, and the sign-off configuration names each of them under
``[[rebuilt]]``. We tested that check with ``--only rebuilt`` three ways:

* On the present ``build/views`` it fails, as it must until ``make views``
  runs again with the new rule: the LEF differs and the die-level SDC is
  missing. Both Liberty views pass, since only their header line changed.
* On a copy of the configuration whose built files are the copies in
  ``build/views_check/views``, all 5 items pass.
* On committed copies edited on purpose (one LEF rectangle 1 um shorter, one
  slow-view value 2% higher, the ``clk`` period 760 ps in the die-level
  SDC), it fails on those 3 and reports the Liberty value (366.84 against
  359.65 ps).

IR drop
-------

``make ir-excerpt`` writes the record *Peak-workload IR drop* from sign-off's
drop analysis and its tile map. For ``signoff-11`` on flow-11 it gives a
worst drop of 13.8 mV (1.97%) on VDD and 14.2 mV (2.03%) on VSS, and so 2.46%
and 2.54% at 1.25 times peak power, within the specification's 3%. Those
figures are estimates, because the SRAM power is the specification's. The
excerpt is to be regenerated after the final whole run, with ``IR_RUN``,
``IR_LAYOUT`` and ``IR_COMMIT`` naming it.

How each check was seen to fail
-------------------------------

======================================== ================================== =============================================
Bad input                                Check                              Result
======================================== ================================== =============================================
the router's own LEF (strap pins, no     check-views                        FAIL lef_supply_sites, lef_supply_pads,
cut-layer obstructions)                                                     bump_map, lef_obstructions (V1 to V8)
LEF with ``apb_sel`` on M5 and           check-views                        FAIL lef_signal_shapes, lef_pin_plan
``res_valid`` moved to the west edge
slow view given as the fast one          check-views                        FAIL liberty_corner_FF, liberty_slow_over_fast,
                                                                            liberty_clock_driver
slow view with 25 ps added to every      check-views, check-model           FAIL liberty_clock_driver (+26.9 ps), SS port
clock-to-output arc of ``clk``                                              arcs (setup -26.9 ps on ``res_data[30]``)
fast view with ``res_data[5]``'s         check-model                        FAIL FF port arcs: setup 579.0 against
clock-to-output arcs times 1.10                                             603.4 ps, hold 60.2 against 39.2 ps
slow view used as the fast one           check-model                        FAIL FF port arcs, worst -245.6 ps; with the
                                                                            tolerance at 1,000 ps, 137 hold slacks of
                                                                            differing sign
die-level SDC with the view at 1.0       check-model                        FAIL at SS and FF (table above)
another netlist and a kit cell GDS       check-views                        FAIL view_copies, gds_outline, netlist_ports
a port pattern that matches nothing,     die-level SDC generator            stops with the pattern or the command
an SDC command it does not know
pads too small to reach a strap          bump map generator                 stops: the VDD bump at (2.114, 17.020) lands
                                                                            on no VDD strap
a missing drop analysis                  IR excerpt                         stops, exit 1
edited committed views                   sign-off rebuilt                   FAIL on the 3 edited files
======================================== ================================== =============================================

Open points
-----------

* The present ``build/views`` predate the views rule's change, so a whole
  sign-off run fails ``rebuilt`` until ``make views`` has run again. After
  the final layout, ``make views`` and ``make views-commit`` renew the
  committed views, and ``check-views`` and ``check-model`` run on them.
* The resets' arcs in the view are not compared, since the die times them
  as false paths. The die-level SDC covers functional mode only.
* The LEF keeps the router's die-wide obstructions on M4 and M9, over the
  signal and supply pins on those layers. No die-level route has used it.
* The wrapper's clock stages are fixed in ``mk/views.mk``. If the final
  tree's latency moves far, they should be set again so that the wrapper's
  registers stay near the block's mean arrival.
