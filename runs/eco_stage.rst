eco-1: the ECO stage on the routed database
============================================

The flow now has a stage between routing and the final stage for the last
fixes. ``make eco`` runs ``flow/eco.tcl`` in the router on the routed
database and writes ``5_4_eco.odb`` beside it, with its SDC, its SPEF and a
short report (``5_4_eco.rpt``). The stage first times the layout as it
stands: one extraction with the platform's rules, read by ``read_spef
-corner`` for the slow and the fast corner, and the functional constraints
with ``scan_en`` free, as the flow reads them after the clock tree. It counts
failing setup and hold endpoints at both corners, slew, capacitance and
fanout violations, the router's own check of the rules, signal nets without
wires, and opens or shorts that stop the extraction.

When all of that is clean, the database is copied unchanged and the report
says "nothing to repair". Otherwise the stage works in rounds, at most three.
A round removes the fill, repairs what is open with the flow's margins
(``repair_design`` for limits, ``repair_timing -setup`` called again while it
gains, ``repair_timing -hold`` to the 5 ps hold margin), and legalizes only
the new and resized cells, with every other cell locked. Nets whose pins,
cells or places changed lose their wires, and an incremental global route
and a detailed route wire them again, together with any net left without
wires. The round ends with the fill, ``global_connect``, the router's check
and a new extraction. The database is written only if nothing is left at
the end. A stage that fails exits 1 and keeps its database as
``5_4_eco_failed.odb`` for inspection.

The router's own options that the repairs need (no moves of placed cells,
hold padding only where the margin is missed, timing of a layout with opens)
are kept in ``tools/``. The stage runs on four threads, and ``ECO_INPUT``,
``ECO_DIR``, ``ECO_OUTPUT`` and ``ECO_SDC`` let it run on copies.

How the final stage starts from it
----------------------------------

The final stage reads ``5_route.odb`` and ``5_route.sdc``. We keep the
router's output under its own name, ``5_3_fillcell.odb``, which the ECO reads
by default, and install the ECO's database as ``5_route.odb``. The ECO then
never reads its own output, and ``make route`` stops at the ECO when a repair
fails. The route rule of the Makefile becomes::

  $(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
  	$(ORFS) do-route

  # The ECO's database, written only when it passes, is the routed stage that the final stage reads.
  $(FLOW_RESULTS)/5_route.odb: $(ECO_OUTPUT)
  	cp $(ECO_OUTPUT) $@
  	cp $(basename $(ECO_OUTPUT)).sdc $(FLOW_RESULTS)/5_route.sdc

The rule was tested in a private copy of the Makefile, with ``FLOW_DIR`` and
``FLOW_STAMPS`` in ``build/eco_dev/chain``, the damaged copy of run eco-1b as
``5_3_fillcell.odb``, and ``make -o`` on ``4_cts.odb`` and the two stamps.
``make final`` ran the ECO (repaired, 41 s), installed its database and ran
the final stage and the GDS merge, 69 s in all. The final report gave worst
setup slack 0.09 ps and TNS 0, as the ECO had, and the GDS merge printed the
same warnings as the flow's own. A second ``make final`` had nothing to do.

Runs
----

Every run used ``flow/eco.tcl`` and ``mk/eco.mk`` of commit ``22297ca`` on
copies in ``build/eco_dev``, made from the routed database in ``build/flow``
written at 03:45 UTC. Sign-off's last output was made from the same layout
(its input DEF hash begins ``e66051a7``).

- eco-1a: the current layout, unchanged.
- eco-1b: a copy with 40 hold buffers from the tightest hold paths at FF
  and two buffers of 32 and 56 loads removed by ``remove_buffers`` with their names
  (which leaves their 42 nets without wires), and the first three LVT or SLVT
  cells of each of the 30 worst setup paths at SS set to RVT, 98 cells in
  all. The Vt swap keeps each cell's footprint, so its wires still fit.
- eco-1c: a copy with three routed NAND2 cells moved one site (0.054 um)
  into the fill beside them.
- eco-1d: the current layout with a copy of the constraints that sets the
  core clock to 600 ps, which no ECO can close.

=================== ================= ====================== ====================== ====================
Figure              eco-1a            eco-1b                 eco-1c                 eco-1d
=================== ================= ====================== ====================== ====================
setup SS (ps)       9.98              -366.25 -> 0.09        9.98 -> 9.98           -130.72 -> -110.36
setup endpoints SS  0                 379 -> 0               0                      5,100 -> 5,047
hold FF (ps)        3.22              -9.68 -> 4.63          3.22 -> 3.22           3.22 -> 3.22
hold endpoints FF   0                 45 -> 0                0                      0
hold SS (ps)        16.38             0.98 -> 16.38          16.38                  16.38
setup FF (ps)       221.30            201.48 -> 221.00       221.30                 80.60 -> 80.55
slew, cap, fanout   0                 0 -> 0                 0 -> 0                 0 -> 0
router violations   0                 0 -> 0                 10 -> 0                0 -> 0
unrouted nets       0                 42 -> 0                0                      0
extraction          clean             faults -> clean        faults -> clean        clean
cells               none changed      42 added, 179 resized  none changed           823 resized
rounds              0                 2                      1                      3
make eco            12 s, exit 0      38 s, exit 0           28 s, exit 0           54 s, exit 2
peak memory         1.9 GB            2.8 GB                 2.4 GB                 3.0 GB
=================== ================= ====================== ====================== ====================

The report of eco-1a ends::

  router: 0 router violations, 0 unrouted nets, extraction clean
  nothing to repair, database copied, 11 s

and that of eco-1b::

  round 1 on setup slow, hold fast, routing: 42 cells added, 178 resized, 0 removed;
    670 nets changed, 585 of them with wires taken off, 14 s
  round 2 on setup slow: 0 cells added, 1 resized, 0 removed; 6 nets changed,
    6 of them with wires taken off, 8 s
  router: 0 router violations, 42 unrouted nets, extraction found faults   ->
    0 router violations, 0 unrouted nets, extraction clean
  cells: 42 added, 179 resized, 0 removed in 2 rounds
  repaired, 38 s

In eco-1b the first round's two calls of setup repair took setup from -366
to -58.8 ps and then to +0.02 ps, by sizing and Vt swaps alone, and hold
repair inserted 42 buffers and resized 3 cells. Routed and extracted, setup
became -0.05 ps at one endpoint, so the second round resized one cell.

In eco-1c the router's check found 7 Min Area, 2 Metal Spacing and 1 Short
violations on M1, and the round without repairs routed them clean. In
eco-1d the stage ended ``FAILED, left after the ECO: setup slow; database
kept as 5_4_eco_failed.odb``, and no ``5_4_eco.odb`` was left.

Checks on the repaired copy
---------------------------

On the database of eco-1b, ``make check-route`` (with ``ROUTE_RESULTS`` on
the ECO's database, SDC and final DRC report) passed every item in 26 s:
every instance legal, no supply pin off its rail, no unrouted net, no
violation, setup 0.09 ps at SS, hold 16.38 ps at SS and 4.63 ps at FF.
``make equiv-route`` on the same database passed in 31 s, the checker giving
its verdict of equivalent.

Sign-off was not run on the repaired copy. Its configuration names the final
DEF of ``build/flow`` as a plain path with no entry of ``[vars]``, so ``-D``
cannot point it at another DEF without an edit of ``signoff/ripple_fpe.toml``.
Our own extraction is the only timing of the repaired copy. On the unchanged
layout (eco-1a) it reads setup at SS 7.5 ps worse than sign-off's last run
(9.98 against 17.5 ps) and hold at FF 1.1 ps better (3.22 against 2.1 ps).
The 5 ps hold margin covers that difference, but an ECO that meets hold by a
hair in its own reading can miss it at sign-off.

What failed on the way
----------------------

The first version made one round with one call of each repair. On the
copy of eco-1b setup repair stopped at -58.8 ps after five steps of a few
cells each, and the route left -57.9 ps. A second call from there reached
+0.02 ps, and the route turned that into -0.05 ps. The stage therefore calls setup repair again
while it gains, and runs up to three rounds.

Hold repair with only the flow's margin added 1,956 buffers for 45 failing
endpoints and changed 4,217 nets, because it also pads endpoints that meet
the margin. The router's option to pad only the endpoints under the margin
(in ``tools/``) brought that to 42 buffers.

The extraction refused the damaged copies for their open nets and kept no
parasitics, so the stage stopped before it could time them. It now extracts
again with faults allowed, times the layout, and counts the faults as a
router violation to repair. The first nothing-to-repair copy kept the input's
date, which made ``make eco`` run again every time. Three repair options
(no moves of placed cells, hold padding under the margin only, timing with
opens) are the router's own and not OpenROAD's, so they moved to ``tools/``.

Weaknesses and what was not checked
-----------------------------------

- No damaged copy had a slew, capacitance or fanout violation, so the
  ``repair_design`` branch has not run. The two buffers of 32 and 56 loads
  removed in eco-1b broke no limit.
- The detailed route error on untouched nets (DRT-1231) was not met, and the
  stage has no workaround for it: such a stop ends the stage with an error.
- In eco-1c no net changed, and the router itself mended the moved cells'
  wires. A router that keeps wires it was not told to touch would leave the
  violations, and the check after the round would then fail the stage.
- Setup is repaired to the flow's margin of 0 ps, so eco-1b ends at 0.09 ps.
- Only the functional constraints with ``scan_en`` free are timed. The shift
  mode and the functional mode with ``scan_en`` tied are left to sign-off.
- Slew, capacitance and fanout are counted over both corners together.
- The extraction uses the platform's rules without via resistance, as the
  route gate does.

In the flow
-----------

From commit ``d459ebe`` on, the stage runs between detailed routing and the
final stage, as described above, and repairs hold to a margin of its own,
``ECO_HOLD_MARGIN``. The flow's margin is now 0 ps on the estimates, so the
ECO is where hold at FF is closed against extracted wires
(``runs/hold_repair.rst``). On ``flow-16`` at a margin of 3 ps it added 439
buffers, and sign-off then read hold at FF at +0.96 ps (run ``slack-1``),
while the ECO's own session had read +3.07 ps. The ten worst hold ends at FF
read 1.2 to 2.5 ps better in the ECO's session than in sign-off's, so the
margin is 4.5 ps. The ECO counts hold under that margin as open and fails
only below 0 ps.

On ``flow-23`` its report reads::

  round 1 on hold fast: 1145 cells added, 3 resized, 0 removed; 2294 nets changed, 6 of them with wires taken off, 15 s
  hold   fast     -1.02 ps,     8 endpoints, TNS      -3.76 ps   ->        4.52 ps,     0 endpoints, TNS       0.00 ps
  router: 0 router violations, 0 unrouted nets, extraction clean   ->   0 router violations, 0 unrouted nets, extraction clean
  repaired, 22 s

and ``signoff-13`` read hold at FF at +2.3 ps. Only 6 of the 2,294 changed
nets still had wires when the stage came to take them off. We did not trace
what removed the others' wires, but the router then left no net unrouted
and no violation, sign-off's routing and LVS checks passed, and so did the
route gate and the equivalence of the final netlist (run ``checks-7``).
