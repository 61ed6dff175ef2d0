The make flow from a clean checkout
===================================

``flow-3b`` is ``make final`` in a fresh clone of the repository, with
``build/`` as a plain new folder, on the commit that ``flow-3`` was built
from. It reproduced ``flow-3`` figure for figure (97,216 cells at synthesis,
7.30 ps of setup slack, 2.32 ps of hold slack, 39,044 um2 at 71%, no router
DRC marker) in 3 minutes 37 seconds on eight threads for layout and four for
synthesis. Its final netlist holds 123,093 cells besides taps, fill and
decaps, of which 20.4% are SLVT (25,079), 36.9% LVT and 42.8% RVT, against
the specification's 35% bound on SLVT. We counted them by cell name in the
final netlist.

Restarts
--------

The stages are redone when the content of their inputs changes, not their
dates. In the same clone we touched every RTL file, hook, constraint and tool
file without changing them, and ``make final`` ended in 6 s without running
a stage. We then appended a comment to the clock-tree hook, and ``make
final`` ran the clock tree, routing and the final stage only (2 minutes 50
seconds).

Targets
-------

========================= ============ =================================================
Target                    Time         Measured in
========================= ============ =================================================
``synth``                 31 s         ``synth-2``, four threads
``floorplan``             7 s          ``flow-3b``, the flow's own stage times
``place``                 40 s         ``flow-3b``
``cts``                   52 s         ``flow-3b``
``route``                 33 s         ``flow-3b``
``final``                 28 s         ``flow-3b``, with the GDS merge
``views``                 20 s         ``signoff-2``, on a finished layout
``equiv``                 59 s         ``synth-2``
``equiv-layout``          19 s         ``flow-3``, the checker alone
``early``                 3 min        ``flow-2``, on the placed DEF
``bench``                 25 s         ``flow-3b``'s clone, 24 runs passed
``signoff``               18 min 40 s  ``signoff-2``
========================= ============ =================================================

Each call also spends about 5 s hashing the stages' inputs and reading the
flow's settings.
