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
