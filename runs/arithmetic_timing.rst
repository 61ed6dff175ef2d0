Arithmetic stages after the clock tree
======================================

A timing of the clock-tree database of an earlier layout run listed nearly
every arithmetic stage of both pipelines and of the predictor as failing, by
165 to 236 ps at SS: the multipliers' partial products, the sums behind
them, the position differences and the sticky bit of their conversion to
float. That layout was built from a netlist synthesized at medium effort,
before synthesis moved to high effort (``synthesis_effort.rst``). Its
floorplan log shows the same carry chains that record describes, with the
65-bit difference ``u_diff_y`` at -1,016 ps before any repair.

``cts-3`` built the committed RTL and flow of ``b1d8cc7`` (the same in
``f3b9b67``) in a copy of the repository, and timed ``4_cts.odb`` with the
functional constraints and placement parasitics, as the earlier timing did.
Every path meets the clock::

  corner slow setup 5.74 hold 5.86
  corner fast setup 178.37 hold 4.62
  tns max 0.0
  Design area 38756 um^2 71% utilization.

Repair after the clock tree starts from -117.7 ps and ends with no failing
end. The worst path runs inside the accumulate unit (``u_fy.value`` to
``u_fy.sum``, 5.7 ps); paths inside the pipelines and the predictor keep
12.3 ps and more, about the slack that repair holds in hand. The flow's own
build of the same inputs gives the same figures. So the arithmetic needs no
new stages at this clock, and the pipeline's 37 stages and the predictor's
27 cycles to the first pair stay; the workload run measures
``sweep_cycles`` 4,170.

``cts-1`` and ``cts-2`` came first, from a trial that did re-pipeline: the
multipliers and squares reduced their rows to carry-save words in the first
stage, added them in the second and rounded in the third; the difference,
the conversions to and from float, and both adders took one stage more; and
the carry networks, comparators and leading-zero counts were kept nets, since
synthesis otherwise builds each stage as a chain that only just meets its
own estimate (a 31-bit compare, for one, as 17 cells in a row). The trial
passed the unit benches and all 12 bench runs, and met the clock too, but
added 11 stages to each pipeline, 3 cycles to the predictor and 3,300 cells
to each pipeline for 1.4 ps of worst slack, so it was not committed.

============================= ========== ========= ========= ==========
Figure                        before     ``cts-1`` ``cts-2`` ``cts-3``
                              (older     (trial)   (trial)   (committed
                              netlist)                       RTL)
============================= ========== ========= ========= ==========
setup WNS, SS (ps)            -236.0     0.65      7.12      5.74
setup TNS (ps)                ..         0         0         0
hold, worse corner (ps)       ..         2.29      2.68      4.62
WNS before repair (ps)        -1,026     -248      -147      -118
diff_y to itof_y sticky (ps)  -236.0     ..        ..        27.8
p2 sum to p3 product (ps)     -205.0     ..        ..        13.6
y0 delay to refine (ps)       -195.0     ..        ..        13.2
pipeline stages               ..         48        48        37
first pair after start        ..         30        30        27
sweep_cycles                  ..         4,184     4,184     4,170
cells, one pipeline           ..         42,087    38,141    34,839
cells, predictor              ..         12,938    12,499    12,053
layout area (um2)             ..         40,452    39,830    38,756
============================= ========== ========= ========= ==========

The trial's stages were renamed, so its rows of single paths stay empty.
Cells are synthesis counts by unit.

What was not checked
--------------------

None of these runs went on to routing or sign-off, and the TT corner was not
timed. The trial's netlists were not proved equal to its RTL. The older
netlist's RTL was not rebuilt, so its latencies and cell counts are left
out.
