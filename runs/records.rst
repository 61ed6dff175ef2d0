records-1: unit picture, congestion map and sign-off paths
==========================================================

The pictures and the path excerpt in ``runs/`` are now those of layout
``flow-32`` (commit ``f1634f5``) and its whole run ``signoff-18``, made by
the same targets (run ``records-4``). The figures in the text below are
still those of ``flow-11``, where the record was first made.

Three records let the layout and the sign-off results be read without the
machine: a placement picture colored by unit (``ripple_fpe_units.png``), a
congestion map of the global route (``ripple_fpe_congestion.png``) and an
excerpt of the worst timing paths (``signoff_paths.rst``). All three were made
from layout ``flow-11`` (commit ``a590e93``) and its whole sign-off run
``signoff-11``. The ``6_final.def`` in the build folder has the SHA-256 that
``signoff-11`` lists among its inputs, so the layout is the one signed off.
Each record is remade by a make target of its own, and none of the targets
starts the flow: a missing input fails them.

Cells by unit
-------------

.. image:: ripple_fpe_units.png
   :width: 480

``make picture-units`` draws the placed DEF (``3_place.def``, before the clock
tree) with OpenROAD's own ``save_image``, as ``make picture`` does. Each
standard cell is put into one of OpenROAD's eight highlight groups by the
prefix of its instance name, so each unit has its own color. Cells outside
the units stay grey: 7,827 repair buffers, 7,112 end caps, 1,591 taps, 313
port buffers and a few top-level cells such as the reset synchronizers. The
24 macros are drawn hatched and labeled by memory from their instance names,
and the legend gives each unit's count:

========= ==================== ======== ============
Unit      Contents             Cells    Color
========= ==================== ======== ============
u_load    load port            1,790    green
u_apb     APB slave            1,411    magenta
u_ctrl    control              979      dark magenta
u_pred    predictor            12,236   yellow
u_pipe0   force pipeline 0     34,625   red
u_pipe1   force pipeline 1     34,635   blue
u_nbr     neighbor lists       5,498    dark green
u_acc     accumulators         10,736   cyan
other     outside the units    16,866   grey
========= ==================== ======== ============

The data flow reads from west to east. The load port, the APB slave and the
control sit together in the west band between the two j-sets, with the
predictor north of them. Pipeline 0 fills the north lane and pipeline 1 the
south lane, and each also takes the pin channels of the j-set on its side. The
accumulator logic runs down the channel between the accumulator files and the
lists, and the neighbor logic spreads over the east band between the two count
files. Highlights need OpenROAD's GUI, so the target runs ``openroad -gui``
offscreen. The GUI exits with status 0 even after an error, so the script
draws into ``build/records`` and the target copies the picture to ``runs/``
only if it was written.

Congestion at global route
--------------------------

.. image:: ripple_fpe_congestion.png
   :width: 480

``make picture-congestion`` reads the flow's own global-route database
(``5_1_grt.odb``) with the router, through ``tools/gcell_usage.sh`` and
``scripts/gcell_usage.tcl``, and dumps the capacity and usage of every GCell
and routing layer that the router keeps in it (358 by 498 GCells of 0.57 um).
``scripts/congestion_map.py`` then draws the map with KLayout's Python module.
The openroad executable cannot read that database, and the heat map of
OpenROAD's GUI shows only routes that OpenROAD itself has made. The fill of a
GCell is its used tracks over its capacity on M2 to M7. The router counts its
25% layer reserve and the blockages as used, so no GCell is below about 25%.
Over a macro, whose obstructions fill M1 to M4, only M5 to M7 count. GCells
with overflow on any layer are white and marked.

The dump is the route of the flow's database after its last incremental
update. Its overflow equals the last figure of ``5_1_grt.log``, and the target
fails when the two differ:

================ =============================== ===============================
Figure           Dump of ``5_1_grt.odb``         ``5_1_grt.log``, last figure
================ =============================== ===============================
overflow         18 tracks in 16 GCell layers    18 tracks on 16 GCell edges
by layer         M4 2 tracks, M6 16 tracks       ..
wirelength       .. (the dump holds no wires)    1,104,889 um (first full route)
================ =============================== ===============================

The median fill is 47.9%, the 99th percentile 83.3%, and the fullest GCell
(101.4%) lies at (178.4, 124.3) um, at the south edge of the east band, next to
the tightest area that the router's log names, (175.6, 123.1) to (177.8,
125.4) um. The macros' pin edges,
the j-set pin channels and the west edges of the two i-record macros, where the
pipeline heads meet on the centre line, are the other hot spots.

We first tried OpenROAD's own global route on a DEF of the clock-tree stage,
written by the router from ``4_cts.odb``, with the flow's layer settings
(signals on M2 to M7, clocks on M4 to M7, 25% adjustment, 30 congestion
iterations). It does not reproduce the flow's route, so it was not used:

================= ============================ ==================================
Figure            Flow, first full route       OpenROAD on the CTS DEF, timed
================= ============================ ==================================
wirelength        1,104,889 um                 1,111,030 um (1,110,421 untimed)
overflow          20 tracks on 18 edges        none
M2 usage          15.20%                       37.59%
M6 usage          20.61%                       7.50%
================= ============================ ==================================

The timed run read the SS libraries and ``4_cts.sdc``, and its global route
took 84 s on four threads.

Sign-off paths
--------------

``make path-excerpts`` reads ``timing/MODE/SS/setup.rpt`` and
``timing/MODE/FF/hold.rpt`` of a sign-off output folder (``SIGNOFF_OUT``,
by default ``build/signoff/ripple_fpe``) for both modes and writes
``runs/signoff_paths.rst``. ``SIGNOFF_RUN`` names the run in the excerpt.
Every line of each report must be a path header, a stage, one of the known
clock and constraint lines, a total or the slack, so a missing report, a cut
or unknown line, a path of the wrong type or a report without paths stops it.
The limit of each path is the first rule that applies to its cells, as the
excerpt lists them. On ``signoff-11`` the worst setup paths of ``func`` are
two multiplier paths of pipeline 0 (17 and 18 logic levels with five adder
cells and a fanout of 20) and a chain of 14 OA222 cells in pipeline 1, each
captured 35 to 42 ps earlier than launched. The worst setup paths of
``shift`` are the crossing from ``pclk`` to ``clk`` under its 740.7 ps bound,
at 353.2 ps. Hold at FF is limited in both modes by the APB write-data inputs
(2.1 ps on ``apb_wdata[1]``), with a zero external delay and the capture clock
11.5 ps after the reference clock.

Checks on bad inputs
--------------------

Each target was run on spoiled copies in ``build/records/bad``, and each
failed with the message shown:

================================================ ================================================
Input                                            Result
================================================ ================================================
``shift/FF/hold.rpt`` removed                    ``hold.rpt: missing``
a stage line without its cell's parentheses      ``setup.rpt:162: cannot read ...``
a hold report in place of ``func/SS/setup.rpt``  ``a min path in a report of max paths``
a report cut after 20,000 bytes, or 5 lines      ``expected Path Type``, ``expected Path Group``
a slack line without ``(MET)``                   ``expected the slack``
an empty report                                  ``no paths``
a DEF with ``u_load`` renamed                    ``no cells of u_load``, no picture, target fails
no DEF                                           ``picture-units: FAIL, no file ...``
``3_place.odb`` in place of ``5_1_grt.odb``      ``holds no GCell grid``
a log without an overflow figure                 ``no overflow figure``
a log whose last figure says 19 tracks           ``the dump's overflow differs from the router's log``
a dump cut after 500,000 lines                   ``truncated``
a dump line with a value that is not a number    ``cannot read ...``
================================================ ================================================

Not checked
-----------

The unit picture was drawn only from ``3_place.def``. On the final DEF the
clock tree, the hold buffers and the fill cells would join the grey cells,
which was not tried. The colors are the GUI's fixed highlight colors, and
pipeline 1's blue is dark on the black background. The limit statements are
rules on the kit's cell names (a master without ``_ASAP7_`` is a macro,
``FA``, ``HA`` and ``MAJ`` are adder cells, hold buffers are named
``hold``), not a timing analysis. The congestion map has no wirelength to
compare, and KLayout's text generator draws capitals only. CI makes none of
these records. The map needs the ``klayout`` Python module, which
``python3`` has on this machine.
