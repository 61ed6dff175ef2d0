Synthesis effort
================

At medium effort (``synth-1``) synthesis reported the clock missed by
1,293 ps and relaxed every path of the clock to what it took to be in reach
(the log lines are in ``tools/logs/synthesis_effort.txt``).

The latest paths then ran through carry chains of majority gates, such as
the 65-bit position difference ``u_pipe0/u_diff_y`` at 1,969 ps, although the
same module built alone at medium effort met the clock with 2 ps to spare.
Building ``fpe_pipe`` alone showed that the estimate of its wires tipped the
build over: with the wire factor at 0.9 it met the clock, and at 1.0 it
missed by 76 ps on the seed table's stage, after which the whole clock was
relaxed. At high effort the pipeline alone met the clock with the default
estimate.

We therefore synthesize at high effort (``SYNTH_EFFORT`` in
``tools/flow.mk``). The whole design then takes 31 s on four threads in place
of 10 s.

======== ====== ======= ================ ===========
Run      Effort Cells   Worst slack,     SLVT share
                        estimate
======== ====== ======= ================ ===========
synth-1  medium 97,919  -1,293 ps        5.8%
synth-2  high   97,330  -20 ps           15.4%
======== ====== ======= ================ ===========

The remaining 20 ps lie on the result port (see the record of the first
synthesis). The layout runs ``flow-1`` and ``flow-2`` started from high-effort
netlists.
