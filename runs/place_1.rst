place_1: first floorplan and placement at full size
====================================================

We ran the floorplan and placement stages on the first synthesis of the full
RTL (97,919 cells, 24,673 flops, PIPES = 2), with the Makefile's flow
settings (LVT, RVT and SLVT, slow and fast corners) and 8 threads. The
floorplan took 16 s and placement 52 s.

Outline
-------

The first floorplan used the outline of the early cell estimate. The floorplan
check failed it::

    FAIL block_utilization: 75.83% (cells 16672 um2 after scan replacement, macros 19498 um2, core 47697 um2; target 66 +- 1.5, 8122 taps not counted)

We set the outline from that cell area, as the floorplan description
derives it, and the bump array grew by one column to keep its outer columns
within 25 um of the edges.

============================ ==================== ====================
                             early estimate       first synthesis
============================ ==================== ====================
core (um)                    184.788 x 258.120    197.856 x 277.020
die (um)                     189.108 x 262.440    202.176 x 281.340
utilization at floorplan     75.83%               65.99%
bumps                        4 x 6, 12 a rail     5 x 6, 15 a rail
============================ ==================== ====================

Floorplan check
---------------

All 10 floorplan checks and all 20 placed checks pass. Local utilization of
the regions after placement (cells, taps and port buffers over the rows each
region holds):

============ ========== ==========
Region       rows (um2) used
============ ========== ==========
j-set 0      1,345      50.0%
j-set 1      1,315      46.3%
West band    9,355      55.1%
Lane 0       7,699      54.8%
Lane 1       7,701      56.2%
Tail 0       1,764      55.3%
Tail 1       1,755      54.9%
East band    1,356      58.6%
============ ========== ==========

The 16 chains hold 1,608 or 1,609 flops in chains 0 to 14 (0.06% apart) and
543 in chain 15, all 24,673 scan flops. Pins: 234 on the west edge, 83 on the
east edge. The same check on the clock-tree database of run cts_2 first
failed the chains: timing repair had fed chain 11's scan input through eight
buffers and inverters, beyond the trace's reach of eight. The trace now
reaches 32, and all checks pass there too, with regions at 52.9 to 65.6%.

Seen to fail. We moved bank 3 of j-set 0 by 5 um east and put ``ld_data[0]``
on the east edge of the placed database; the check exits 1 with::

    FAIL macro_slots: 23 of 24 macros in their slots, 24 slots planned; u_pred.g_set\[0\].g_bank\[3\].u_jmem.u_macro at 79.358 193.320 MX, slot jmem_s0_b3 at 74.358 193.320 MX
    FAIL macro_grid: macros on rows and sites, pins on M4 tracks; u_pred.g_set\[0\].g_bank\[3\].u_jmem.u_macro off the placement grid
    FAIL macro_keepout: 1.08 x 1.08 um around each macro, 1895 cells inside; ...
    FAIL pin_sides: 233 west, 83 east; ld_data[0] on the east edge, planned west

Sign-off, early
---------------

``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL: lock,
placement (taps of all 112,407 cells), exceptions, constrained and sdc
passed, the last three in 221 s. The early run judges no slack.

Placed timing
-------------

At SS with ideal clocks::

    worst slack max -1003.7
    tns max -1916644.2
    worst slack min -6.3

The worst path runs from ``g_pipe1.u_pipe1.j_z[0]`` to
``g_pipe1.u_pipe1.u_diff_z.magnitude[56]``: the 65-bit position difference
maps to a ripple of 40 carry cells (MAJx2, FAx1) at about 25 ps each, and the
magnitude follows in the same cycle. Every stage drives 1 to 2 fF, so the
wires add little, and no placement mends it. The failing endpoints by unit:

====================== ========= ============
Unit                   endpoints worst (ps)
====================== ========= ============
pipeline 1             2,293     -1,003.7
pipeline 0 (by stage)  2,285     -996.1 (u_diff_z), -947.2 (u_rsqrt), -936.6 (u_mass_y)
u_pred                 449       -315.2
u_nbr                  9         -249.6
u_acc                  185       -147.1
u_load                 4         -4.7
====================== ========= ============

The worst u_nbr and u_acc paths start at ``u_ctrl.sweep_clear`` in the west
band and cross the block to both lane tails through a buffer tree of 18
loads, which costs about 250 ps before the accumulate logic. A local copy of
the clear flag in each tail would take that distance off the path.

Before this run
---------------

On a trial netlist of the ports, the 24 macros and 17,000 flops, detailed
routing left 8 spacing markers on M5 and M6 at the lower edges of the i-data
and count macros, where the cell grid's M3 to M8 via stacks landed on M5
within 0.03 um of a macro grid strap. Offsetting each macro's M5 straps to
lie midway between the M3 straps removed them (0 markers afterwards).

Not checked
-----------

The drop on the grid, hold at FF and the shift mode were not run here.
Routing followed in run route_1. The placement picture is ``ripple_fpe_placed.png``,
drawn by the picture script from this run's DEF with the grid hidden.
