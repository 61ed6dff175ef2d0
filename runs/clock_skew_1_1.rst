Register skew of release 1.1 at SS (checks-8, flow-27a to flow-27c)
====================================================================

The floorplan asks for at most 30 ps of register skew on ``clk`` at SS, and
release 1.0 had 27.8 ps (``checks-7``). On the 1.1 layout ``flow-26b`` the
clock report of the project checks (run ``checks-8``) gives 41.4 ps, so 1.1
misses that target. Sign-off has no limit on it, and setup and hold pass
(``signoff-16``: +17.5 ps at SS, +2.7 ps at FF).

========== ======== ======= ======= ======= ====================
Corner     Min (ps) Mean    Max     Skew    1st to 99th pct.
========== ======== ======= ======= ======= ====================
SS         275.3    287.4   316.7   41.4    16.7
TT         210.0    221.1   242.9   33.0    14.0
FF         175.0    185.8   203.3   28.3    14.8
========== ======== ======= ======= ======= ====================

Cause
-----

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

What is open
------------

The estimate after the tree does not predict these branches to within the
5 ps that the target leaves. The next step is a balance on the routed
layout, with the extracted wires: move the late leaves and gates found on
the routed database to earlier nets, take the wires off the two nets that
each move touches, and route them again in the ECO stage, with skew at SS
checked there before the final stage. It was not tried.
