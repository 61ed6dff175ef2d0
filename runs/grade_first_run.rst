Release 1.3, first run at 689.7 ps (synth-6, flow-34, profile-1, slack-10)
===========================================================================

Release 1.3 is a 1.45 GHz grade of the same block. The first run takes the
RTL of 1.2 unchanged, synthesizes it at 689.7 ps (synthesis reads the
functional constraints) and lays it out with 1.2's floorplan and flow. The
constraints and ``design.json`` changed in ``737860f``, and nothing else that
the flow reads changed but the spare plan (below).

Synthesis
---------

``synth-6`` is ``make synth`` at 689.7 ps. ``synth-5b`` is the same command
on a checkout of ``36cc326`` (1.2, 740.7 ps) on this machine, for comparison.

=====================================  ===============  ===============
Figure                                 synth-5b, 740.7  synth-6, 689.7
=====================================  ===============  ===============
cells                                  104,981          106,724
area, um2                              35,096.6         35,240.0
estimate of the layout, clock missed   23 ps            68 ps
SLVT share of the cells                13.6%            17.5%
=====================================  ===============  ===============

The synthesis estimate misses the tighter clock by 45 ps more. Its worst
path runs from ``u_pred/u_p2.sum[18]`` to ``u_pred/u_p3.g_part[2]`` through an
INVx1 driving 24 loads, which layout repair resizes.

Spare plan fault
----------------

The first placement stopped in the spare stage: ``spare_plan: 2 clusters
found no room``. Both targets lay at x = 46.5 um, in the 2 um channel between
the SRAMs at x = 28.9 to 45.6 um and 47.6 to 64.3 um. The planner moves a
cell that global placement left over a macro to the nearer side of that
macro's halo, and a cell in the channel was moved from one macro's halo into
the other's and back, so it stayed where no cluster fits. Macros side by side
with less than both halos between them now count as one outline
(``69a0bde``). The plan then places 261 clusters (188 full, 73 small) with
every cell within 16 um at insertion.

Layout and where the time comes from
------------------------------------

``flow-34`` is ``make final`` on ``synth-6``. Starting utilization is 67.05%
(the floorplan check's rule is 66% within 1.5 points, and 1.2 had 66.78%),
69.8% after the tree, 70% at the end. Global route ends with 3 tracks of
overflow on 3 edges, the detailed route with no marker.

``profile-1`` is ``make setup-profile`` on ``flow-34``'s global route
(``5_1_grt.odb``, the slow libraries alone, the global route's parasitics).
Its worst setup slack is +6.5 ps, as the flow's own report gives. By unit:

=================  =========  ========  ===  =======  ========  ========  =========  ======
unit               endpoints  worst ps  < 0  0 to 10  10 to 25  25 to 50  50 to 100  >= 100
=================  =========  ========  ===  =======  ========  ========  =========  ======
g_pipe1            16774      6.8       0    5        222       877       798        14872
u_acc              4295       47.8      0    0        0         3         405        3887
u_apb              1148       514.9     0    0        0         0         0          1148
u_apb_reset_sync   4          618.2     0    0        0         0         0          4
u_core_reset_seen  4          583.9     0    0        0         0         0          4
u_core_reset_sync  4          465.9     0    0        0         0         0          4
u_ctrl             575        92.9      0    0        0         0         1          574
u_load             1524       87.1      0    0        0         0         2          1522
u_nbr              4897       67.3      0    0        0         0         81         4816
u_pipe0            16774      6.5       0    8        231       866       827        14842
u_pred             7012       12.8      0    0        45        234       385        6348
=================  =========  ========  ===  =======  ========  ========  =========  ======

By kind of path:

==========================  =========  ========  ===  =======  ========  ========  =========  ======
kind                        endpoints  worst ps  < 0  0 to 10  10 to 25  25 to 50  50 to 100  >= 100
==========================  =========  ========  ===  =======  ========  ========  =========  ======
reg to reg, depth 0 to 8    40879      14.9      0    0        1         5         80         40793
reg to reg, depth 9 to 12   2230       18.7      0    0        4         57        776        1393
reg to reg, depth 13 to 16  2838       8.4       0    2        184       884       1322       446
reg to reg, depth 17 to 20  1573       6.5       0    9        287       981       280        16
reg to reg, depth 21+       82         7.2       0    2        22        53        5          0
crossing                    192        244.8     0    0        0         0         0          192
gate enable                 410        68.7      0    0        0         0         5          405
port                        316        62.2      0    0        0         0         17         299
sram read                   1859       333.6     0    0        0         0         0          1859
sram write                  2632       69.9      0    0        0         0         14         2618
==========================  =========  ========  ===  =======  ========  ========  =========  ======

Every endpoint within 25 ps of the clock is a register of the two force
pipelines or the predictor, on a path of 13 cells or more. Ports, SRAM reads
and writes, clock-gate enables and crossings all keep over 60 ps.

The worst 20 paths
------------------

Launch and capture are the clock arrivals at the two registers in ps, as the
check times them (late launch, early capture, 5% OCV on both), with the
common path's credit. "Net 0" is capture minus launch with the derates taken
off, where the credit is zero. "Non-SLVT" is the delay of the LVT and RVT
cells on the data path, the launching register included. Vt stands for
threshold voltage. Names drop the ``u_pipe0`` or ``g_pipe1.u_pipe1`` prefix and
the ``g_stage``, ``g_part[0]`` and ``g_split`` levels.

==  =====  ===========================  ============================  ======  =======  ======  =====  ========  =====================================
#   slack  start                        end                           launch  capture  credit  net 0  non-SLVT  cause
==  =====  ===========================  ============================  ======  =======  ======  =====  ========  =====================================
1   6.5    u_rsqrt.u_refine.product[2]  u_mass_y1.g_part[0].part[16]  287.5   249.9    23.6    -10.8  250 ps    Vt
2   6.5    u_rsqrt.u_y0_delay.held[8]   u_rsqrt.u_refine.part[18]     291.8   255.2    8.4     -9.3   42 ps     logic depth
3   6.8    u_rsqrt.u_y0_delay.held[1]   u_rsqrt.u_refine.part[20]     302.2   251.4    19.6    -23.1  0 ps      logic depth, capture clock
4   7.2    u_rsqrt.u_refine.product[2]  u_y1_square.mixed[15]         287.0   249.6    25.3    -10.5  143 ps    Vt
5   7.6    u_rsqrt.u_y0_delay.held[8]   u_rsqrt.u_refine.part[19]     291.8   255.1    8.4     -9.3   0 ps      logic depth
6   7.6    u_rsqrt.u_y0_delay.held[8]   u_rsqrt.u_refine.part[22]     291.8   255.4    8.4     -9.1   28 ps     logic depth
7   8.4    u_y1_delay.held[11]          u_cube.g_part[1].part[28]     290.5   246.9    25.5    -16.7  227 ps    Vt
8   8.4    u_sum_xyz.sum[23]            u_soften.sticky_1             297.8   250.6    8.4     -19.8  210 ps    Vt, clock
9   8.4    u_rsqrt.u_y0_delay.held[8]   u_rsqrt.u_refine.part[21]     291.8   255.3    8.4     -9.2   26 ps     logic depth
10  8.6    u_rsqrt.u_y0_delay.held[8]   u_rsqrt.u_refine.part[20]     291.8   255.2    8.4     -9.3   0 ps      logic depth
11  8.7    u_rsqrt.u_refine.product[2]  u_y1_square.mixed[19]         287.5   248.9    23.6    -11.8  142 ps    Vt
12  8.8    u_rsqrt.u_y0_delay.held[1]   u_rsqrt.u_refine.part[24]     302.2   251.3    19.6    -23.3  18 ps     logic depth, capture clock
13  9.0    u_square_x.low_kept[12]      u_square_x.square[11]         287.8   252.0    19.5    -8.9   378 ps    Vt (launch register 96 ps)
14  10.1   u_square_y.square[23]        u_sum_xy.sticky_1             291.0   252.0    24.8    -11.9  289 ps    Vt
15  10.1   u_j_delay.held[17]           u_diff_z.magnitude[44]        293.6   253.0    13.6    -13.3  216 ps    drive and Vt (launch register 129 ps)
16  10.4   u_square_y.square[23]        u_sum_xy.sticky_1             291.7   250.8    24.7    -13.8  289 ps    Vt
17  10.6   u_rsqrt.u_y0_delay.held[1]   u_rsqrt.u_refine.part[21]     302.2   251.4    19.6    -23.2  26 ps     logic depth, capture clock
18  10.9   u_rsqrt.u_refine.product[2]  u_y1_square.mixed[10]         287.0   249.5    25.3    -10.7  270 ps    Vt
19  10.9   u_rsqrt.u_refine.product[2]  u_y1_square.mixed[18]         287.5   248.9    23.6    -11.8  178 ps    Vt
20  11.1   u_sum_xyz.sum[23]            u_soften.aligned_1[0]         297.8   249.6    8.4     -20.9  229 ps    Vt, clock
==  =====  ===========================  ============================  ======  =======  ======  =====  ========  =====================================

Rows 1, 2, 5 to 7, 9 to 11, 14 and 19 lie in ``u_pipe0``, the others in
``g_pipe1``, the same stages in the other pipeline. Eight paths run from the
reciprocal square root's seed delay into its refinement
(``u_rsqrt.u_refine``): 20 to 24 cells, four or five full adders (145 to 154
ps of the path), and almost all of it SLVT already. Their only gains are a
shorter path in RTL or a later capture clock. The other twelve carry 142 to
378 ps in LVT and RVT cells, the launching register often included (96 and
129 ps from clock to output on rows 13 and 15, where an SLVT register of the
same stage gives 52 to 62 ps). Their largest loads are fan-out nets of 3 to
28 pins and 4.5 to 15 fF, which the repair has buffered and sized, and on row
15 the launching RVT register of size 1 drives 6.3 fF itself.

Without the derates the capture register's clock arrives 9 to 23 ps before
the launch register's on every one of the 20. With them, the capture clock
reads 36 to 51 ps early, and the common path gives back 8 to 25 ps of that.

Fixes by class
--------------

========================  ========================================  ==================================
Class                     What the paths show                       Gain it could give
========================  ========================================  ==================================
threshold voltage, scan   12 of the 20 carry 142 to 378 ps in LVT   about a fifth of that, 30 to 75
flops too                 and RVT cells                             ps, on those 12, none on the
                                                                    refinement paths
sizing and buffering      the repair has sized and buffered the     not estimated, up to 60 ps on row
                          fan-outs, and row 15's register drives    15
                          6.3 fF at size 1
clock arrival at          capture 9 to 23 ps early without          at most 7.9 ps, what the 30 ps
critical registers        derates, register skew at SS 22.1 ps      floor leaves
                          (slack-10)
pipelines' placement      each path lies inside one pipeline stage  not estimated
RTL retiming within the   refinement paths of 20 to 24 cells,       one full adder, 30 to 40 ps, moved
stages                    nearly all SLVT                           into the seed delay's stage
========================  ========================================  ==================================

Decision
--------

The flow repairs setup to 0 ps after the tree and at global route, so it
stops at the first path that meets. The ECO stage after routing then
repairs to its 12 ps margin on its own extraction, and ``flow-34`` ended
there at +11.98 ps. ``slack-10`` ran sign-off's slack, clocks, electrical,
sdc, power and goals checks on ``flow-34``:

================================  ==========  ======================
Figure                            slack-10    floor at 689.7 ps
================================  ==========  ======================
setup, func, SS                   +15.3 ps    at least +8 ps
setup, shift, SS                  +259.2 ps   at least +8 ps
hold, both modes, FF              +2.69 ps    at least +2 ps
register skew, SS                 22.1 ps     at most 30 ps
port skew, SS                     10.7 ps     at most 34.5 ps
power, TT                         145.86 mW   ..
SRAM power                        47.92 mW    ..
logic energy per cycle            67.55 pJ    at most 70.9 pJ
================================  ==========  ======================

Every timing floor holds on the first run, so the paths justify no fix
before the whole run, and none was put into a second run. Each class above
costs a floor that is near: SLVT and sizing raise the logic's energy, which
has 3.3 pJ left, and hold buffers; clock moves spend the 7.9 ps of skew
left; retiming changes the RTL and its stage table. They stay in reserve for
a later ECO. ``flow-34`` goes on to the views and the whole run.

Commands
--------

::

  make synth                                    # synth-6
  make final                                    # flow-34
  make setup-profile                            # profile-1, build/reports/setup_profile.rst
  signoff run signoff/ripple_fpe.toml --only slack,clocks,electrical,sdc,power,goals \
    -v --out build/signoff_q1 -j 8              # slack-10

``slack-10`` ran with ``--only``, so its goals check reported the two goals
whose figures come from other checks (sweep cycles, die area) as not
measured, and its verdict is FAIL for that alone. The whole run judges them.
