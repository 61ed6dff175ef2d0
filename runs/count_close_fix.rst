Sweep start after a closing burst
=================================

The bench's ``count_close`` run (seed 13) holds a sweep that waits on a burst
count four times, each time while bursts into its set move the count past
the waited value, and expects it to stay queued. On 216a5f1 the first case
passed and the other three failed, in Verilator and in the four-state
simulator alike, with the same 15 errors. STATUS read ``running`` where
``queued`` was due, and the readback of the sweep followed::

  step 2, op 72: read of 0x024: expected 0x00000001 under mask 0xffffffff slverr 0, seen 0x00000002 slverr 0
  step 2, op 73: res_valid high in 2154 of 6000 cycles where no result is due

Cause
-----

The control unit compares the counts a cycle late, and the load port moves a
count two cycles after the burst's last beat is parsed::

  closed_j[count] <= close_burst & closing_kind_j & (closing_set[0] == count[0]);
  burst_closed <= (|closed_j) | (|closed_i);
  ...
  counts_checked <= counts_met;
  assign take = held_before & counts_checked & ~burst_closed & sets_closed & ~header_present;

With the last beat parsed in cycle T, ``counts_checked`` still holds the old
count in T+1 and T+2. ``burst_closed`` covered T+2 only. In T+1 the sweep was
held back only by the set's busy flag, and that flag comes from the write
registers once the open flag has dropped, so it stays low when the last beat
writes nothing. That is the case for an i-set burst that closes after the
first beat of a record, for a j-set beat past record 255, and for an empty
burst (the fourth case, whose header kept ``header_present`` high in T). The
first case passed because its last beat writes a j-record beat. A trace of
the second case on 216a5f1, in core cycles from the run's start::

  16498 close kind_j 0 kind_i 1 set 0 header 0
  16499 held take 1 checked 1 burst_closed 0 busy_j 00 busy_i 0 header 0 jbursts 0000 ibursts 00000000

Fix
---

The load port now raises ``burst_closed`` from the close itself as well as
from the per-set flags, so that it is high in both T+1 and T+2::

  burst_closed <= (close_burst & (closing_kind_j | closing_kind_i)) | (|closed_j) | (|closed_i);

The new term is the OR of the per-set flags' own inputs, and the take rule is
unchanged and still reads registers only. A close into any set still holds
every waiting command, now for two cycles instead of one. The same cycles
after the fix::

  16498 close kind_j 0 kind_i 1 set 0 header 0
  16499 held take 0 checked 1 burst_closed 1 busy_j 00 busy_i 0 header 0 jbursts 0000 ibursts 00000000
  16500 held take 0 checked 1 burst_closed 1 busy_j 00 busy_i 0 header 0 jbursts 0000 ibursts 00000001

The specification's sweep-start rule already says that a count is compared
as it stands, so the specification was not changed.

The load port's unit bench now checks that ``burst_closed`` is high in
exactly the cycles where the counts a cycle back differ from those a cycle
on. On 216a5f1 that check fails 209 times in the bench's random bursts. The
APB bench drives the port's timing for a last beat that writes nothing, and
fails when the take ignores ``burst_closed``. ``tests/unit/ctrl/run.sh`` only
built the benches before; it now runs them and fails unless the last line is
``BENCH PASS``.

Results
-------

Both synthesis runs are ``make synth`` at high effort in build folders of
their own, one from 216a5f1 and one from 03dafa0, the fix. The run from
216a5f1 gave the same netlist figures as the last synthesis in the main
build. Unit rows are the synthesis cell counts by unit. The worst endpoint
slacks are from the synthesis tool's path report (ideal clocks, wires by
fan-out, before repair), and the estimate is its own estimate of the layout.

=================================== ========================= =========================
Check                               216a5f1                   03dafa0
=================================== ========================= =========================
``count_close``, Verilator          fail, 15 errors, cases    pass
                                    2 to 4
``count_close``, four-state         fail, 15 errors, cases    pass
                                    2 to 4
runs of the bench, both simulators  not run                   24 of 24 pass
load port unit bench                fail, 209 errors          pass
APB unit bench                      not run                   pass
accumulate unit bench               not run                   pass
synthesis estimate at SS            clock missed by 44 ps     clock missed by 23 ps
worst slack, whole design           -172.1 ps                 -117.5 ps
worst endpoint in ``u_load``        8.4 ps (``jw_data``)      -1.4 ps (``open_i``)
worst endpoint in ``u_ctrl``        24.2 ps (``sweeps``)      -1.3 ps (``sweeps``)
``u_load`` cells, flops, area       1,764, 758, 296.6 um2     1,796, 758, 297.8 um2
``u_ctrl`` cells, flops, area       931, 275, 144.1 um2       980, 275, 146.5 um2
all cells                           101,852                   102,202
=================================== ========================= =========================

The sign-off groups design, bench, coverage and mutants, run on 03dafa0
(``--only design,bench,coverage,mutants``), all passed, with the figures of
the run on 374fc82 that the tests' README gives: 99.6% of lines and 99.5% of
branches covered, 28 of 30 mutants caught over all modules and 18 of 20 in
the control logic, with the same four survivors. ``count_close`` is not in
that bench, so the sign-off run does not cover the fault.

Open points
-----------

The estimate misses the clock in both runs. In its path list the misses are
the result port's outputs (``res_data``, -18 to -20 ps) and paths in the
pipelines, and no load or control path is among the worst. Neither unit's
worst endpoint is the new register, and the skid flag that starts the
``open_i`` path drives as many pins in both netlists. The ``sweeps``
counter's logic did not change, yet its endpoint lost 25 ps, and ``u_pred``,
``u_acc`` and ``u_apb`` grew as well, so the unit rows move with the
synthesis run as a whole as much as with the RTL. No layout was run on the
new netlist, and the netlist was not checked for equivalence.

``count_close`` is still outside the bench's list of runs, and the tests'
README still lists the three cases as a known gap.
