First whole sign-off run
========================

``signoff-2`` is ``make signoff`` on the routed layout of ``flow-3``. The
layout was already built, so the target only wrote the hand-off views and ran
the sign-off command, which took 18 minutes and 40 seconds::

  SIGNOFF FAIL ripple_fpe (not signed off): 19 passed; failed: gatesim, equiv,
  rtl, structure, crossings, power, ir, drc, parasitics, record
  figures: bench_sweep_cycles=4170 bench_iset_cycles=9524 synth_cells=97192
  die_area_um2=56880 core_area_um2=54810 cell_area_um2=19297
  setup_slack_ns=0.01367 hold_slack_ns=0.002009

Setup and hold pass in both modes at SS, TT and FF, with 13.7 ps and 2.0 ps
to spare, and so do the clock, electrical, constraint, routing, LVS,
placement, grid, macro, bench, coverage and mutant checks.

Most failures share one cause. The clock-tree hook buffers each SRAM clock
pin with a cell whose instance and output net have the same name, such as
``sram_clock_26352_clk``. The netlist reader refuses the final netlist for
that, so the equivalence, RTL, structure, crossing, gate-simulation, power and
drop checks did not run::

  ERROR: Cannot add cell `\sram_clock_26352_clk' because a signal with the
  same name was already created at .../layout/final.v:65691

The same 21 nets have no or only partial parasitics at every corner. The
router's DRC check found 709 markers of the maximum vertical M4 width and 827
of the M6 width, at the same places, starting at (87.21, 108.46) um. The
record check has no row yet in ``runs/signoff.csv``.

Each failure stands in ``signoff/pending`` with its figure. The name clash
and the parasitics belong to the clock-tree hook, the width markers have not
been traced yet, and the figures will be recorded once the final netlist can
be read.

What was not checked
--------------------

Power and IR drop did not run, so neither figure exists yet. Equivalence of
the same layout's netlist was proved by ``make equiv-layout`` instead (see
the record on equivalence).
