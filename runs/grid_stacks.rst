flow-4: grid stacks within the kit's widths on M4 and M6
========================================================

Sign-off's deck found 709 markers of M4.W.2 (M4 at most 480 nm across) and
827 of M6.W.2 (M6 at most 640 nm) in ``signoff-2``, from (87.21, 108.46) um
on. That point is an M3 rail strap under the lower edge of a VSS M8 strap.
M4 and M6 run horizontally, so the height of a shape is its width there. The
grid script's stacks from the M3 straps to the M8 straps filled the whole
1.6 um height of the M8 strap with 20 cut rows, and drew every landing that
tall. At (87.21, 108.46) the database holds::

  M4  VIA34/VIA45 landings and fill   0.046 x 1.566 um
  M6  via6_7 landing                  0.054 x 1.552 um
  V5  one cut, via5_6_24_32_1_1

The macros' M5 to M8 stacks drew 0.12 x 1.574 um on M6, which gave the extra
M6 markers. The single V5 cut comes from the kit's generated M5 to M6 rule,
which fits only a 0.032 um M6 wire. It carried each stack's current through
one 11.8 ohm cut (sign-off's figure for V5).

The script now caps the cell grid's stacks at 5 cut rows and takes the fixed
VIA56 in arrays instead of the generated rule (``-max_rows 5 -dont_use_vias
M6_M5``), and caps the macros' stacks at 7 rows. Landings are then 0.366 um
on M4 and 0.374 um on M6 in the cell grid, and 0.534 um on M6 over the
macros, within the kit's width tables (0.408 and 0.544 um). The stacks, the
M3 stitches, the macro straps and the feed points stay where they were, and
``power_sources.toml`` is unchanged. With sign-off's cut resistances, a cell
grid stack drops from 14.1 to 11.4 ohm, since five V5 cuts replace one; a
macro stack rises from 1.4 to 4.0 ohm. The floorplan check's floorplan stage
now holds the grid's M4 and M6 shapes to those widths::

  PASS grid_landings: tallest grid shape 0.366 um on M4 (at most 0.408), 0.534 um on M6 (at most 0.544), 0 over

On the old grid the same item fails with 5,978 shapes over, 1.566 um at most.
Smaller landings also free routing room: global routing of ``flow-4`` had
973,030 M4 and 1,016,918 M6 resources against 922,869 and 963,686 in
``route-0`` on the same floorplan, and its last overflow was 1 track on 1 edge.

Sign-off on ``flow-4`` (``signoff-3``)::

  drc figures: drc_violations 0, drc_stock_markers 56359
  fail pending/rule/M4.W.2: nothing fails under the pending row ripple_fpe:drc:rule/M4.W.2: remove the row
  grid connected/VDD: 0 pins and shapes are cut off
  ir drop/VDD: 1.941 % (at most 2.4), 13.6 mV

=============================== =============== ===============
\                               flow-3          flow-4
=============================== =============== ===============
M4.W.2 / M6.W.2 markers         709 / 827       0 / 0
tallest M4 / M6 grid shape (um) 1.566 / 1.574   0.366 / 0.534
cuts V3 / V5 / V6 (grid)        44,267 /        11,196 /
                                33,061 /        21,990 /
                                75,066          21,990
cell grid stack (ohm)           14.1            11.4
macro stack (ohm)               1.4             4.0
=============================== =============== ===============

The drop decides between the two grids. ``flow-5a`` is ``flow-5`` (see
``tree_macro_load.rst``) built with the old grid script, and sign-off's drop
check on each (``signoff-4`` and ``signoff-5a``) starts from the same
synthesized netlist and runs the same workload::

  flow-5a drop/VSS: 2.5096 % (at most 2.4), 17.6 mV at clkbuf_0_g_pipe1_u_pipe1__08508_ (72.36, 68.04)
  flow-5  drop/VSS: 2.1026 % (at most 2.4), 14.7 mV at clkbuf_0_g_pipe1_u_pipe1__08508_ (72.576, 64.8)

=============================== =============== ===============
\                               flow-5a, old    flow-5, new
=============================== =============== ===============
drop VDD                        2.11%, 14.8 mV  1.81%, 12.6 mV
drop VSS                        2.51%, 17.6 mV  2.10%, 14.7 mV
last global-route overflow      54 tracks on    3 tracks on
                                53 edges        3 edges
flow WNS / hold (ps)            12.79 / 0.76    11.59 / 2.84
=============================== =============== ===============

The two grids differ only in their stacks, and with the old ones the layout
fails the drop limit.

A second draw of 122 windows (``--seed 2``) on ``flow-5`` found no marker
either (``drc_violations`` 0, 57,322 stock markers).

Not checked: the deck runs on a fifth of the die's windows (122 of 609) in
each draw, so the absence of markers is of those windows; every stack is drawn
by the same two rules, and the floorplan check reads them all.
