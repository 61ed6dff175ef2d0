power-cts-1 and power-grt-1: peak power after the tree and after global route
==============================================================================

Release 1.1 must bring the peak-workload power of ``flow-23`` down by 10%
from the 159.4 mW that ``signoff-13`` measured at TT. Until now the only
power figure came from sign-off on the final netlist, so every trial cost a
whole layout. ``make power-cts`` and ``make power-grt`` now give the figure
after the clock tree and after global route, in under a minute each.

How the step works
------------------

Each target reads its stage's database (``4_cts.odb`` or ``5_1_grt.odb``
from the flow's results folder, or from ``POWER_RESULTS``) and writes its
netlist without tap, fill and decap cells. The simulator runs the bench's
workload on that netlist, from X and without cell delays, and must end with
``BENCH PASS``. A second run then records the activity of every net from
``FIGURE peak_start_ns`` to ``FIGURE peak_end_ns`` of the first run, as the
idle-power step does for its own window (``tools/workload_activity.sh`` now
serves both windows). The router then reads the database with the TT
libraries and the functional constraints, propagates the clocks, and
estimates the wires with the flow's own layer values
(``flow/parasitics.tcl``). After the tree it estimates from placement. After
global route it uses the global routes, which both databases we read hold,
and it falls back to placement, saying so in the report, only where a
database has none. Each net's toggle count and duty go on all pins of the
net. The specification's SRAM power (``power.macro_mw`` in the limits) is
added once for every macro instance, as sign-off adds it.

The report goes to ``build/power_step/cts/stage_power.rpt`` (or ``grt``),
with the total, internal, switching and leakage power, the four classes and
one line for each top-level unit. ``power.txt`` beside it holds the same
figures for scripts. ``POWER_DIR`` moves the whole folder, and
``POWER_THREADS`` (4) sets the threads of the simulator and the router.
Cells at the top level of the hierarchy (the clock tree, port buffers, and
the buffers that repair puts in) form their own line, and ``g_pipe1.u_pipe1``
counts as ``u_pipe1``.

The step fails, and no figure is written, in each of the cases below. We
ran each on a bad input once and saw it fail.

================================== ====================================== ==========================================
Check                              Fails when                             Seen failing on
================================== ====================================== ==========================================
inputs                             a file is missing or empty, or no      an activity file that does not exist, and
                                   SRAM power can be read                 ``POWER_RESULTS`` without ``5_1_grt.odb``
clock tree                         a clock port drives no pin or more     ``3_place.odb`` as the tree stage (966
                                   than 64                                pins on ``clk``, 295 on ``pclk``)
clock activity                     ``clk`` or ``pclk`` toggles more than  a copy of the activity file with the
                                   1% (plus two) off twice the window     ``clk`` toggle count set to 0
                                   over its period
annotation                         a signal net has no activity, or       the global-route database with the tree
                                   fewer than 95% of pins are annotated   stage's activity (315 nets without any)
units                              the units do not add up to the total   an early draft of the script, whose macro
                                   within 0.1%                            names kept their escapes (119.2 mW
                                                                          against 161.2)
================================== ====================================== ==========================================

Check against signoff-13
------------------------

We ran both targets on the rebuild of ``flow-23`` from commit ``720965e``,
whose ``6_final.def`` has the same SHA-256 as the one that ``signoff-13``
read. The bench of the runs is unchanged since ``720965e``. Both stages
found the same window as sign-off (9,569 to 10,326 ns), both clocks at
their periods (``clk`` 2,043 toggles against 2,044), and every signal net
annotated. That is 99.97% of the pins, and the 120 left are the output ports
and the two clock ports, whose power comes from the nets' drivers and the
clock definitions.

To split the gap, we also ran the script's ``final`` stage by hand
(``power-final-1``) on the final database with its extraction
(``6_final.spef``) and the activity of ``6_final.v``.

============== ============ ============= ============= ===============
mW at TT       signoff-13   power-cts-1   power-grt-1   power-final-1
============== ============ ============= ============= ===============
Total          159.44       161.20        161.46        160.74
Internal       67.81        67.57         67.69         67.82
Switching      44.36        46.36         46.51         45.65
Leakage        0.268        0.268         0.268         0.268
Clock          22.39        23.52         23.52         22.69
Sequential     49.31        49.95         49.83         49.69
Combinational  39.98        39.99         40.34         40.58
Macro          47.75        47.74         47.78         47.78
Gap            ..           +1.76 (1.1%)  +2.02 (1.3%)  +1.30 (0.8%)
============== ============ ============= ============= ===============

Internal, switching and leakage leave out the 47.0 mW of SRAM power from
the specification, which the totals and the macro class include.

Where the gap comes from
------------------------

On the same final layout the step reads 1.30 mW more than sign-off, and
all of it is switching power (+1.29 mW). The activity is not the cause,
because internal power, which scales with it, agrees within 0.02 mW, and
both runs annotate the same 468,991 pins. Against sign-off's per-instance
report of ``signoff-13``, the switching power of an instance is higher by a
median 2.4% over the 66,272 instances with more than 0.1 uW of it, so the
two count a net's capacitance differently. We did not trace the difference further. By class
it adds 0.30 mW to the clock, 0.38 to the sequential, 0.60 to the
combinational and 0.03 to the macro figure.

The rest of each stage's gap is the estimate and the cells still to come.

* Clock, +0.83 mW at both stages. The estimates give the tree's nets more
  capacitance than the extraction. At the tree stage the leaf buffers switch
  0.57 mW more than on the final layout and the trunk buffers 0.19 mW more.
  The router prices clock trunks by the layers they are to be routed on, not
  by the flow's clock wire value (M5).
* Sequential, +0.26 mW after the tree and +0.13 mW after global route,
  mostly the switching power of the scan flops.
* Combinational, -0.59 mW after the tree and -0.24 mW after global route.
  Hold buffers that come later are missing. Global route adds 315 and the
  ECO stage after routing 1,145, which take 0.46 mW in the final layout
  against the tree stage and 0.36 mW against global route. The placement
  estimate also puts 0.17 mW less on the top-level rebuffers.

So the tree stage reads high by 1.76 mW, that is 1.30 from the method and
0.46 from the stage, and global route by 2.02 mW (1.30 and 0.72). Both are
well under the 5% at which we would have looked for a fault in the
annotation, the parasitics or the tree.

By unit
-------

================== ======== ============= ============= ===============
Unit (mW)          Cells    power-cts-1   power-grt-1   power-final-1
================== ======== ============= ============= ===============
u_pipe0            34,180   37.47         37.39         37.26
u_pipe1            34,180   37.47         37.43         37.29
top level          20,294   31.76         32.01         31.56
u_pred             12,086   26.45         26.47         26.48
u_acc              10,712   16.56         16.61         16.60
u_nbr              5,435    9.37          9.38          9.37
u_load             1,781    1.98          2.03          2.03
u_ctrl             959      0.10          0.10          0.10
u_apb              1,409    0.04          0.04          0.04
================== ======== ============= ============= ===============

The cell counts are those of ``power-grt-1``. The top level has 19,979
cells after the tree, and 153,025 in the final layout, most of them fill and
decap cells without power. The three reset synchronizers take under 0.01 mW
together. The units include their SRAMs (``u_pred`` 24.0 mW, ``u_acc`` 9.6,
``u_nbr`` 8.4 and each pipeline 2.5). Without them the two pipelines and
the top level take about 102 mW of the 114.5 mW that the cells draw in
``power-grt-1``.

What was not checked
--------------------

The runs cover one layout, the typical corner and the peak window only. The
cause of the 2.4% in switching power against sign-off was not found. The
activity comes from a run without cell delays, so glitch power is left out
here as in sign-off. The step was also run once with its defaults on the
main build, which holds ``flow-23`` too, and gave the same figures. The
idle-power path through the new activity script gave 6.031 mW on the
rebuilt final netlist, as ``idle-2`` did.
