flow-4: SRAM clock buffers named apart from their nets
======================================================

The first whole sign-off run (``signoff-2``) could not read the final netlist.
The clock-tree hook gave each SRAM clock buffer and its output net one name,
``sram_clock_<id>_<pin>``. The database keeps instances and nets apart, but a
Verilog netlist declares both in one scope::

  ERROR: Cannot add cell `\sram_clock_26352_clk' because a signal with the
  same name was already created at .../layout/final.v:65691

The same clash explains the parasitics. The 21 nets were routed (the routing
check found 0 opens), and sign-off's own SPEF holds a whole record for each,
``*CONN`` with the buffer's ``Y`` and the macro's ``clk`` and three
resistors. But its name map gives net ``*65961`` and instance ``*328324`` the
same name, so the record could not be matched to the net::

  21 of 132065 loaded nets have no or partial parasitics (unrouted or open?):
  sram_clock_26352_clk, sram_clock_31161_rclk, ...

The hook now names the instance ``..._buffer`` and the net ``..._net``, and the
floorplan check's placed stage has a ``names`` item: no instance is named like
a net of the database. On the layout that ``signoff-2`` read, taken from its
DEF, the item fails::

  FAIL names: 21 instances named like a net; sram_clock_26352_clk; sram_clock_31161_rclk; ...

``flow-4`` is ``make final`` from a checkout of the committed RTL, in a folder
of its own, with this fix and the grid fix of ``grid_stacks.rst``. The
whole flow took 3 min 19 s on 8 threads. Its ``6_final.v`` declares 129,571
nets and ports and 120,527 instances, and no name is both (``signoff-2``'s
netlist had 21). The floorplan check passes its 11 floorplan items on
``2_floorplan.odb`` and its 21 placed items on ``6_final.odb``::

  PASS names: 0 instances named like a net

``signoff-3`` ran sign-off's gate simulation, equivalence, RTL, structure,
crossing, placement, macro, grid, routing, power, drop, DRC, LVS, parasitic,
slack, clock and electrical checks on ``flow-4`` (35 min 47 s). Every check
that the clash had stopped now runs and passes. Each still fails only on its
row in ``signoff/pending`` ("nothing fails under the pending row ...: remove
the row")::

  parasitics SS: 0 of 129486 loaded nets have no or partial parasitics
  equiv registers: 24675 of 24675 registers' next states proved equal to the synthesised netlist
  rtl random: 0 differences from the RTL in 64 random runs of 20000 cycles
  power total: 159.6 mW on the run test=workload, mode func, corner TT
  ir drop/VSS: 2.1689 % (at most 2.4), 15.2 mV at clkbuf_0_g_pipe1_u_pipe1__08508_

=============================== ===================== =====================
\                               signoff-2 (flow-3)    signoff-3 (flow-4)
=============================== ===================== =====================
instances named like a net      21                    0
nets without full parasitics    21 of 132,065         0 of 129,486
equiv, rtl, structure           not run               pass
crossings                       not run               pass, 225 crossings
gatesim on the final netlist    not run               12 of 12 runs pass
power                           not run               159.6 mW
ir, VDD and VSS                 not run               1.94% and 2.17%
=============================== ===================== =====================

``signoff-3`` failed one check besides the stale rows. The clock check's
port skew at SS was 92.9 ps against 37.0 ps, for
``u_nbr.g_pipe[0].count_wstate[25]``, late behind a gate. That register skew
comes from the same hook, and ``tree_macro_load.rst`` deals with it.

Not checked: the bench, coverage, mutants and the other project checks, which
read the RTL alone, and the shift mode's crossings, which sign-off does not
search.
