RTL freeze
==========

The RTL is frozen as it stands at commit ``03dafa0``, whose last change holds
a waiting sweep through both cycles after a burst closes (record
``count_close_fix.rst``). Every unit of the specification is in, the bench's
twelve runs pass in both simulators, and the first full pass through scan,
clock trees, routing, GDS and a whole sign-off run in both modes had no RTL
fault left to fix. From here on an RTL change needs a reason from a report,
a review or a failing test, and that reason is recorded in ``runs/``.

Freeze netlist
--------------

Synthesis of the frozen RTL (``make synth``, run ``synth-4``):

=============================== ==========================================
Figure                          Value
=============================== ==========================================
cells                           102,202, of them 24,895 registers
cell area                       34,688 um2 with the 24 macros
SLVT share                      13.8% of cells
estimate at SS                  741 ps missed by 23 ps (wires, tree, ports)
cells after the scan swap       17,432 um2 at the floorplan (taps not counted)
=============================== ==========================================

The estimate at SS is synthesis's own guess at the layout. The layout of the
same netlist closes at SS with positive slack after the tree and repair
(run ``flow-8``).

Outline
-------

Utilization is counted as the floorplan's standard-cell area after the scan
swap and before buffering, plus the macros' 19,498 um2, over the core area,
at a target of 66%. The freeze netlist then needs (17,432 + 19,498) / 0.66 =
55,955 um2 of core, 199.92 by 279.89 um at the planned 1.4:1 portrait shape,
which rounds to 3,702 sites by 1,036 rows:

========== ============================= =====================
Box        Size (um)                     Area (um2)
========== ============================= =====================
core       199.908 x 279.720             55,918
die        204.228 x 284.040             58,009
========== ============================= =====================

The outline is set in the flow settings (``DIE_AREA``, ``CORE_AREA``) by
commit ``8356bb6`` and does not change from here on. That commit sized it
from the netlist just before the last RTL fix, 17,414 um2, which rounds to
the same sites and rows. The floorplan check of
``flow-8`` reads 66.04% (17,432 + 19,498 um2 over 55,918 um2). The outline of
the first synthesis, 197.856 x 277.020 um, had put the freeze netlist at
67.34%.
