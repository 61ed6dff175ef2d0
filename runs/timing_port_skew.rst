Timing at sign-off on the first routed layouts
==============================================

``signoff-1`` ran the sign-off command's slack, clock and electrical checks
(``--only slack,clocks,electrical``) on the routed layout, with
parasitics extracted afresh and both modes at the SS, TT and FF corners. It
took 22 minutes on four cores. Setup and hold pass in both modes at every
corner, and so do slew, capacitance and the clock-pin slew::

  PASS  electrical   13 of 13 items passed, 553 s
  PASS  slack        36 of 36 items passed, 555 s
  FAIL  clocks       14 of 16 items passed, 1301 s
    fail port_skew/func/SS/clk: 0.11035 ns (at most 0.037035),
      u_acc.u_readback.words_sent[3]$_DFF_P_/CLK at 0.4898, mean 0.3794;
      31 of 227 port registers over
    fail port_skew/func/TT/clk: 0.058489 ns (at most 0.037035), ...
      1 of 227 port registers over
  figures: period_ns=0.7407 setup_slack_ns=0.016822 hold_slack_ns=0.00178

The worst setup slack is 16.8 ps and the worst hold slack 1.8 ps. Timing
paths that touch the macros rest on their typical-only views and are
estimates.

The one miss is the skew among the core clock's port registers, which
sign-off holds to 5% of the period (37 ps). At SS the readback's registers in
``u_acc.u_readback`` are clocked 110 ps after the mean arrival of 379 ps, and
31 of the 227 registers on port paths lie outside the bound. At FF the spread
is 30 ps and passes. The readback's registers sit behind clock gates, and the
tree builder balances gated branches against free ones only coarsely. The
miss is left to the clock-tree work and stands in ``signoff/pending``.

Second look
-----------

``signoff-1`` was started on the layout of ``flow-2`` while ``flow-3`` was
being built over it, so its figures belong to ``flow-2``'s layout or to a mix
of the two. Run again on ``flow-3`` alone (``--only clocks``, 20 minutes), the
clock check passed 16 of 16 items. The port skew at SS was 29 ps against the
37 ps bound, and at FF 10 ps::

  port_skew/func/SS/clk 0.028979 ns (at most 0.037035),
    u_nbr.g_pipe[1].count_state[8]$_DFF_P_/CLK at 0.4151, mean 0.3862;
    0 of 227 port registers over

The whole sign-off run on the same layout (``signoff-2``) agreed. The port
skew has 8 ps of margin on this layout, and a later tree can lose it: the
check is worth watching after each change to the clock tree.

What was not checked
--------------------

Only these checks ran in ``signoff-1``. Since a layout was rebuilt in the same
build folder while it ran, we now start sign-off runs only once the layout
that they read is finished.
