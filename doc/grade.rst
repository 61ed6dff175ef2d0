Speed grades
------------

Release 1.3 is the 1.45 GHz grade of the block. It is signed off with
``clk`` at 689.7 ps at the SS corner (0.63 V, 100 C), with 5% OCV derates
on cells and nets and a clock uncertainty of 22 ps for setup and 8 ps for
hold. The constraints and views of the hand-off are those of this grade.

A die that clocks its engines at 1.35 GHz (740.7 ps) uses the same layout
and views. The table gives what it gets, measured on layout ``flow-36`` with
``clk`` at 740.7 ps and every other constraint as the grade's. The port
budgets are given in ps and stay as they are, while the scan ports' budget
(40% of the period) and the crossings' bound (one core period) follow the
clock. Power is that of the peak window of the workload, run at the same
period.

==============================  ======================  =========================
Figure                          1.45 GHz, 689.7 ps      1.35 GHz, 740.7 ps
==============================  ======================  =========================
setup slack, functional, SS     +15.4 ps (signoff-24)   +66.4 ps (grade135-t3)
setup slack, shift, SS          +272.2 ps (signoff-24)  +323.2 ps (grade135-t3)
hold slack, both modes, FF      +3.38 ps (signoff-24)   +3.38 ps (grade135-t3)
peak power, TT                  146.17 mW (signoff-24)  139.35 mW (grade135-p3)
SRAM power, TT                  47.91 mW (signoff-24)   47.85 mW (grade135-p3)
logic energy per cycle          67.77 pJ (signoff-24)   67.78 pJ (grade135-p3)
==============================  ======================  =========================

The worst functional path is the same at both periods and gains the whole
51 ps. Hold does not depend on the period. The logic's energy per cycle is
the peak power less the SRAM power, times the period.

The die sources one of two die-level constraint files, each of which
constrains every engine, according to the mode that it times:

============================  ==========  ==================================  ============
File                          Mode        Clocks                              ``scan_en``
============================  ==========  ==================================  ============
``ripple_fpe_die.sdc``        functional  ``clk`` 689.7 ps, ``pclk`` 10 ns    held low
``ripple_fpe_die_shift.sdc``  scan shift  both at 10 ns                       held high
============================  ==========  ==================================  ============

Each file is a mode of its own in the die's timing, and both create the same
two clocks, so a die session sources only one of them. In shift every port
budget is 40% of 10 ns, so with ``fpe_budgets`` set the die's side of each
port has 6 ns.

The functional file creates ``clk`` at the grade's 689.7 ps. A die clocked
at 740.7 ps can time with it unchanged, which is safe but 51 ps tighter
than needed on every path of that clock, or give ``clk`` its own period.
The budget lines count back from the next edge, so at 740.7 ps they leave
the die's side of each port 51 ps more than its budget, and the engine's
side the time that it was signed off with at 689.7 ps.
