Runs
====

Each run that decided something has a record beside this table. Setup is
timed at SS and hold at SS and FF, with the functional constraints,
placement parasitics, 5% OCV and the uncertainties. Area is the flow's design area (cells, taps and macros)
and its share of the core.

======================== ============ ========== ============ ========= ======== ===== ===================
Run                      Stage        WNS (ps)   TNS (ns)     Hold (ps) Overflow DRC   Area (um2)
======================== ============ ========== ============ ========= ======== ===== ===================
`place_1`_               placement    -1,003.7   -1,916.6     -6.3      0.0994   n/a   37,216 (68%)
`cts_1`_ (SRAM clocks)   clock tree   n/a        n/a          n/a       n/a      n/a   n/a
`cts_2`_ (SRAM clocks)   clock tree   -243.9     -259.3       0.8       n/a      n/a   39,406 (71.9%)
`cts_3`_ (SRAM clocks)   clock tree   -236.0     -296.9       0.4       n/a      n/a   38,794 (70.8%)
`route_1`_               detail route -238.1     -305.8       n/a       103      0     39,024 (71%)
======================== ============ ========== ============ ========= ======== ===== ===================

Hold at placement is with ideal clocks. The first clock-tree run was judged
by its SRAM clock leads alone and was not timed. After the tree, area is the
cells, taps and macros over the core, summed by the floorplan check after the
repair that follows the tree. Overflow is the global placer's final
density overflow at placement and the global router's count of overflowed
GCells at routing, whose timing is that of global route.

.. _place_1: place_1.rst
.. _cts_1: cts_sram_clocks.rst
.. _cts_2: cts_sram_clocks.rst
.. _cts_3: cts_sram_clocks.rst
.. _route_1: route_1.rst
