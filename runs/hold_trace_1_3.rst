Release 1.3 with and without the spare stage (holdpair-on, holdpair-off)
========================================================================

Release 1.2 added the spare stage and 263 hold buffers, and its idle power rose by 1.39 mW, but
neither rise was traced. We built release 1.3 (commit ``255ed62``, core clock 689.7 ps) twice from
one synthesized netlist at the default 8 layout threads. The two layouts differ only in the spare
hook before detailed placement. A third, partial layout tells the spare flops' place on the clock
tree from the clusters' place in the rows.

Runs
----

* ``holdpair-on``: ``make final`` in a worktree of ``255ed62``, the product as it is built. The
  spare stage placed 261 clusters (2,913 cells). Its ``6_final.v`` and ``6_final.def`` have the
  SHA-256 of the product's own run ``flow-34`` (``8232af23...`` and ``b5fbe068...``), so the flow
  is repeatable at 8 threads.
* ``holdpair-off``: ``make final PRE_DETAIL_PLACE_TCL=`` in a second worktree of the same commit,
  with a copy of the first run's synthesis folder (same netlist checksum, synthesis not rerun).
  The flow's variable printout gives the hook empty, the detailed placement log sources no spare
  script, and the final netlist holds no ``spare_c`` cell. No later step needed the spares, so
  nothing else was changed, and no switch was added to the flow. Every later ``make`` in that
  worktree must carry the same empty value, or the stage stamps rebuild the layout with spares.
* ``holdpair-nck``: a trial layout with the spare hook replaced by a copy whose flops take their
  clock pin from the cluster's tie net, and with a tree hook that removes the 261 flops after the
  tree is built and then runs the product's hook. Its placement equals that of ``holdpair-on``
  instance for instance, and its tree has no spare sink. It stopped in the ECO stage, which left
  a register skew of 33.7 ps at SS, over the 30 ps target, so it gives figures up to global route
  only. The two trial hooks were kept outside the project.

Global placement and the placement repair are identical in both runs (same ``3_3`` and ``3_4``
databases). The clusters displace 92,844 cells in detailed placement by 0.36 um on average
(10.5 um at most), and the total displacement rises from 34,618 to 36,131 um.

Hold buffers
------------

The spare stage lowers the count. ``holdpair-on`` has 293 hold buffers and ``holdpair-off`` 426,
so 1.3 would carry 133 more without the spares. The cause is the clock tree that the builder makes
in each case, and the scan reorder and hold repair that follow it.

========================================= =============== ================ ================
Figure                                    ``holdpair-on`` ``holdpair-nck`` ``holdpair-off``
========================================= =============== ================ ================
spare cells in the rows, flops on ``clk`` yes, yes        yes, no          no, no
``clk`` sinks, clock buffers made         24,644, 1,610   24,383, 1,693    24,383, 2,515
``clk`` leaf buffers                      1,187           1,234            2,001
``clk`` latency at SS, tree builder (ps)  264 to 280      292 to 307       295 to 307
``pclk`` clock buffers, depth             80, 4           80, 4            76, 5 to 6
hold buffers, tree stage                  230             265              337
hold buffers, global route                34              21               15
hold buffers before the ECO stage         264             286              352
of them at input ports                    235             229              280
of them at SRAM inputs behind a gate      8               10               32
of them at scan links                     19              43               36
of them at registers                      2               4                4
hold buffers, ECO stage                   29              ..               74
hold buffers, final                       293             ..               426
final: input port, other, register, scan  242, 9, 3, 39   ..               285, 34, 24, 83
register skew at SS, clock report (ps)    24.5            ..               22.4
register skew at FF, 1st to 99th pct (ps) 19.0, 11.8      ..               29.8, 17.3
scan links across clock leaves            2,026           2,014            2,968
scan links captured > 10 ps after launch  11              28               29
========================================= =============== ================ ================

The class split comes from ``scripts/hold_buffers.tcl`` on each run's database after global
route and on the final one (``make hold-report``). The scan link figures are the tree as built,
at FF on placement estimates, with arrivals taken without derates.

``scripts/hold_buffer_sinks.py`` on the two final netlists gives the same totals by unit and
load (rows of over 3 buffers)::

    unit                  load                    on       off
    u_load                flop D                 155       157
    u_apb                 flop D                  40        81
    g_pipe1               scan input SI           18        38
    u_acc                 cell input              10        34
    u_pred                scan input SI           20        31
    top level             cell input              24        20
    u_pipe0               scan input SI           16        20
    g_pipe1               flop D                   0        16
    u_acc                 scan input SI            3        11
    u_nbr                 scan input SI            1         7
    u_pipe0               flop D                   1         4
    u_acc                 flop D                   1         4
    hold buffers                                 293       426

The 133 fewer buffers of the product fall into three causes.

* 43 at input ports, 41 of them at the APB unit's flops (40 against 81). They come from the
  clusters' place in the rows, since ``holdpair-nck`` has the product's placement, its ``pclk``
  tree and 229 such buffers before the ECO stage against 235. The clusters move 381 of the APB
  unit's 574 flops, by 0.18 um on average, and the builder then makes a ``pclk`` tree of depth 4
  in place of 5 to 6, 25 ps earlier at FF. The port budgets count from the mean arrival, yet the
  late capture of the 45 APB flops at FF comes 13.2 ps after their ports' reference in
  ``holdpair-on`` and 16.4 ps after it in ``holdpair-off``. Their mean slack in the tree as built
  is -8.8 against -13.9 ps, so most of them need two buffers without spares.
* 25 at the accumulator's SRAM write inputs behind an inverter (the class "other"). The SRAM
  inputs within 5 ps of hold at FF on the tree as built fall from 38 to 8 with the clusters.
  These follow the placement too, as ``holdpair-nck`` shows (10 buffers, 8 inputs).
* 44 at scan links and 21 at registers, most of them added by the ECO stage on extracted wires at
  FF (the ECO stage adds 20 scan and 1 register buffer in the product against 47 and 20). The
  scan reorder groups each chain by clock leaf, so a smaller leaf means more links that cross
  from one leaf to the next. The tree without spares has 2,001 leaves, 2,968 such crossings and
  29 links captured over 10 ps after launch, against 2,026 and 11 in the product. Its arrivals at
  FF also spread wider (17.3 against 11.8 ps between the 1st and 99th percentile). The spare flops
  as sinks matter here: ``holdpair-nck`` keeps the product's leaves, yet without the spare sinks
  its tree comes out 28 ps later with 28 late links and 43 scan buffers before the ECO stage.

We read the endpoints that gained or lost buffers by pairing each hold chain's load pin across
the runs with the worst hold path of the tree as built at FF. Of 294 ends whose count differs,
126 are scan inputs whose chain neighbour changed, 86 moved more by their launch and capture
arrivals than by their data path, and 4 the other way. Of the other 78, 61 are the flow's port
buffers and the accumulator's SRAM inverters, which are no timing ends, and 16 are delay-line
flops of pipeline 1 that the ECO stage padded in ``holdpair-off`` alone (2.9 to 7.0 ps of slack in
its tree as built, over 15 ps in the product's). A further 134 buffers sit at ends that keep
their count, and the load unit's port data flops hold 155 and 157 buffers in the two runs.

The tree builder does not answer smoothly to its input. Without spares it made 905 more clock
buffers for 261 fewer sinks, and the ``pclk`` tree, which has no spare sink, changed with the
placement alone. So the spare stage can move the count either way, and this pair says nothing
about the 1.2 rise, which was not rebuilt.

Idle power
----------

``make idle-power`` on both layouts (``idlepair-1``, the workload's idle window of 16,416 to
17,616 ns, every net annotated) and the per-instance tables, split by instance name and cell.

===================== =============== ================ ==========
Idle power at TT (mW) ``holdpair-on`` ``holdpair-off`` difference
===================== =============== ================ ==========
total                 9.395           8.409            +0.986
spare flops           0.474           ..               +0.474
other spare cells     0.003           ..               +0.003
clock tree buffers    5.607           5.046            +0.561
clock gates           0.329           0.306            +0.023
registers             1.565           1.573            -0.008
other logic           1.417           1.483            -0.067
hold buffers          0.000           0.000            0.000
===================== =============== ================ ==========

``scripts/spare_power.py`` reads 0.4742 mW in the 261 spare flops, 0.4736 mW of it internal power
on their clock pins, and 0.0026 mW of leakage in the 2,652 other spare cells. On ``holdpair-off``
it fails as it must ("no spare cell among the 116894 instances"). Their clock pins also load the
leaf nets. At 0.4915 fF a pin, 0.7 V and 1.45 GHz that is 0.09 mW in the leaf buffers, a figure
worked out from the library and not read from the report, and the wire to the spare flops is not
counted in it.

The product's tree has 1,723 buffers against 2,625 but draws 0.56 mW more, 0.22 mW of it
internal and 0.35 mW switching. Its leaves are larger cells (346 ``BUFx12f`` and 581 ``BUFx6f``
against 108 and 601, and 162 ``BUFx3`` against 784). So of the 0.99 mW, about 0.57 mW is the
spare flops' clock pins (0.47 mW in the flops and 0.09 mW of pin load), about 0.47 mW the
different tree, and the rest nets to -0.05 mW. Most of that rest is leakage, since
``holdpair-off`` leaves 4,911 more SLVT cells in the logic (0.07 mW more leakage). There are no
extra tree buffers to charge, since the product's tree has 902 fewer.

Commands
--------

::

    cd /work/main && git worktree add -b holdtrace /work/wt-hold main
    mkdir -p /var/cache/ripple_fpe/hold_on && ln -sfn /var/cache/ripple_fpe/hold_on /work/wt-hold/build
    cd /work/wt-hold && make final && make hold-report clock-report idle-power
    python3 scripts/spare_power.py build/docs/idle/instances.tsv

    git -C /work/main worktree add --detach /work/wt-hold-off holdtrace
    mkdir -p /var/cache/ripple_fpe/hold_off && ln -sfn /var/cache/ripple_fpe/hold_off /work/wt-hold-off/build
    cp -a /var/cache/ripple_fpe/hold_on/synth /var/cache/ripple_fpe/hold_on/macros /var/cache/ripple_fpe/hold_off/
    cd /work/wt-hold-off && make final PRE_DETAIL_PLACE_TCL=
    make hold-report clock-report idle-power PRE_DETAIL_PLACE_TCL=

    python3 scripts/hold_buffer_sinks.py on=<on>/6_final.v off=<off>/6_final.v

Here ``<on>`` and ``<off>`` are the two results folders. The hold and clock reports were run
under ``taskset -c 0-7``, since ``make hold-report`` starts six sessions of two threads.
``holdpair-nck`` was built the same way in a third worktree, with both hook variables set to the
trial hooks. The endpoint pairing, the scan link counts and the power split were one-off scripts
on dumps of the databases, kept outside the project.

Not checked
-----------

* Sign-off was not run on either layout, and the ECO stage's setup and hold figures are the only
  timing given (setup at SS 11.98 and 13.04 ps, hold at FF 4.60 and 4.61 ps).
* ``holdpair-nck`` has no final layout, so its ECO-stage buffers and its idle power are unknown,
  and the split of the ECO stage's 45 buffers between the spare sinks and the placement is open.
* Why the builder makes such different trees from such close inputs was not traced. It is the
  layout tool's own choice, and a fixed clustering size was not tried.
* The 1.2 layouts were not rebuilt, so the 1.1 to 1.2 rise stays untraced. The drop from 1,158
  hold buffers in 1.2 to 293 in 1.3 was not traced either.
* The wire share of the spare flops' clock load was not measured.

On flow-36, the release layout
------------------------------

The release layout has changed since the pair above. It gained the row-end straps, the
placement blockages in the strips between stacked macros, and an ECO stage that balances the
clock only over 28 ps of register skew. We built the pair again on ``flow-36`` (commit
``617fe62``, core clock 689.7 ps) from its synthesized netlist at the default 8 layout threads,
each side in a worktree and build folder of its own.

* ``hold36-on``: ``make final`` on copies of ``flow-36``'s synthesis, macro view, layout and
  stamp folders. Make rebuilt every layout stage from the floorplan on, because the stage
  stamps hold the absolute paths of the hooks and constraint files, and a new worktree changes
  them (the stamps differ in nothing else, and the synthesis stamp is the same). A dry run
  (``make -n final``) cannot show this, since it takes every stamp as rewritten and lists the
  whole flow down to synthesis, so the stamps were computed and compared first. The rebuilt
  ``6_final.def``, ``6_final.v``, ``6_final.spef`` and ``5_4_eco.odb`` have the SHA-256 of
  ``flow-36``'s own (``25aa7ebd...`` for the DEF, ``9c439ac0...`` for the netlist), so this is
  the product as built. The spare stage placed 264 clusters (2,943 cells).
* ``hold36-off``: ``make final PRE_DETAIL_PLACE_TCL=`` on a copy of the same synthesis and
  macro view folders (netlist ``da878fa0...``, synthesis not rerun). The placement stamp gives
  the hook empty, the detailed placement log sources no spare script, and the final netlist
  holds no ``spare_c`` cell. Apart from the hook, only the spare view, its checks and the ECO
  trials name the spares, and ``make final`` runs none of them. Every later ``make`` carried the
  same empty value, and the stage stamps were the same before and after the reports.

The floorplan, global placement and placement repair databases are identical in both runs
(same ``2_floorplan``, ``3_3`` and ``3_4`` databases). With the clusters, detailed placement
displaces the cells by 38,628 um in total, against 37,027 um without them. The ECO stage of
``hold36-off`` also moved five SRAM clock buffers to other taps, because one lead at FF was
13.6 ps, under the 15 ps edge of its window::

    eco: leads  fast   13.6 to   44.9 ps, 1 outside 15 to 50   ->     20.3 to   44.9 ps, 0 outside 15 to 50

Hold buffers on flow-36
~~~~~~~~~~~~~~~~~~~~~~~

On ``flow-36`` the spare stage leaves the count unchanged. Both layouts carry 360 hold
buffers, but at different ends.

========================================== ================== ===================
Figure                                     ``hold36-on``      ``hold36-off``
========================================== ================== ===================
spare cells in the rows, flops on ``clk``  yes, yes           no, no
``clk`` sinks, clock buffers made          24,647, 1,660      24,383, 2,488
``clk`` leaf buffers                       1,329              2,033
``clk`` latency at SS, tree builder (ps)   264.5 to 281.1     259.5 to 272.3
``clk`` skew, tree builder (ps)            16.5               12.8
``pclk`` clock buffers, depth              78, 4              105, 5
clock leaves of the 16 scan chains, summed 2,069              2,978
hold buffers, tree stage                   287                289
of them input port, other, register, scan  239, 3, 1, 44      255, 24, 1, 9
hold buffers, global route                 34                 8
hold buffers before the ECO stage          321                297
hold buffers, ECO stage                    39                 63
hold buffers, final                        360                360
final: input port, other, register         274, 3, 4          263, 24, 17
final: scan, SRAM                          77, 2              56, 0
ends under 5 ps at FF, tree as built       177, 4, 102, 14    177, 15, 64, 24
ends under 0 ps at FF, tree as built       150, 0, 48, 1      169, 0, 23, 11
register skew at SS, clock report (ps)     26.5               24.2
register skew at FF, 1st to 99th pct (ps)  19.1, 15.2         19.1, 14.4
``clk``, ``pclk`` mean insertion at FF     183.2, 76.1        174.3, 87.6
========================================== ================== ===================

The class split comes from ``scripts/hold_buffers.tcl`` on each run's clock tree, global
route, pre-ECO and final databases, and the final one is ``make hold-report``'s. The ends under
5 and 0 ps are that report's tree as built, at FF on placement estimates, given as input port,
register, scan link and SRAM input. The tree builder's figures are from its log, and the leaves
of the scan chains are the scan reorder's own lines (``scan_order: chain 0 of 1625 flops on 110
clock leaves`` and so on).

``scripts/hold_buffer_sinks.py`` on the two final netlists gives the totals by unit and load
(rows of over 3 buffers in either run)::

    unit                  load                    on       off
    u_load                flop D                 182       166
    top level             cell input              24        44
    u_apb                 flop D                  42        39
    u_pred                scan input SI           36        13
    g_pipe1               scan input SI           25        23
    u_acc                 cell input               0        22
    u_pipe0               scan input SI           16        21
    u_nbr                 scan input SI           14         8
    g_pipe1               flop D                   0        11
    u_acc                 scan input SI            3         7
    u_load                scan input SI            6         2
    hold buffers                                 360       360

The "top level" cell inputs are the flow's port buffers, with hold buffers between them and
the ports. Counted by port on the final netlists, the load and APB data ports hold 241 buffers
with spares and 238 without (``ld_data`` 195 against 191, ``ld_last`` 2 and 2, the APB ports 44
against 45), and ``scan_in`` holds 33 against 27. Against the near even count at the data ports,
three classes move.

* 22 fewer at the accumulator's SRAM write inputs behind an inverter (the class "other", 3
  against 24 from the tree stage on). In the tree as built the accumulator's SRAM inputs within
  5 ps of hold at FF fall from 23 (11 of them failing) to 5 with the clusters. This is the same
  direction as on ``flow-34`` (8 against 32).
* 13 fewer at registers. 11 of them sit at stage 1 of pipeline 1's ``u_y1_delay`` delay line,
  which the ECO stage padded in ``hold36-off`` alone. In that layout's tree as built, 12 of
  those flops lie 2.0 to 4.9 ps from hold at FF, and none does in the product's. ``flow-34``
  showed 16 delay-line flops of pipeline 1 in the same way.
* 29 more at scan inputs (104 against 75 by load, with 6 of the 29 behind ``scan_in``, and 77
  against 56 scan links by class), which turns ``flow-34``'s result around. The product's tree
  has fewer leaves, and the chains, which the scan reorder groups by clock leaf, run over 2,069
  leaves against 2,978, so fewer links can cross from one leaf to the next. Yet its tree as
  built leaves 102 links within 5 ps of hold at FF against 64. Most of the difference lies in
  the neighbour unit (20 against 3) and the predictor (27 against 16). The builder made the
  product's tree wider (16.5 against 12.8 ps), and it stays wider when routed (26.5 against
  24.2 ps at SS). The tree stage pads 44 links in the product against 9, and the ECO stage then
  adds 19 against 42 on the extracted wires, which closes part of the gap.

The input-port class, which holds the ``scan_in`` chains as well as the data ports, changes
its sign on the way. The tree stage gives the product 16 fewer (239 against 255), and global
route and the ECO stage then add 35 to it against 8, so it ends with 274 against 263.

Set against ``flow-34``, the product rose from 293 to 360 buffers and the layout without spares
fell from 426 to 360. The APB unit, which gave ``flow-34`` 41 of its 133, now holds 42 against
39, although the product's ``pclk`` tree is again of depth 4 against 5 and 11.5 ps earlier at
FF. The tree builder still answers unevenly to small changes of its input. On ``flow-36`` the
spread of the tree seems to count for the scan links more than the number of crossings does.

Idle power on flow-36
~~~~~~~~~~~~~~~~~~~~~

``make idle-power`` on both layouts (``idlepair-2``, the workload's idle window of 16,416 to
17,616 ns, every net annotated), with the per-instance tables split by instance name and cell
as above. The energy per cycle is the power times the 689.7 ps clock period.

================================= ================ ================= ==========
Idle power at TT (mW)             ``hold36-on``    ``hold36-off``    difference
================================= ================ ================= ==========
total                             9.686            8.405             +1.282
energy per cycle at 689.7 ps (pJ) 6.681            5.797             +0.884
spare flops                       0.480            ..                +0.480
other spare cells                 0.003            ..                +0.003
clock tree buffers                5.929            5.131             +0.798
clock gates                       0.299            0.294             +0.004
registers                         1.569            1.571             -0.002
other logic                       1.407            1.407             0.000
hold buffers                      0.000            0.001             -0.001
================================= ================ ================= ==========

The report gives ``idle power 9.686 mW: internal 5.403, switching 3.817, leakage 0.465 mW`` for
the product and ``idle power 8.405 mW: internal 4.577, switching 3.351, leakage 0.476 mW``
without spares. ``scripts/spare_power.py`` reads 0.4797 mW in the 264 spare flops, 0.4790 mW
of it internal power on their clock pins, and 0.0026 mW of leakage in the 2,679 other spare
cells (``spares 2943 cells, 0.4823 mW of 9.6864 mW (4.98%)``). On ``hold36-off`` it fails as
it must ("no spare cell among the 116450 instances"). The same working as above gives the
flops' clock pins 0.09 mW in the leaf buffers (264 pins at 0.4915 fF, 0.7 V and 1.45 GHz).

The product's tree has 1,772 buffers against 2,626 but draws 0.80 mW more, 0.35 mW of it
internal and 0.45 mW switching. Its leaves are again larger cells (331 ``BUFx12f`` and 525
``BUFx6f`` against 49 and 446, and 152 ``BUFx3`` and 72 ``BUFx4f`` against 644 and 474). So of
the 1.28 mW, about 0.57 mW is the spare flops' clock pins (0.48 mW in the flops and 0.09 mW of
pin load) and about 0.71 mW the different tree. The rest nets to zero within 0.01 mW.

Commands on flow-36
~~~~~~~~~~~~~~~~~~~

::

    cd /work/main && git worktree add --detach /work/wt-h36on 617fe62
    mkdir -p /var/cache/ripple_fpe/h36on && ln -sfn /var/cache/ripple_fpe/h36on /work/wt-h36on/build
    cp -a /var/cache/ripple_fpe/f36/{synth,macros,flow,stamps} /var/cache/ripple_fpe/h36on/
    cd /work/wt-h36on && make build/synth/inputs.sha build/stamps/floorplan.sha
    cmp build/stamps/floorplan.sha /var/cache/ripple_fpe/f36/stamps/floorplan.sha
    make final
    taskset -c 0-7 make hold-report && taskset -c 0-7 make clock-report && make idle-power
    python3 scripts/spare_power.py build/docs/idle/instances.tsv

    cd /work/main && git worktree add --detach /work/wt-h36off 617fe62
    mkdir -p /var/cache/ripple_fpe/h36off && ln -sfn /var/cache/ripple_fpe/h36off /work/wt-h36off/build
    cp -a /var/cache/ripple_fpe/f36/{synth,macros} /var/cache/ripple_fpe/h36off/
    cd /work/wt-h36off && make final PRE_DETAIL_PLACE_TCL=
    taskset -c 0-7 make hold-report PRE_DETAIL_PLACE_TCL=
    taskset -c 0-7 make clock-report PRE_DETAIL_PLACE_TCL=
    make idle-power PRE_DETAIL_PLACE_TCL=

    python3 scripts/hold_buffer_sinks.py on=<on>/6_final.v off=<off>/6_final.v

The stage splits came from ``HOLD_DB=<db> $(LAYOUT_EXE) -exit -no_init -threads 2
scripts/hold_buffers.tcl`` on ``4_cts``, ``5_1_grt``, ``5_3_fillcell`` and ``6_final``. The ends by
unit came from ``scripts/hold_endpoints.tcl`` with ``HOLD_DUMP`` set, on each run's
``4_1_cts_unrepaired`` database at FF. The by-port count and the power split were one-off
scripts, kept outside the project.

Not checked on flow-36
~~~~~~~~~~~~~~~~~~~~~~

* Sign-off was not run on ``hold36-off``. Its ECO stage gives setup at SS 11.97 ps and hold
  at FF 4.76 ps, against ``flow-36``'s 11.99 and 4.55 ps.
* No trial with the spare flops off the clock was built on ``flow-36``, so the share of the
  placement and of the spare sinks in each class is not known here. ``flow-34``'s split does
  not carry over, since the scan links turned around.
* Why global route and the ECO stage add 35 port buffers to the product against 8, why the
  ECO stage adds 42 scan buffers without spares against 19, and why the APB unit no longer
  differs were not traced.
* Scan links were not timed link by link, so the number of crossings and of late captures
  that ``flow-34`` gave are missing. The leaf sums are the scan reorder's, not link counts.
* The by-port count finds 265 port-chain buffers in ``hold36-off`` where the class split
  gives 263. The two buffers in between were not run down.
* The wire share of the spare flops' clock load was not measured.
