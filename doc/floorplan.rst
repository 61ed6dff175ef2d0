Ripple-FPE floorplan
====================

Ripple-FPE is laid out as one flat block. Data enters on the west edge, where
the load port, the APB slave and the predictor sit between the two j-sets,
flows east through the two force pipelines, and leaves on the east edge from
the readback logic between the two lane tails. Every position below is
computed by the layout scripts from the core box and the macros' sizes, so
the figures here follow from the outline and the margins given.

Outline
-------

Utilization is counted as the flow counts it when it sizes a core: the
standard-cell area at floorplan, after the scan flops are swapped in and
before any buffering, plus the macro footprints, over the core area. The
target is 66%.

The 24 macros cover 19,498 um2:

================== ===== ============== ========
Macro              Count Size (um)      um2
================== ===== ============== ========
fakeram_256x128    8     16.72 x 84.0   11,236
fakeram7_64x256    2     33.25 x 46.8   3,112
fakeregfile_64x64  10    8.36 x 28.0    2,341
fakeram_256x64     4     16.72 x 42.0   2,809
================== ===== ============== ========

The outline is set from the netlist of RTL freeze (run ``flow-8``). After
the scan swap its floorplan holds 17,432 um2 of standard cells (taps not
counted), so the core needs (17,432 + 19,498) / 0.66 = 55,955 um2. At the
planned 1.4:1 portrait shape that is 199.92 by 279.89 um, which rounds to
3,702 sites of 0.054 um and 1,036 rows of 0.27 um:

* core 199.908 x 279.720 um (55,918 um2, 66.04%);
* die 204.228 x 284.040 um, with 2.16 um between core and die on every side.

The margin of 2.16 um is 8 rows and 45 M4 tracks, so rows and M4 tracks keep
the same phase in core and die coordinates. The outline is fixed from RTL
freeze on and does not grow. The first estimate of 12,000 um2 of cells gave a
core of about 185 x 258 um. Synthesis came out larger, and the swap alone adds
0.073 um2 to each of the 24,895 flops. The first synthesis held 16,672 um2
and set a core of 197.856 x 277.020 um, on which the freeze netlist reached
67.3%.

Regions
-------

Coordinates are in um from the core's lower-left corner.

============= =========================== =========================================================
Region        Box (x0, y0 to x1, y1)      Contents
============= =========================== =========================================================
j-set 0       0, 195.48 to 88.94, 279.72  four fakeram_256x128 in two facing pairs, read and write
                                          registers in the two pin channels
j-set 1       0, 0 to 88.94, 84.00        the same, mirrored about the horizontal axis
West band     0, 84.00 to 88.94, 195.48   load port, APB, control, predictor, pipeline heads
Lane 0        88.94, 139.86 to 160.76,    pipeline 0 with its i-data macro at the west end
              279.72
Lane 1        88.94, 0 to 160.76, 139.86  pipeline 1, mirrored
Tail 0        160.76, 157.68 to 199.91,   four accumulator files, the count file and two list
              279.72                      macros of pipeline 0 with the tail logic between them
Tail 1        160.76, 0 to 199.91, 120.88 the same for pipeline 1
East band     160.76, 120.88 to 199.91,   readback and the result port
              157.68
============= =========================== =========================================================

The floorplan check holds each region to 70% local utilization, counted as
cell area over the area of the rows that the region holds. The block-level
66% leaves the j-set channels lightly filled and the lanes near 55%; the
figures of each placed run are in the run records.

Macros
------

Every macro has its pins on its west edge on M4 in the kit's orientation.
A macro is placed so that its pin edge faces logic, never the die edge or
another macro's back, and so that its lower edge lies on a row boundary and
its pins lie on M4 tracks. Macros that abut do so with their backs or their
pinless ends, 2 um and more apart.

* **j-sets.** Each set is two facing pairs. From the west: bank 0 with its
  pins to the east (its back to the die edge), a 10 um pin channel, bank 1
  facing west, a 2 um gap between backs, bank 2 facing east, another 10 um
  channel, and bank 3 facing west. Sites round the channels to 10.01 um and
  the set to 88.94 um wide. Set 0 has its address and clock pins at the
  south end, towards the west band, and set 1 is its mirror image.
* **i-data.** Each fakeram7_64x256 sits 10.8 um east of the j-sets, pins
  facing west into the west band, which holds the pipeline heads. Lane 0's
  macro lies just north of the centre line with its controls to the south,
  lane 1's just south of it.
* **Lane tails.** Along the east edge the two list macros and the count file
  face west. The four accumulator files stand in a column 14 um further west
  and face east, so the accumulate adders, the gathers and the count logic
  share one channel between the two columns. Lane 0's stack starts at the
  north edge and lane 1's at the south edge, and the east band lies between
  them. Mirrored about the horizontal axis the register files' pins would
  fall between M4 tracks, so they keep their controls to the north in both
  tails.

Rows, taps and keep-outs
------------------------

Rows stop 1.08 um from every macro. Taps are the kit's tap cell, 25 um
apart in a checkerboard, within the kit's 30 um, and the end caps are the
same cell, so every row segment, the 10 um channels included, starts and ends
with a tap. The tap command can leave rows shorter than 14 um beside a macro
without taps, so the tap script gives any row segment still without one a tap
at both ends. In the runs so far no row needed it.

Where two macros stand one above the other less than 4 um apart, their halos
leave a strip of a few rows between them (eleven strips, 2.2 to 4.0 um tall).
No spare cluster fits there, and a cell legalized into one at the east edge
lay 21.5 um from the nearest cluster with every kind (layout ``flow-35``). Each
strip is a placement blockage, its rows are cut back to the blockage's edge
with a tap at each new end, and the spare plan counts it as a macro.

Pins
----

Pins are on M4 (west and east edges). On the west edge the APB pins,
``pclk`` and ``presetn`` take the south third of the west band's span, the
load port, ``clk`` and ``rst_n`` the middle third, and ``scan_en`` and
``scan_in`` the north third. On the east edge the result port and
``scan_out`` take the span of the east band. The pin placer orders the pins
within each span.

Power grid
----------

The grid is fed from a bump array over the block. Bumps stand on a 50 um
pitch, VDD and VSS in a checkerboard, centred so that the outer rows and
columns lie within 25 um of the die edges. On 204.2 x 284.0 um that takes
5 columns and 6 rows, 15 bumps a rail. The outer columns sit 2.1 um inside
the east and west edges and the outer rows 17.0 um inside the north and
south edges. Each bump's 20 um pad, clipped at the outline, lands on the M9
straps of its rail that run under it, and the sign-off drop analysis feeds
the grid at points on those straps, 4 um apart along each strap.

The M9 pitch of 5.0 um a rail divides the bump pitch, and the straps are
offset from the bump sites so that each pad's centre lies midway between a
VSS and a VDD strap. Every inner pad then lands on four straps of its rail
with 20 feed points, and every edge pad on two with 10, so that both rails
are fed alike across the block: 240 points a rail. At 5.4 um the straps drifted
against the bumps, and the pads of the second column landed on three VSS
straps against four VDD straps, the fourth column the other way round, so
that VSS was fed through fewer points in the west and VDD in the east. The
grid script stops if the pads of one column land on unequal feeds.

=========== ================ =========== ============ ====================================
Layer       Use              Width (um)  Pitch (um)   Notes
=========== ================ =========== ============ ====================================
M9 (vert.)  VDD, VSS straps  1.5         5.0 a rail   60% of the layer, block pins, offset
                                                      from the bump sites
M8 (horiz.) VDD, VSS straps  1.6         5.4 a rail   59% of the layer
M5 to M7    none over cells              via landings of the M3 to M8 stacks only
M5          over macros      0.12        5.4 a rail   cross the macros' M4 rails, stack to M8
M3 (vert.)  rail stitches    0.09        5.4 a rail   2.7 um between VDD and VSS, and
                                                      ten straps at row ends beside
                                                      macros
M1, M2      cell rails       0.018       0.54         follow the rows
=========== ================ =========== ============ ====================================

The M3 straps join the cells' rails to the mesh through via stacks wherever
they cross an M8 strap of their rail. The core grid stops 0.54 um from every
macro. At the rows' halo of 1.08 um it lost the strap nearest one edge of each
10 um j-set pin channel, the cells along that edge lay 4 to 6 um from their
rail's strap, and the drop peaked there (run ``signoff-6``, 2.52% on VSS).
With 0.54 um each channel keeps two straps of each rail, but where the strap
of a rail nearest a macro lies between the macro and the rows' end, it takes
no rail, and that rail was fed from one side over up to 5.2 um at the row
end. The macros' clock taps sit at those ends, and the worst pins of both
rails lay there (layout ``flow-28g``: VSS at the west end of a j-set channel,
VDD at the east end of a tail channel). The grid script therefore finds each
channel between macros 4 to 16 um apart, and where the nearest strap of a
rail lies more than half the pitch inside a row end, it adds a strap of that
rail 0.25 um inside the end. These five straps (VSS at x = 20.23, 65.968,
73.028 and 172.618 um, VDD at 183.998 um from the die's west edge) run the
core's height with their stacks, and took 0.4 to 1.3 points more of M4 to M7
in the channels at global route. Release 1.3 applies the same rule at every
row end within 1.5 um of a macro, since two SRAM clock buffers at the east
end of a row beside the east macro column, 4.4 um from their VDD strap, gave
the worst drop of the first 1.3 layout (2.39% at SS, run ``power-ss-5``).
That adds five straps (VDD at x = 100.298, 136.492, 161.048 and 192.098 um,
VSS at 92.968 um), and a strap keeps clear of the macro grids' M5 straps,
which lie midway between the cell grid's and can reach past a macro's halo. M4 to M7 keep only the stacks'
landings, so their tracks stay free for the pipelines, the j-record fanout
and the accumulator buses. Each macro's M5 straps are offset to lie midway
between the M3 straps, because a stack's M5 landing beside a macro's edge
otherwise comes too close to a macro strap. The M6 to M7 and M3 to M8 stacks
use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias one of 0.114 um, as
the kit's spacing rules need. A stack is at most five cut rows tall over cells and seven
over macros, so that its M4 and M6 landings stay within those layers'
maximum widths.

We estimated 150 mW at the peak workload, 103 mW of logic and 47 mW of
SRAM. Shared by 15 bumps a rail, that is about 14 mA a bump at 0.7 V.
Sign-off's IR check reads the feed points from the sign-off sources file,
which the grid script writes. On run ``signoff-13`` (layout ``flow-23``) it
measured 159.4 mW and a drop of 1.83% on VDD and 2.07% on VSS against 2.4%
(estimates, since the SRAM power is the specification's). On the 1.1 design
with the grid above (layout ``flow-28i``), the same check at SS reads 1.60%
on VDD and 1.50% on VSS (run ``power-ss-3``), and at FF 1.54% and 1.40% (run
``power-ff-3``).

Clock
-----

The tree is built from the ``clk`` pin to a root at the block centre, with
its skew bounded to 20 ps and none spent on data paths. The routed tree
spreads about 10 ps more than the builder's own estimate, so the bound lies
under the 30 ps target at SS. The SRAM clock pins
are taken off their nets before the tree is built, so the tree builder sees
only registers as sinks. Afterwards each pin is hung on the register tree
below the net it was taken from, about 60 ps at SS ahead of the median clock
arrival of the registers that feed it, counted over the registers in the
timing fan-in of the inputs that the pin checks. That is the 15 to 50 ps at FF that
keeps the macros' 50 ps hold from costing a delay cell on every input. A
pin first tries the twelve tree nets within 40 um whose drivers' arrival
predicts the lead best, measuring each, and hangs there only if it gives
40 ps and slows the net's other loads by 2 ps at most. A macro clock pin
loads a net like fifty registers, so otherwise it gets a clock buffer of the
tree's kind, fed from an earlier net within 80 um, where the candidates are
ranked by the buffer's delay as measured with the macro's pin as its load.
The buffer is tried beside the macro and halfway to each net's driver. A try
costs the lead's distance from 60 ps, and ten times each picosecond by which
it slows the net's loads over 2 ps or leaves the lead outside 40 to 100 ps.
The cheapest try wins, with or without a buffer. On run ``flow-29c`` all 34
pins went through buffers of their own, and the clock report reads every
lead at 19.9 to 45.2 ps at FF.

The tree builder hangs a clock gate on a leaf and builds the gated branch
below it, so a gate whose branch needs two levels comes late. After the tree
each gate whose branch arrives over 12 ps after the registers' mean moves its
clock pin to an earlier tree net, an ancestor or one of the twelve nearest,
that keeps the branch within 14 ps of the mean and slows that net's other
loads by 3 ps at most, and takes no SRAM clock lead further outside 40 to 100
ps at SS. No gate joins a net that clocks a macro. Where no net serves, the
gate may take a stronger size of its Vt. On ``flow-23`` six gates moved and three were resized, and
register skew at SS is 27.8 ps. On ``flow-29c``, the 1.1 design, three gates
moved and register skew at SS is 25.0 ps.

The ECO stage balances the routed tree again when register skew of ``clk``
at SS is over 26 ps on its own extraction. A branch is the set of registers
below one clock gate or free buffer whose input lies on the free tree. Each
branch with a register over 13 ps from the mean moves that input to another
net of the free tree whose driver lies within 25 um, or to one of the three
nets above it, or takes another size. The placement estimate gives only the
change that a try makes, added to the extracted arrivals. The touched nets
are routed again and extracted, the balance runs at most twice, and the
stage fails if skew at SS is then over 30 ps.

The same stage measures every SRAM clock lead on its extraction as the clock
report does, in one session for SS and one for FF. A pin within 5 ps of its
window's edge has its clock buffer moved to another free net or resized,
judged in the same way, as long as register skew at SS stays within 28 ps or
no wider than it was. This repair runs before the skew balance in each round,
the skew balance may take no lead further out, and the stage fails on a lead
outside its window at either corner. On run ``flow-31c`` the leads are 42.3
to 84.6 ps at SS and 19.9 to 44.2 ps at FF.

When the tree is legalized, each cell that drives a clock net in a channel
between facing macros keeps ten sites free on either side, so that two clock
cells there stand at least 1.08 um apart in a row. The tree builder and the
SRAM clock taps put their buffers near the macros' pin edges, at the channels'
row ends, and three of them on one rail there set the worst VSS drop of
layout ``flow-26``. On ``flow-28i`` 190 cells are padded. The padding keeps
them apart along a row only, not across the rail between two rows.

Hold is repaired to 0 ps on the estimates after the tree and at global
route, padding only the ends that miss, because the estimates err by under
5 ps at the 99th percentile in either direction. The ECO stage after routing
then repairs hold on its own extraction to 4.5 ps, since that extraction read
the worst hold ends at FF 1.2 to 2.5 ps better than sign-off. The record of
that work is ``runs/hold_repair.rst``.

Scan
----

After the floorplan every flop is swapped for the scan flop of the same
drive and Vt, keeping its name, and every clock gate's test enable is tied to
``scan_en``. After the first global placement the flops are stitched by
location into 16 chains. Chain 15 holds the ``pclk`` domain. The core flops
are cut into 15 horizontal bands of equal count, chain 0 at the south, and
each band is walked from west to east in 3 um columns, up one column and
down the next, so that each chain runs from its ``scan_in`` pin on the west
edge to its ``scan_out`` pin on the east edge. A chain never ends on a
synchronizer's first stage: such a flop is moved one place forward.

Once the clock tree is built, each chain is reordered before hold repair. It
keeps its flops and its ports, but its flops are grouped by the clock leaf
net that drives them, the groups run west to east, and within a group the
flops go from the latest clock arrival to the earliest. A shift link then
launches no earlier than it captures, except where it crosses to the next
leaf, and the scan links needed 350 hold buffers on ``flow-23`` where they
had needed 5,831.

Spare cells
-----------

From release 1.2 the layout holds clusters of spare cells, so that a late fix
to the function can be made in the signal metals alone. A full cluster holds
two INVx2, one BUFx2, two NAND2x1, two NOR2x1, one XOR2x1, one AO21x1, one
OA21x2 and one SDFHx1, all LVT, and one TIELOx1. NAND and NOR build any
function, and AO21, OA21 and XOR2 are the netlist's most used complex gates
(5,139, 2,228 and 3,141 of them on ``flow-32``), so a small fix seldom
needs more than a cluster. SDFHx1 is the design's only flop. The gates take
the smallest drive that the dont-use list allows, and x2 for the inverter,
buffer and OA21, which may have to carry about 20 um of wire and a few
loads. We chose LVT because a fix may land on a pipeline path with 16 ps of
slack, where RVT is slower, and because LVT adds nothing to the SLVT share,
which is capped at 35%.

The clusters are placed after global placement and fixed before detailed
placement (``flow/spares.tcl`` with ``scripts/spare_plan.py``). The core is
cut into 16 um tiles, and each tile with cells gets a cluster at the centroid
of its cells. A tile whose cells fill 60% of its rows gets two, one for each
half, which puts the extra clusters in the pipelines' datapaths. More are
then added until every cell is within 16 um of a cluster, measured to the
cluster's farthest member, which leaves 4 um for legalization against the
20 um rule. A cluster takes two rows, 2.5 um clear of any macro, so that the
sites next to the SRAM pins stay free for their hold buffers. In a channel
under 12 um wide it is a small cluster with one cell of each kind, which
stands in the channel's middle. Cells with M2 shapes (the flop and the XOR)
keep off the grid's M3 straps, whose vias land on the M2 rails.

Every input of a spare gate, and the spare flop's D, SI and SE, are tied to
the cluster's own TIELO. Outputs are left open. The gates and the tie nets
are dont_touch, so that no repair or buffer removal touches them. The spare
flop's clock pin is an ordinary sink of the free clock tree, since a flop
with a tied clock is an unclocked register, which sign-off's constrained
check rejects, and a dont_touch flop stops the tree builder. The spare flops
are in no scan chain, and their clock load counts in skew and power.

On ``flow-33`` the planner placed 273 clusters (199 full and 74 small),
3,054 cells with 341 um2, or 0.6% of the core. The starting utilization
counts the netlist at the floorplan, before any cell is added, so it stays
66.78% and the floorplan check keeps its rule of 66% within 1.5 points. The
spares are counted with the buffers, in each region's 70% and in the final
utilization. ``make check-spares`` holds every placed layout to the rule
that each logic cell has a cluster with every kind within 20 um, and to the
clusters' kinds, masters, ties and fixed places. ``make check-spares-bad``
removes the cluster that is alone in reach of the most cells and expects the
check to fail.

Floorplan check
---------------

The floorplan check reads the floorplan database and a placed one. It holds
them to the block utilization (66% within 1.5 points), each macro's slot,
orientation, grid and pin edge, the taps, the grid's layers and feed points,
signal routing on M2 to M7 only, each region's 70%, the macros' keep-outs,
the pin sides, and the 16 chains with their clocks, ends and balance within
5%. It prints a PASS or FAIL line for each and exits non-zero on any miss.
