Register skew and SRAM clock leads of release 1.1 (checks-8 to checks-10, flow-27a to flow-31c)
===============================================================================================

The floorplan asks for at most 30 ps of register skew on ``clk`` at SS, and
release 1.0 had 27.8 ps (``checks-7``). On the 1.1 layout ``flow-26b`` the
clock report of the project checks (run ``checks-8``) gives 41.4 ps, so 1.1
misses that target. Sign-off has no limit on it, and setup and hold pass
(``signoff-16``: +17.5 ps at SS, +2.7 ps at FF). The clock report now fails
over the target. With the fix to the tree stage below, the layout of the
same netlist (``flow-29c``, rebuilt as ``flow-29e``) has 25.0 ps.

========== ======== ======= ======= ======= ====================
Corner     Min (ps) Mean    Max     Skew    1st to 99th pct.
========== ======== ======= ======= ======= ====================
SS         275.3    287.4   316.7   41.4    16.7
TT         210.0    221.1   242.9   33.0    14.0
FF         175.0    185.8   203.3   28.3    14.8
========== ======== ======= ======= ======= ====================

Late branches
-------------

The spread comes from a few late branches, not from the tree as a whole.
Sorted by mean arrival at SS, the latest clock nets are four leaves of the
free clock in the west band, ``clknet_leaf_211_clk`` to
``clknet_leaf_214_clk`` (305.4 to 316.4 ps, 38 registers of ``u_load``,
``u_ctrl`` and the predictor's strobes), and three gated branches of
``u_ctrl`` behind a gate and one buffer each (``clknet_0_u_ctrl__0294_``,
``_0297_`` and ``_0298_``, 304 to 306 ps, registers of the burst count
followers). The four leaves hang below a small tree that the tree
builder built under ``clkbuf_leaf_18_clk``: from that leaf's output at
217 ps the clock passes four more buffers before the registers. The
earliest net, a leaf of a ``u_pipe1`` stage gate, is at 275.3 ps.

The flow's gate balance (``flow/gate_balance.tcl``) already moves a late
gated branch to an earlier net of the tree, judged on the placement estimate
after the tree. It looks at gates only, so these leaves were not moved, and
three ``u_ctrl`` gates (``clockgate$_18``, ``$_21`` and ``$_22``) found no net
that met its rules at 15.2 to 16.2 ps over the mean. On the routed layout
the late ``u_ctrl`` branches read 17.0 to 18.2 ps over the mean.

Attempts
--------

Three trials, each a whole layout from the same netlist in a second
checkout, extended the gate balance to leaf buffers of the free clock whose
registers come more than a set limit over the mean. Such a buffer moves to
an earlier net that is not below it, under the rules for gates.

========== ===================================== ====== ======== ========= ========
Layout     Rule                                  Skew   Min, max Setup     Hold at
                                                 at SS  (ps)     at SS     FF (ps)
                                                 (ps)            (ps)
========== ===================================== ====== ======== ========= ========
flow-26b   gates only (the committed flow)       41.4   275.3,   12.52     4.57
                                                        316.7
flow-27a   leaves over 12 ps late move too       32.3   271.5,   12.16     4.61
                                                        303.8
flow-27b   leaves over 15 ps late                31.4   275.0,   13.32     4.53
                                                        306.4
flow-27c   as flow-27b, and a move that brings   33.7   275.5,   13.63     4.57
           a branch 2 ps nearer the mean is                309.2
           taken where 14 ps cannot be reached
========== ===================================== ====== ======== ========= ========

Setup and hold are the flow's own figures after the ECO stage. Skew is that
of ``make clock-report`` on each routed layout. In ``flow-27a`` the leaf of
``clknet_leaf_244_clk``, 12.1 ps late on the estimate, came out 15 ps early
on the routed layout (271.8 ps) and set the minimum. ``flow-27b`` moved
seven leaves (``clkbuf_leaf_169``, ``211`` to ``214``, ``251`` and ``252``),
which took the latest leaf from 316.4 to about 300 ps, but the three
``u_ctrl`` gates then set the maximum at 306.4 ps. ``flow-27c`` moved one of
them on the estimate, and the routed layout came out later, not earlier.

None reached 30 ps, and each trial changed the rest of the layout, so none
was kept. The trials ran before any sign-off check, and their power and drop
were not measured. The flow is unchanged.

The estimate after the tree does not predict these branches to within the
5 ps that the target leaves. The next step was a balance on the routed
layout, with the extracted wires, in the ECO stage. It is described below.

Where the late sub-tree comes from
----------------------------------

We took the flow's tree stage apart on a rebuild of ``flow-26b`` (the same
netlist and flow, which gave the same 41.4 ps). Just after the tree builder,
on the placement estimate at SS, the four late leaves are 3.5 to 6.1 ps over
the mean and the three ``u_ctrl`` branches 1.7 to 2.6 ps. The four buffers
below ``clkbuf_leaf_18_clk`` are the builder's own padding. The 38 registers
sit at the die's centre, about 10 um from ``clkbuf_leaf_1_clk``, the buffer
above leaf 18, and at the corner of the two i-data memories. From the output
of leaf 18, at 217 ps on the routed layout, they need 70 ps more to reach
the mean. The lateness comes from the hook after the tree, which hangs the
SRAM clock pins on the register tree. Its log on ``flow-26b`` reads::

  cts_post: g_pipe1.u_pipe1.u_imem.u_macro  clk  on clknet_leaf_18_clk  58.9 ps ahead of its registers, tree 12.1 ps later

Lane 1's i-data memory has its clock pin at (101.9, 139.5) um, 16 um from
``clkbuf_leaf_18_clk``. Every try of the hook, direct or through a buffer
beside the macro, slowed the tree nets near the centre by 4.6 to 55.9 ps,
because the wire to the macro is long there. A try over the 2 ps limit cost
1000 plus its slowdown and lead error, and where no buffered try did better
the pin went back on its best direct net. So the macro pin, a load like fifty
registers, was left on leaf 18, and everything below it came late. The gate
balance then hung three more ``u_ctrl`` gates on ``clknet_7_2__f_clk``, each
within its own 3 ps rule, which added about 3.7 ps to leaves 213 and 214.
Arrivals over the mean at SS on the placement estimate, in ps:

=================== ====== ======= ======= ======= ======= ========== ========== ==========
Step                Mean   Leaf    Leaf    Leaf    Leaf    Gate       Gate       Gate
                           211     212     213     214     ``$_21``   ``$_22``   ``$_18``
=================== ====== ======= ======= ======= ======= ========== ========== ==========
tree builder        300.6  +3.5    +3.3    +5.2    +6.1    +2.6       +2.1       +1.7
SRAM pins hung      302.3  +14.3   +15.2   +24.0   +24.8   +13.4      +13.0      +13.6
gate balance        302.3  +13.8   +15.2   +27.7   +28.5   +13.0      +12.5      +13.6
=================== ====== ======= ======= ======= ======= ========== ========== ==========

Neither the placement of these registers nor the builder's cluster size or
distance limits set the spread, so we changed neither and fixed the hook.

Fix in the tree stage
---------------------

The hook now tries each SRAM clock buffer both beside the macro and halfway
to the driver of the net it tries, which halves the wire that the net
takes. A try costs the lead's distance from 60 ps, plus ten times each
picosecond by which it slows the net's loads over 2 ps or leaves the lead
outside 40 to 100 ps at SS. The cheapest try wins, direct or buffered, and
the buffered tries take the nets of both rankings. On the same snapshot the
leaves then come 4.2 to 7.4 ps over the mean and the ``u_ctrl`` branches
2.6 to 3.5 ps, and the gate balance leaves those gates alone.

Three layouts were made from the same netlist and placement, each through
the ECO stage and the final stage:

* ``flow-29a`` put the buffer beside the macro or beside the driver, and
  charged 1000 for any try over the slowdown limit or outside a lead window
  from 30 ps. Skew at SS was 23.3 ps, but one write clock's buffer got a lead
  of 31 ps at SS on the estimate and 14.4 ps at FF on the routed layout, and
  the clock report failed its FF window of 15 to 50 ps.
* ``flow-29b`` added the weighted costs and the window from 40 ps. Skew at SS
  was 25.4 ps, but sign-off's hold at FF (run ``slack-4``) was +1.7 ps, into
  ``u_acc.g_pipe[0].u_fz.u_rf.u_macro/waddr_in[2]``. That write clock's
  buffer stood beside a tree driver and drove 66.8 um of wire to the macro,
  whose delay sign-off read 2.6 ps longer than the ECO stage did (4.7 ps of
  hold there).
* ``flow-29c`` put the buffer halfway, as committed. Skew at SS is 25.0 ps,
  and sign-off (run ``slack-5``) gives setup +18.1 ps at SS and hold +2.6 ps
  at FF in both modes. ``flow-29e`` rebuilt it from the committed flow, with
  the same DEF and netlist.

On ``flow-29c`` the latest registers, at 298.6 to 300.1 ps, are on branches
of ``u_nbr``, ``u_pipe0`` and ``u_load`` gates, and the earliest, at 275.1
ps, on a leaf of a ``g_pipe1`` stage gate, as before. The layout has 958 hold
buffers, against 881 on ``flow-26b``.

Balance in the ECO stage
------------------------

The ECO stage now measures the arrival at every register clock pin of
``clk`` at SS on its own extraction. Over 26 ps of skew it balances before it
repairs anything. It groups the registers into branches under the first
clock gate or free buffer whose input lies on the free tree, found from the
netlist, so no instance is named. Each branch with a register over 13 ps
from the mean tries to move that input to another free net of the same
polarity within 25 um, or to one of the three nets above it, and otherwise
tries the other sizes of its cell. A try is judged on the extracted arrivals
plus the change that the placement estimate gives, and must bring its branch
nearer the mean while the registers below the new net stay within 13 ps or
no further out than they were. Buffers left without loads are removed. The
nets whose pins changed lose their wires and are routed again in the same
incremental route as the other repairs, then extracted. The balance runs
twice at most, before the setup and hold repairs, and the stage fails if
skew at SS is then over 30 ps.

Run on ``flow-26b``'s routed database, with the tree stage as it was
(``flow-29d``), the balance moved six leaves and a gate and resized two
gates and a leaf in the first round, and moved three leaves and a gate in
the second::

  clock: clkbuf_leaf_213_clk moved from clknet_9_2__f_clk to clknet_leaf_155_clk, 10 registers up to 29.0 ps from the mean before, 2.4 after, 1 tree cells removed
  clock: 11 branches over 13.0 ps from the mean of 287.4 ps, 7 moved, 3 resized
  clock: u_ctrl.clockgate$_18 stays, 6 registers up to 15.2 ps from the mean
  clock: 5 branches over 13.0 ps from the mean of 287.4 ps, 4 moved, 0 resized
  skew   slow   41.4 ps,  275.3 to  316.7 ps   ->     27.3 ps,  275.3 to  302.6 ps

The estimate's change was off by up to 5.4 ps: leaf 211 was to come 7.6 ps
over the mean and came 13.0, leaf 212 10.1 and came 14.6. The second round
mended both. The latest branch is then the one of ``u_ctrl.clockgate$_18``,
for which no net served, 15.2 ps over the mean. On ``flow-29c`` the stage
measured 25.0 ps and did not balance. In run ``eco-2``, a private copy of
the script that never balances, on the same database as ``flow-29d``, the
stage repaired hold and setup in three rounds and then ended::

  skew   slow   41.4 ps,  275.3 to  316.7 ps   ->     41.4 ps,  275.3 to  316.7 ps
  FAILED, left after the ECO: skew; database kept as 5_4_eco_failed.odb, 47 s

and ``make eco`` exited 2.

Results
-------

Skew is that of ``make clock-report`` on each final layout. Setup and hold
are sign-off's worst over both modes (``--only slack``, runs ``slack-4`` on
``flow-29b``, ``slack-5`` on ``flow-29c`` and ``slack-6`` on ``flow-29d``).
Hold is the same in both, and setup's worst is in ``func``. The paths are the three of
the sign-off record's worst setup paths at SS, from the same start and end
registers, with their capture clock's lateness against the launch clock as
the record gives it.

=================== ================ ================ ================ ================
Figure              ``flow-26b``     ``flow-29c``     ``flow-29d``     ``flow-29b``
                    as committed     tree fix (kept)  ECO balance      tree fix, trial
                                                      alone
=================== ================ ================ ================ ================
skew SS (ps)        41.4             25.0             27.3             25.4
skew TT (ps)        33.0             21.8             21.2             21.1
skew FF (ps)        28.3             21.6             19.6             21.8
min, max SS (ps)    275.3, 316.7     275.1, 300.1     275.3, 302.6     275.3, 300.8
SRAM leads FF (ps)  23.2 to 39.1     19.9 to 45.2     23.2 to 39.1     21.9 to 42.0
setup SS (ps)       +17.5            +18.1            +17.5            +17.7
hold FF (ps)        +2.7             +2.6             +2.7             +1.7
``u_correction``    39.2 early,      39.6 early,      39.2 early,      ..
path                slack 17.5       slack 31.8       slack 17.5
``u_y1_square``     38.5 early,      38.9 early,      38.6 early,      ..
path                slack 18.0       slack 22.0       slack 18.0
``u_p3`` path       37.3 early,      37.3 early,      37.3 early,      ..
                    slack 18.6       slack 35.0       slack 18.6
clock report        FAIL             PASS             PASS             PASS
                    (``checks-9``)   (``checks-10``)
=================== ================ ================ ================ ================

The ``flow-26b`` column's setup and hold are those of ``signoff-16``, and its
paths those of ``signoff-15`` on ``flow-26``. ``flow-29d`` reproduces them to
0.1 ps, from a session that replays sign-off's timing at SS on its own
layout and parasitics. The clock report of ``checks-9`` now ends::

  FAIL SS: register skew of clk 41.4 ps, over the 30.0 ps target
  report_clocks: FAIL, 22 s

The three paths keep their capture clocks 37 to 40 ps early. About 27 ps of
that is the 5% early and late derates on the two sides of a 270 ps tree, and
the rest is the capture registers' own gates, 10 to 12 ps earlier than the
launching ones without derates. Neither change touches those branches. On
``flow-29c`` the worst setup paths at SS are others, ending on
``g_pipe1.u_pipe1.u_mass_y3`` (+18.1 ps, capture 37.3 ps early),
``u_pipe0.u_force_z`` (+20.5 ps, 41.5 ps early) and ``u_pipe0.u_square_y``
(+21.1 ps, 34.3 ps early).

The project checks on ``flow-29e`` (run ``checks-10``, ``make
project-checks``, 8.7 minutes) pass but one: the timing model check fails by
0.8 ps at one port::

  FAIL SS port arcs: 620 slacks, worst setup difference -5.8 ps (scan_in[1]), worst hold difference +4.6 ps (scan_in[1]), tolerance 5 ps
  FAIL FF port arcs: 620 slacks, worst setup difference -5.0 ps (scan_in[1]), worst hold difference +5.4 ps (scan_in[1]), tolerance 5 ps, 0 hold slacks of differing sign

The setup and hold differences have opposite signs, so the view times that
port's data path about 5 ps slower than the flat run. On ``flow-29e``
``scan_in[1]`` reaches its first flop through ``rebuffer1414``, now an
INVx1 with 16.8 fF on the port's net and a 77 ps slew at the port. On
``flow-26b`` the same cell was an INVx2 with 7.9 fF and 41 ps. The path has
176 ps of setup slack, and on the new tree the repairs left that cell at
the smaller size. Equivalence of the final netlist, scan shift
and capture, the route gate, the hold report and the trace comparison pass.

SRAM clock leads after the balances (flow-31a to flow-31c, eco-3)
-----------------------------------------------------------------

On the layout ``flow-30a`` register skew at SS is 26.7 ps, but ``make
clock-report`` fails. At FF the write clock of lane 0's potential file,
``u_acc.g_pipe[0].u_pot.u_rf.u_macro/wclk``, comes 14.5 ps ahead of its
registers, outside the 15 to 50 ps window. The tree hook had logged it at
58.5 ps at SS::

  cts_post: u_acc.g_pipe\[0\].u_pot.u_rf.u_macro     wclk on sram_clock_36371_wclk_net      58.5 ps ahead of its registers, tree  2.7 ps later

Neither the buffer's wire nor the routed trunk explains the loss. We read
the pin's clock path and the branches of its 71 feeding registers on the
database after the tree (placement estimate) and on the final layout.
Its buffer, a BUFx16f 27.8 um from the macro pin on ``clknet_5_15__f_clk``,
took 48.1 ps from the trunk's driver to the macro pin at SS on the
estimate and 46.8 ps routed. Seventy of the registers sit below one clock gate,
``u_acc.g_pipe[0].u_pot.u_lane_gate.u_icg``. Just after the hook, the gate
balance of the tree stage moved that gate::

  gate_balance: u_acc.g_pipe\[0\].u_pot.u_lane_gate.u_icg moved from clknet_leaf_69_clk to clknet_5_15__f_clk, branch 15.5 ps over the mean before, -7.5 after

The registers came 23 ps earlier, and the lead fell to 30.9 ps at SS on the
estimate of the database that the tree stage wrote, then to 33.5 ps at SS
and 14.5 ps at FF once routed. The gate balance looked at register skew
alone. It also hung three ``u_nbr`` gather gates on the same trunk net, and
three ``u_acc`` read-back gates and two gather gates on SRAM clock buffers'
own nets. The ECO
balance of ``flow-30a`` touched none of the gates that feed this pin. The
lead shrinks from SS to FF by a factor of 0.36 to 0.55, not by the ratio
of the insertion delays, so a lead of 40 ps at SS can come out at 16 ps at
FF.

Fix
~~~

The gate balance now refuses a try that takes any of the hook's leads
further outside 40 to 100 ps at SS, and hangs no gate on a net that clocks a
macro. On ``flow-31a`` the lane gate was resized instead of moved.

The ECO stage now measures every lead on its extraction with the clock
report's own script, one session for SS and one for FF. A pin within 5 ps of
its window's edge has its clock buffer moved to another free net of the same
polarity within 25 um, or to one of three nets above it, or resized. A try
is judged on the measured leads plus the change that the estimate gives,
read from the late arrivals for SS and from the early arrivals, scaled for
the derates, for FF. It must lower the leads' total distance beyond the
narrowed windows and keep register skew at SS within 28 ps, or no wider
than it was. The skew balance may take no lead further out. In each round
the lead repair runs first, so that a buffer moved earlier leaves room for
its registers' gate to move earlier too. The stage fails on a lead outside
its window at either corner.

An earlier version read the FF leads from the early arrivals of the
two-corner session alone. On ``flow-31a`` it saw
``u_acc.g_pipe[0].u_fx.u_rf.u_macro/rclk`` at 45.2 ps at FF, where the clock
report reads 49.3 ps, 0.7 ps inside the window. With its 13 feeding
registers the median moves by whole registers. Hence the measurement by
the report's sessions. ``flow-31b`` ran the skew balance before the lead
repair. There the lane gate could not move past ``clknet_leaf_71_clk``
without taking the write clock's lead out, and skew at SS came to 30.0 ps.

Runs
~~~~

* ``eco-3``: the ECO stage with the first version of the lead repair (leads
  from the two-corner session), on ``flow-30a``'s routed database in a
  private folder (``make eco ECO_INPUT=... ECO_DIR=build/eco_lead``), run
  once with the branches' rule for the registers below the new net and once
  with a skew bound of 26 ps. Both moved two write clock buffers, but no net
  served the potential file's write clock, and the stage failed as it
  should. A trunk net one level up would have given it 33.7 ps at FF, for
  26.6 ps of skew on the estimate. The second run ended::

    leads  fast   12.8 to   40.2 ps, 1 outside 15 to 50   ->     14.1 to   44.5 ps, 1 outside 15 to 50
    FAILED, left after the ECO: leads; database kept as 5_4_eco_failed.odb, 133 s

* ``flow-31a``: ``make final`` from the floorplan in the private build, with
  the gate balance's rule and that first lead repair, with the skew bound of
  28 ps.
* ``flow-31b``: the ECO and final stages again on ``flow-31a``'s routed
  database, with the leads measured one corner a session.
* ``flow-31c``: as ``flow-31b``, with the lead repair first in each round
  (the committed flow). Its ECO log reads::

    clock: u_nbr.g_pipe[0].u_count.u_macro/wclk buffer sram_clock_41876_wclk_buffer moved from clknet_leaf_4_clk to clknet_4_11__f_clk, 0 tree cells removed, lead 44.5 ps at SS and 16.1 at FF before, 87.3 and 45.2 after
    clock: u_nbr.g_pipe[0].u_count.u_macro/wclk buffer sram_clock_41876_wclk_buffer resized from BUFx16f_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL, lead 86.8 ps at SS and 49.0 at FF before, 67.8 and 43.3 after
    skew   slow   32.0 ps,  276.0 to  308.0 ps   ->     25.2 ps,  276.0 to  301.2 ps
    leads  slow   42.4 to   81.6 ps, 0 outside 30 to 100   ->     42.3 to   84.6 ps, 0 outside 30 to 100
    leads  fast   16.1 to   43.1 ps, 0 outside 15 to 50   ->     19.9 to   44.2 ps, 0 outside 15 to 50

* ``slack-7``: sign-off's ``--only slack`` on ``flow-31c`` (36 of 36 items
  passed, 678 s).

Results
~~~~~~~

Skew and leads are those of ``make clock-report`` on each final layout, but
for ``flow-31b``, whose figures are the ECO stage's own. Sign-off's slack
ran on ``flow-31c`` only.

============================== ============ ============ ============ ============
Figure                         ``flow-30a`` ``flow-31a`` ``flow-31b`` ``flow-31c``
============================== ============ ============ ============ ============
skew SS (ps)                   26.7         28.1         30.0         25.2
skew TT (ps)                   22.3         23.7         ..           21.5
skew FF (ps)                   21.9         22.7         ..           21.5
SRAM leads SS (ps)             33.5 to 81.8 43.4 to 82.7 37.8 to 74.5 42.3 to 84.6
SRAM leads FF (ps)             14.5 to 43.8 24.8 to 49.3 22.0 to 45.3 19.9 to 44.2
``u_pot`` write clock SS, FF   33.5, 14.5   70.1, 35.1   ..           46.2, 19.9
``u_fy`` write clock SS, FF    48.3, 19.3   76.0, 36.4   ..           51.8, 21.3
``u_count`` write clock SS, FF 44.6, 16.2   74.2, 34.4   ..           67.1, 43.0
``u_fx`` read clock SS, FF     81.8, 43.8   82.7, 49.3   ..           84.6, 44.2
hold buffers                   944          902          ..           867
ECO setup SS, hold FF (ps)     12.14, 4.53  12.37, 4.54  12.37, 4.59  12.37, 4.59
sign-off setup SS (ps)         ..           ..           ..           +17.7
sign-off hold FF (ps)          ..           ..           ..           +2.3
clock report                   FAIL         PASS         ..           PASS
============================== ============ ============ ============ ============

The pins named are lane 0's, ``u_count`` that of ``u_nbr.g_pipe[0]``. In
``slack-7`` setup at SS is +17.7 ps in ``func`` and +282.4 ps in ``shift``,
and hold at FF +2.3 ps in both modes. The ten worst hold paths at FF end on
registers, none on a macro pin.

Open
~~~~

* The lowest lead at FF is 19.9 ps, 4.9 ps inside the window and just short
  of the 5 ps margin. The lead repair had no budget left for it after its
  two rounds. Hold at FF is 0.3 ps over its +2 ps goal.
* The gate balance judges the leads at SS on the estimate alone, and the FF
  lead is not a fixed share of it.
* A resize in the skew balance still compares the registers below its net
  with their own state after the resize, so that rule never refuses one.
* Power, drop, sign-off's clocks check and the project checks were not run
  on ``flow-31c``. The moved buffers hang on level-4 trunk nets, and their
  supply current there was not measured.

What is open
------------

* ``make check-model`` fails on ``flow-29e``, as above. It is not fixed, and
  the check's tolerance is unchanged.
* Power, drop and the other sign-off checks were not run on ``flow-29c``.
  The SRAM clock buffers stand elsewhere now, and the VSS drop at 1.25 times
  power, set beside clock buffers in the west band, was not measured.
* Sign-off's clocks check ran on ``flow-29b`` only (16 of 16 items passed),
  not on ``flow-29c`` or ``flow-29d``.
* The ECO balance has run on one layout that needed it. Its estimate of a
  move's change erred by up to 5.4 ps, which the second round took up. A
  resize that gains under 1 ps is still taken (``u_ctrl.clockgate$_21``,
  16.9 to 16.6 ps).
* The SRAM leads at FF reach down to 19.9 ps on ``flow-29c``, against 23.2
  ps before. Hold into the macros passes, but with less room.

On the merged design
--------------------

``flow-32`` carries both fixes, the lead repair, the SLVT tree and the new
grid with its channel padding, on the netlist of ``dc3f04a``. Its clock
report (``checks-11``) and whole run (``signoff-18``):

========== ======== ======= ======= ======= ====================
Corner     Min (ps) Mean    Max     Skew    SRAM leads (ps)
========== ======== ======= ======= ======= ====================
SS         251.7    263.2   276.1   24.4    41.7 to 74.3
TT         193.1    203.6   217.4   24.2    27.7 to 54.1
FF         161.9    172.4   187.3   25.3    18.4 to 42.7
========== ======== ======= ======= ======= ====================

The ECO stage's lead repair moved the one lead that came out at 14.0 ps at
FF to 18.4 ps, and its balance left skew at SS at 24.4 ps
(``eco: skew slow 22.6 ps ... -> 24.4 ps``). Setup at SS is +16.6 ps and
hold at FF +3.4 ps in both modes, with 895 hold buffers. The three worst
setup paths at SS end on ``u_pipe0.u_force_y`` (two of them) and
``u_pipe0.u_y1_square``, with capture clocks 38.1, 35.8 and 39.0 ps early
(``runs/signoff_paths.rst``), against 37 to 39 ps on ``flow-26b``. On
``flow-29c`` about 27 ps of it was the 5% derates on the tree and the rest
the capture gates. That split was not measured again on ``flow-32``. The check-model miss of ``flow-29e`` does not recur: the
timing model is within 2.8 ps of flat timing on ``flow-32``.
