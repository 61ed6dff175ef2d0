Peak power and drop at SS and FF (power-ss-1, power-ff-1, power-ss-2, power-ff-2)
==================================================================================

Sign-off takes the peak-workload power and the static drop at TT. The
requirements' drop limit, 3% on each rail at 1.25 times peak-workload power,
names no corner, and the requirements' other targets are given at SS while
the largest currents come at FF. The sign-off command takes another corner
for power with the locked limits unchanged, so two more configurations
include the project's configuration and set only the power corner
(``signoff/ripple_fpe_ss.toml``, ``signoff/ripple_fpe_ff.toml``). Each run
takes the power and drop checks alone, over the same peak window and with
the specification's SRAM figures::

    signoff run signoff/ripple_fpe_ss.toml --only power,ir -j 4 --out build/signoff_ss

The locked limit of 2.4% at peak power then applies at that corner's supply
(0.63 V at SS, 0.77 V at FF, against 0.70 V at TT). Static drop is linear in
the load currents, so the drop at 1.25 times the power is 1.25 times the
measured drop.

Results
-------

``power-ss-1`` and ``power-ff-1`` ran on ``flow-23b`` (release 1.0,
``720965e``), ``power-ss-2`` and ``power-ff-2`` on ``flow-26b`` (the 1.1
design of ``2b09eed``). The TT figures are those of the whole runs
``signoff-13`` and ``signoff-16``.

======= ====== ========== ========= ========= ============== ============== ===========
Release Corner Power (mW) VDD drop  VSS drop  VDD at 1.25 x  VSS at 1.25 x  Within 3%
======= ====== ========== ========= ========= ============== ============== ===========
1.0     TT     159.44     1.83%     2.07%     2.29%          2.59%          yes
1.0     SS     143.05     1.94%     2.23%     2.43%          2.79%          yes
1.0     FF     194.29     1.95%     2.20%     2.44%          2.75%          yes
1.1     TT     138.45     1.76%     2.30%     2.20%          2.88%          yes
1.1     SS     126.43     1.90%     2.47%     2.37%          3.09%          no (VSS)
1.1     FF     166.77     1.85%     2.45%     2.31%          3.06%          no (VSS)
======= ====== ========== ========= ========= ============== ============== ===========

In mV, 1.1 drops 11.95 (VDD) and 15.55 (VSS) at SS and 14.28 and 18.84 at
FF. Both runs of 1.1 end SIGNOFF FAIL on the VSS drop item, at 2.4686% and
2.4474% against 2.4%, and pass every other item. Power at SS is lower than at
TT because the SS libraries' internal and switching figures are lower at
0.63 V, while leakage rises from 0.30 to 2.16 mW.

Where the VSS drop of 1.1 comes from
------------------------------------

The worst pin is the same at every corner: ``clkbuf_leaf_1_u_pipe0__08505_``
at (20.574, 198.72) um, in the pin channel between the two northern j-set
memories of the west band, where pipeline 0's cells sit. Only 5 supply pins
at SS and 4 at FF lie above 2.4%, all on the one row at 198.72 um between
x = 20.0 and 22.1 um. Three clock buffers abut there (a leaf of a stage
gate of ``u_pipe0``, the buffer of a memory's clock pin and the root buffer
of another stage gate), at the west end of the channel's row, whose nearest
VSS strap on M3 is at x = 22.41 um.

At TT the worst 20 um tile there went from 10.1 mV in 1.0 to 16.1 mV in 1.1
(``runs/ir_peak.rst``). Power placed in that part of the channel
(x = 19 to 29 um, y = 185 to 225 um) rose from 1.49 to 1.62 mW between
``power-5`` and ``power-4``, and its ten largest consumers in 1.1 are clock
buffers, against seven in 1.0. The tree of 1.1 has 124 more clock gates than
1.0's, each with its own leaves, and the tree builder put more of them in
that channel.

The fix
-------

The feed of the M9 straps from the bump sites, straps of their own at the
channels' row ends and the padding of clock cells in the channels took the
drop of the merged layout ``flow-32`` to VSS 1.69% at SS (``power-ss-4``) and
1.67% at FF (``power-ff-4``), 2.11% and 2.08% at 1.25 times power, and VDD to
1.77% and 1.74% (``runs/grid_feed_1_1.rst``). The drop excerpt
(``runs/ir_peak.rst``) gives every corner beside 1.0's figures. ``make
signoff`` now runs both corners.

What was open before the fix
----------------------------

1.1 meets the 2.4% limit at TT, as sign-off judges it, but not the
requirements' 3% at 1.25 times power at SS and FF, which 1.0 meets. Spreading
the clock buffers at that row end, or a strap on M3 at the channel's west
edge, would be the first fixes to try. Neither was tried, since any change
of the layout also moves the clock tree, whose register skew at SS is
already open (``runs/clock_skew_1_1.rst``).
