Feed and row ends of the 1.1 grid (flow-28g to flow-28i, power-ss-3, power-ff-3)
=================================================================================

The requirements allow 3% of drop on each rail at 1.25 times the peak-workload
power, and the locked limit holds the measured drop to 2.4%. On the 1.1
layout ``flow-26b`` the VSS drop was 2.47% at SS (``power-ss-2``) and 2.45% at
FF (``power-ff-2``), so both runs ended SIGNOFF FAIL on that item, where
release 1.0 had 2.23% at SS (``runs/power_corners.rst``). The worst VSS pins
lay on one row (y = 198.72 um) at x = 20.0 to 22.1 um, at the west end of the
pin channel between banks 0 and 1 of j-set 0, beside a leaf buffer, an SRAM
clock tap and the root buffer of a gated branch of ``u_pipe0``. Positions here
are in um from the die's lower-left corner, as sign-off gives them.

Three changes, each built into a full layout from the floorplan on, bring the
drop to 1.50% on VSS and 1.60% on VDD at SS, and 1.40% and 1.54% at FF
(layout ``flow-28i``), with setup, hold and routing as before.

Cause
-----

**Feed.** The M9 straps stood at 5.4 um a rail under bumps 50 um apart with
20 um pads, so the straps drifted against the bumps. The VSS pads of the
second column (x = 52.1 um) landed on three M9 straps and its VDD pads on
four, and the fourth column (x = 152.1 um) the other way round, 225 feed
points a rail in all. On its own this is a small effect: with only M9 and its
vias rebuilt on a copy of the routed ``flow-26`` (``power-ss-3a``), the worst
VSS pin went from 15.6 to 14.9 mV at SS and stayed at the row end, and the
tiles that looked weak in the open rows moved by less than 1 mV (table
below).

**Row ends.** The rows of a channel between facing macros stop 1.08 um from
each macro. In the west j-set channels the nearest VSS strap on M3 lies at
x = 19.71 um, between the macro (18.88 um) and the first site (19.98 um), so
no rail reaches it, and the next VSS strap is at 25.11 um (the strap at 22.41
um is VDD). The rails of the row end were fed from one side over 5.1 um. On
``flow-28g`` at SS the drop along the row at y = 198.72 um rose from 8.5 mV at
the strap at 25.11 um to 14.3 mV at the row end, 40% of the worst pin's drop.
The same holds at other channel ends: VSS at the east end of the east j-set
channels (5.0 um) and at the west end of the tail channels (3.9 um), and VDD
at the east end of the tail channels (5.2 um), where the worst VDD pin of
``flow-28g`` lay (x = 183.5 um, y = 44.01 um, an SRAM clock tap of a list
macro).

**Cluster.** The tree builder and the SRAM clock taps put their buffers near
the macros' pin edges, which are these row ends. At the worst pin a
BUFx12f leaf buffer and a BUFx8 root buffer stood in one row with one cell
between them, and a BUFx5 SRAM tap in the row above, all on the one VSS rail.

Fix
---

* ``flow/pdn.tcl`` sets M9 at 5.0 um a rail, which divides the bump pitch,
  1.5 um wide (M9 wider than 1 um needs 1 um of space), with the offset
  taken from the bump sites so that each pad's centre lies midway between a
  VSS and a VDD strap. Every inner pad lands on four straps of its rail (20
  feed points) and every edge pad on two (10), 240 points a rail. M1 to M7
  and the stacks are unchanged, and the M8 to M9 vias keep the 0.114 um cut
  pitch of the deck's rules (13 by 14 cuts on a 1.5 by 1.6 um crossing).
  ``flow/bumps.tcl`` stops when the pads of one column land on unequal feeds.
  On the old grid it stops at column 2::

    bumps: the pads of column 2 land on unequal feeds: A2 VSS 3 straps 15 points,
    B2 VDD 4 straps 20 points, C2 VSS 3 straps 15 points, D2 VDD 4 straps 20 points, ...

  ``signoff/ripple_fpe.sources.toml`` is the file that the script wrote for
  the new grid.
* ``flow/pdn.tcl`` finds each channel between macros 4 to 16 um apart, and
  where a rail's nearest M3 strap lies more than half the pitch (2.7 um)
  inside a row end, it adds a strap of that rail 0.25 um inside the end, or
  just past another strap there. On this floorplan that is VSS at x = 20.23,
  65.968, 73.028 and 172.618 um and VDD at 183.998 um. Each runs the core's
  height with its rail vias and 52 stacks to M8.
* ``flow/clock_padding.tcl``, sourced by the clock-tree hook before its last
  legalization, gives every cell that drives a clock net in such a channel
  ten sites of padding on each side, so two clock cells stand at least
  1.08 um apart in a row. On ``flow-28i`` 190 cells are padded, and the
  least gap between two clock cells in one channel row is 1.08 um on the
  final layout, where it was 0 in the j-set channels of ``flow-26``'s tree.
  Padding acts along a row only: at the worst pin of ``flow-28g`` it moved
  the root buffer 1.08 um east and left the SRAM tap above the leaf buffer.

Results
-------

Drop and power from sign-off's power and drop checks (``--only power,ir``),
with the locked limit of 2.4% measured, at 0.63 V (SS) and 0.77 V (FF). The
rows of 1.0 and ``flow-26b`` are those of ``runs/power_corners.rst``.

============ ====== ======= ========== ========== ========== ========== =========
Layout       Corner Power   VDD        VSS        VDD at     VSS at     Within
                    (mW)                          1.25 x     1.25 x     3%
============ ====== ======= ========== ========== ========== ========== =========
1.0,         SS     143.05  1.94%      2.23%      2.43%      2.79%      yes
flow-23b     FF     194.29  1.95%      2.20%      2.44%      2.75%      yes
flow-26b     SS     126.43  1.90%,     2.47%,     2.37%      3.09%      no (VSS)
                            11.95 mV   15.55 mV
\            FF     166.77  1.85%,     2.45%,     2.31%      3.06%      no (VSS)
                            14.28 mV   18.84 mV
flow-28g     SS     126.38  1.83%,     2.27%,     2.29%      2.84%      yes
                            11.6 mV    14.3 mV
\            FF     166.64  1.80%,     2.26%,     2.25%      2.82%      yes
                            13.9 mV    17.4 mV
flow-28i     SS     126.39  1.60%,     1.50%,     2.00%      1.87%      yes
                            10.1 mV    9.45 mV
\            FF     166.60  1.54%,     1.40%,     1.92%      1.75%      yes
                            11.8 mV    10.8 mV
============ ====== ======= ========== ========== ========== ========== =========

``power-ss-3`` and ``power-ff-3`` on ``flow-28i`` both end SIGNOFF PARTIAL
with both items passed::

  drop/VDD pass 1.5963 % (at most 2.4), 10.1 mV at clkbuf_0_u_pipe0__08461_ (161.406, 208.71)
  drop/VSS pass 1.4994 % (at most 2.4), 9.45 mV at sram_clock_36437_rclk_buffer (173.826, 247.86)

  drop/VDD pass 1.5364 % (at most 2.4), 11.8 mV at clkbuf_0_u_pipe0__08461_ (161.406, 208.71)
  drop/VSS pass 1.403 % (at most 2.4), 10.8 mV at sram_clock_36437_rclk_buffer (173.826, 247.86)

The steps, at SS:

=========================================== ========== ========== ==================
Run and layout                              VDD        VSS        Worst VSS pin
=========================================== ========== ========== ==================
``power-ss-2``, ``flow-26b``                1.90%      2.47%      j-set row end
``power-ss-3a``, M9 alone on ``flow-26``    1.84%      2.37%      j-set row end
``power-ss-3b``, ``flow-28g``, M9 and       1.83%      2.27%      j-set row end
padding
``power-ss-3c``, ``flow-28h``, also the     1.76%      2.03%      tail channel
j-set row-end straps
``power-ss-3``, ``flow-28i``, also the      1.60%      1.50%      tail channel
tail row-end straps
=========================================== ========== ========== ==================

Worst drop at SS in the 20 um tiles named in ``runs/ir_peak.rst`` and in the
two worst tiles of ``flow-28g``, in mV (the tile's lower-left corner in um):

============== ============= ============= ============= =============
Tile           ``flow-26c``  ``flow-26``,  ``flow-28g``  ``flow-28i``
               (old grid)    M9 alone
============== ============= ============= ============= =============
VSS (60, 180)  11.2          10.8          10.0          5.4
VSS (80, 240)  11.8          11.8          11.8          8.6
VDD (180, 80)  11.0          10.2          10.2          5.5
VSS (20, 180)  15.6          14.9          14.3          6.6
VSS (160, 60)  12.9          13.3          13.3          8.3
============== ============= ============= ============= =============

``flow-26c`` at SS (``power-ss-2c``) repeats ``power-ss-2`` to the last
figure: 126.43 mW, VDD 1.8973%, VSS 2.4686% (fail). The tiles that the
straps at the row ends reach, or that lie beside them, gained most, since
those straps run the core's height through the west band as well.

Layout
------

Each layout was built with ``make final`` from the floorplan on, with the
flow's final report, the last overflow figure of ``5_1_grt.log`` and the
router's DRC report. ``flow-26c`` is ``flow-26``'s flow (commit ``6fc696c``)
rebuilt on this machine. It gives ``flow-26``'s figures.

======================= ========== ========== ========== ==========
Figure                  flow-26c   flow-28g   flow-28h   flow-28i
======================= ========== ========== ========== ==========
setup at SS (ps)        12.52      11.97      12.30      12.30
hold at FF (ps)         4.57       4.57       4.56       4.59
setup at global route   9.03       8.52       9.74       8.32
overflow (tracks on     6 on 6     5 on 5     4 on 4     4 on 4
GCell edges)
router DRC markers      0          0          0          0
======================= ========== ========== ========== ==========

None of ``flow-28i``'s four overflowing GCells lies in a channel, where
``flow-26c`` had one in a west j-set channel. Sign-off's slack, clocks and
electrical checks on ``flow-28i`` (``slack-8``) all pass, with setup
+17.05 ps at SS and hold +3.03 ps (``signoff-16``: +17.5 and +2.7 ps). The
floorplan check and the route gate (``make check-floorplan``,
``make check-route``) pass, and ``make check-model`` and ``make check-views``
pass on the views of ``flow-28i``.

The table gives the M4 to M7 use of the channels at global route, used
tracks over capacity summed over the channel's GCells, from
``tools/gcell_usage.sh`` and ``scripts/channel_usage.py``. The router counts
its layer reserve and the grid's landings as used.

============================== ========= ========= =========
Channel (um)                   flow-26c  flow-28g  flow-28i
============================== ========= ========= =========
x 18.9 to 28.9, y 2 to 86      52.4%     52.4%     52.9%
x 18.9 to 28.9, y 198 to 282   51.4%     51.6%     52.1%
x 64.3 to 74.4, y 2 to 86      55.9%     56.0%     56.8%
x 64.3 to 74.4, y 198 to 282   58.0%     57.9%     59.2%
x 171.3 to 185.3, y 2 to 90    55.5%     55.7%     56.1%
x 171.3 to 185.3, y 193 to 281 53.4%     53.4%     53.8%
============================== ========= ========= =========

The row-end straps cost 0.4 to 1.3 points, spread over the four layers, at
most 1.4 points on one layer (M4 and M6 of the north east j-set channel,
45.3% to 46.7% and 47.2% to 48.6%).

Runs
----

* ``flow-26c``: the flow of ``6fc696c`` (``flow-26``'s) built twice, once
  before the changes and once from an export of that commit into a scratch
  build folder, and ``power-ss-2c`` on the second.
* ``power-ss-3a``: the routed ``flow-26c`` in a scratch DEF, with its M9
  straps, M8 to M9 vias and supply pins replaced by those that the new grid
  script drew on its tap-cell database, and sign-off's power and drop checks
  at SS with the new feed points.
* ``flow-28g``: commits ``0ef375f`` and ``e17f6b3`` (M9, padding in the j-set
  channels), ``power-ss-3b`` and ``power-ff-3b``.
* ``flow-28h``: with the row-end straps of the j-set channels only, in a
  scratch build folder, and ``power-ss-3c``.
* ``flow-28i``: commit ``73d4234``, in the project's build folder; its DEF
  equals byte for byte that of the same flow in the scratch folder. Then::

    signoff run signoff/ripple_fpe_ss.toml --only power,ir -j 4 --out build/signoff_ss
    signoff run signoff/ripple_fpe_ff.toml --only power,ir -j 4 --out build/signoff_ff
    signoff run signoff/ripple_fpe.toml --only slack,clocks,electrical -j 4 --out build/signoff_slack
    signoff run signoff/ripple_fpe.toml --only drc -j 4 --out build/signoff_drc

Each drop run took 26 to 28 minutes and each layout 8 to 10.

What is open and what was not checked
-------------------------------------

* The project's clock report fails on ``flow-28i``: three SRAM clock pins
  lie outside 15 to 50 ps at FF (13.4 ps at ``u_acc.g_pipe[0].u_fy`` wclk,
  14.4 ps at ``u_acc.g_pipe[1].u_fz`` rclk, 53.2 ps at
  ``u_pred.g_set[1].g_bank[1]``). The clock-tree hook chose those taps before
  the padding, and it left two leads outside its own window at SS, against
  none on ``flow-28g`` and ``flow-26c``. The row-end straps change the
  placement, and on the new tree the tap search found worse nets. On
  ``flow-26c`` the same report passes. Hold still passes at
  sign-off. Register skew at SS is 39.5 ps on ``flow-28i`` and 41.4 ps on
  ``flow-26c``, as on ``flow-26b``.
* Sign-off's DRC deck ran on ``flow-28i`` (``drc-1``, ``--only drc``) in 122
  of the die's 609 windows, the default draw, and passed with 0 violations.
  Its item gds/wires, which fails when the M8 to M9 vias lack their cut
  pitch, passes with no wire or via of the database missing from the GDS.
  Every window crosses M9 straps and M8 to M9 vias, and no marker is of a
  V8 or M9 rule. Of the 63,828 markers in the rules that stock blocks break
  too, 4,844 are V7.M8.AUX.2 on the cuts of stacks, the new straps' stacks
  among them (x = 183.98 um). The other windows were not drawn.
* Power and drop are sign-off's estimates with the specification's SRAM
  power. TT, sign-off's own corner for them, was not run.
* The padding keeps clock cells apart along a row, not across the rail
  between two rows.
* The RTL is changing on another branch, and each new netlist places
  differently. The rules (M9 pitch and offset from the bump array, straps at
  row ends found from the macros and rows, padding by channel) follow the
  floorplan, not instance names, but their figures hold for this netlist.

On the merged design
--------------------

The grid, the row-end straps and the padding then went into ``flow-32``, the
netlist of ``dc3f04a`` with the SLVT tree and the clock fixes of
``runs/clock_skew_1_1.rst``. Its drop at each corner, with ``flow-28b`` (the
same netlist and tree on the old grid) beside it:

=========== ========== ===================== ===================== =====================
Layout      Corner     Power (mW)            VDD, at 1.25 times    VSS, at 1.25 times
=========== ========== ===================== ===================== =====================
flow-28b    SS         127.18                2.06%, 2.57%          2.05%, 2.56%
flow-32     SS         126.66                1.77%, 2.21%          1.69%, 2.11%
flow-32     TT         138.35                1.66%, 2.08%          1.55%, 1.94%
flow-32     FF         166.63                1.74%, 2.18%          1.67%, 2.08%
=========== ========== ===================== ===================== =====================

The runs are ``power-ss-5`` (``flow-28b``), ``power-ss-4`` and ``power-ff-4``
(``make signoff-corners`` on ``flow-32``) and the whole run ``signoff-18``
for TT, in which sign-off's DRC deck and the grid check passed on the new
grid. On ``flow-28b`` the old grid passed at SS as well, with its worst pins at
two SRAM clock buffers in the east, not at the west row end, so the new
netlist's placement alone moved the worst spot. The worst pins of
``flow-32`` lie at an SRAM clock buffer of the accumulators (VDD) and a leaf
buffer of the north band (VSS), not at a channel's row end. The project's
clock report passes on ``flow-32`` (``checks-11``), with every SRAM clock
lead inside its window.
