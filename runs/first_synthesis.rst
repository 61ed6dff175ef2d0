First synthesis of the full RTL
===============================

Runs ``synth-1`` to ``synth-3`` synthesized the whole RTL at the moment it
first elaborated, at the 740.7 ps clock on the SS Liberty, with registers and
the unit hierarchy kept. ``synth-1`` ran at medium effort and ``synth-2`` at
high effort (see the run record on synthesis effort). ``synth-3`` is
``synth-2`` with ``PIPES=1``. The counts come from the flat netlist by
instance path, with the 24 macros left out (``tools/unit_counts.awk``).

Cells by unit
-------------

=================================== ========= ========= ========= ===========
Unit                                Plan      synth-1   synth-2   synth-2
                                                                  SLVT share
=================================== ========= ========= ========= ===========
predictor (u_pred)                  9,000     12,479    12,060    13.4%
pipeline 0 (u_pipe0)                28,000    35,080    35,001    18.6%
pipeline 1 (u_pipe1)                28,000    35,080    35,001    18.6%
neighbor unit (u_nbr)               8,000     4,880     4,842     0.9%
accumulate and readback (u_acc)     4,000     6,288     6,382     4.3%
control and APB (u_ctrl, u_apb)     4,000     2,357     2,293     0.4%
load port (u_load)                  2,000     1,690     1,691     2.7%
reset synchronizers and top         ..        41        36        8.3%
total                               83,000    97,895    97,306    15.4%
=================================== ========= ========= ========= ===========

The pipelines carry a third of their cells in flops (8,257 each), and the
predictor is larger than planned for the same reason. The neighbor unit and
control came out smaller than their estimates.

Figures of the runs
-------------------

======== ===== ====== ======= ============== ================ ========== ======
Run      PIPES Effort Cells   Area with      Worst setup      Cell area  SLVT
                              macros (um2)   slack, estimate  (um2)      share
======== ===== ====== ======= ============== ================ ========== ======
synth-1  2     medium 97,919  33,840         -1,293 ps        14,753     5.8%
synth-2  2     high   97,330  34,251         -20 ps           15,164     15.4%
synth-3  1     high   60,579  24,240         -30 ps           9,193      19.7%
======== ===== ====== ======= ============== ================ ========== ======

The slack is the synthesis tool's estimate of the layout. The miss of
``synth-2`` lies on the result port's outputs, where the estimate counts the
whole clock tree against the port, while the constraints count the budget
from the registers' mean clock arrival. Its timing by ideal clocks and wires
by fan-out alone, before any repair, reads -281 ps worst and -123,198 ps
total.

Pipeline count
--------------

With two pipelines the engine has 97,306 cells, 17% over the plan's 83,000.
With one it has 60,563, 27% under. ``PIPES = 2`` comes nearest 83,000 and
stays within the 110,000 cells that one sign-off run fits on this machine, so
the RTL keeps its default of 2.

What was not checked
--------------------

The counts hold for the RTL as it stood at these runs. Later RTL changes move
them by a few hundred cells (``synth-4`` in the table of runs).
