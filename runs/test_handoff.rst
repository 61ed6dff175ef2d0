Test hand-off checks
====================

These runs made the chain definition, the capture test and the testability
figures of the test hand-off note (Ripple-FPE test hand-off), all on layout
``flow-11`` of commit ``a590e93`` (final netlist sha256 ``2e15398970ef8b50``).
The note now gives the figures of layout ``flow-23``, from the runs of the
last section.

============= ============================ ========== ============================================
Run           Command                      Time       Result
============= ============================ ========== ============================================
scan-def-1    ``make scan-def-view``       2 s        16 chains, 24,895 flops, every link inverting
capture-1     ``make scan-capture``        20 s       pass, 8 patterns on each clock, 398,320
                                                      flop states equal
capture-bad-1 ``make scan-capture-bad``    40 s       both bad netlists fail, as they must
cop-1         ``make testability``         2 min 31 s 83.65% estimated at 10^5 patterns, 94.28%
                                                      off the shift path
============= ============================ ========== ============================================

The shift test still passes every chain with the tracer that now also counts
the inverters on each link (``tools/scan_shift.sh`` run into a build folder
of its own, 4 s).

Capture test in two simulations
-------------------------------

The first version of the capture test simulated the routed and the
synthesized netlist side by side. It passed, but 8 patterns took 436 s, and
each shift of 1,624 cycles 25 to 55 s. The scan shift test shifts 1,824
cycles through the same routed netlist in 2 s. With the synthesized netlist
added to that test as an idle second instance, with constant inputs, the
same shift took 36 s (30 s on one thread), so the cost comes from having
both netlists in one simulation and not from the bench's own loops. The test
now runs the routed netlist first, writes a record of every pattern, and
repeats each capture on the synthesized netlist in a second run.

============================== ============ ============
Capture test                   Patterns     Time
============================== ============ ============
both netlists in one run       4 + 4        436 s
two runs and a record          8 + 8        9 s
============================== ============ ============

How each check was seen to fail
-------------------------------

**Chain definition.** On a copy of the netlist with one ``pclk`` flop
clocked from a ``clk`` leaf, and on one with the ``SI`` pins of a chain 14
and a chain 15 flop exchanged::

    scan_chains: chain 15 mixes the clocks clk pclk
    trace_chains: chain 14 starts at scan_in[15]

**Capture test.** ``make scan-capture-bad`` made both bad copies with
``tests/capture/bad_netlist.py``. With neighbours 700 and 701 of chain 3
exchanged, which the shift test cannot see::

    load: chain 3 position 700 (g_pipe1.u_pipe1.u_h2_delay.g_stage[4].held[23]$_DFF_P_) holds 1, loaded 0
    mismatches in load: 16
    mismatches in unload: 18
    mismatches in capture: 12
    scan-capture-bad: the swap netlist failed, as it must

With the scan enable of flop 700 tied high, so that it captures its scan
input, the load and unload are clean and the comparison finds it::

    capture: pattern 1 on clk: chain 3 position 700 (g_pipe1.u_pipe1.u_h2_delay.g_stage[4].held[23]$_DFF_P_) unloads 0, synthesized 1
    mismatches in capture: 2
    scan-capture-bad: the shift-held netlist failed, as it must

**COP script.** The self-check compares 25 values on two small netlists
with their textbook values. Given one wrong expectation::

    $ scripts/cop.py --self-check LIBS --expect 'and_tree:O(a)=0.25'
    self-check and_tree O(a)           expected 0.250000 got 0.312500 FAIL
    cop self-check: FAIL, 1 of 25 values differ

The first full COP run also had two faults of its own, which its zero
count showed. It computed observability as one minus a product of
``1 - O``, which loses every value below about 10^-16 to rounding, and it
took the shift path by nets alone, so the ``SI`` and ``SE`` pins on nets that
also feed logic counted as other unobservable pins. Summing ``log(1 - O)``,
keeping the probabilities of one and of zero apart, and taking the scan pins
and the buffers that feed only the shift path into it changed the figures
as follows.

=================================== ============ ============
cop run on flow-11                  first        cop-1
=================================== ============ ============
faults at probability 0             106,580      105,138
of these, off the shift path        52,324       1,124
coverage at 10^5, all faults        83.65%       83.65%
coverage at 10^5, off shift path    88.63%       94.28%
=================================== ============ ============

Not checked
-----------

The SE fault is found in 2 of 8 clock patterns only, so a capture fault
behind a gate that is seldom open can pass a short run. The COP estimate was
not compared with a fault simulation, and no ATPG run exists to compare it
with. The test points were tried in the analysis only. All of this is to be
run again on the final layout, and the chain definition committed again from
it.

flow-23
-------

These runs were made on the signed-off layout ``flow-23`` of commit
``572de52`` (sign-off run ``signoff-13``, final netlist sha256
``e68ba1089ea63bed``), whose chains were reordered on the built clock tree.

============= ============================ ========== ============================================
Run           Command                      Time       Result
============= ============================ ========== ============================================
scan-def-2    ``make scan-def``            3 s        16 chains, 24,895 flops, every link inverting,
                                                      equal to ``views/ripple_fpe_scan.stil``
capture-2     ``make scan-capture``        22 s       pass, 8 patterns on each clock, 398,320
                                                      flop states equal
capture-bad-2 ``make scan-capture-bad``    32 s       both bad netlists fail, as they must
cop-2         ``make testability``         not timed  85.47% estimated at 10^5 patterns, 94.08%
                                                      off the shift path
============= ============================ ========== ============================================

The definition of ``scan-def-2`` was compared with the committed one by
``cmp``, and the two files are equal. Of the 22 s of ``capture-2``, 12 s
were spent in the simulator. The same test through the committed definition
(``make scan-capture SCAN_DEF=views/ripple_fpe_scan.stil``) passed as well,
with 9 s in the simulator.

The reorder changed which flops sit at positions 700 and 701 of chain 3,
so the bad netlists of ``capture-bad-2`` exchange other neighbours than
those of ``capture-bad-1``. With the two exchanged::

    bad_netlist: chain 3 positions 700 and 701 exchanged (g_pipe1.u_pipe1.u_h2_delay.g_stage[5].held[8]$_DFF_P_, g_pipe1.u_pipe1.u_h2_delay.g_stage[5].held[12]$_DFF_P_)
    mismatches in load: 16
    mismatches in unload: 16
    mismatches in capture: 10
    scan-capture-bad: the swap netlist failed, as it must

With the scan enable of flop 700 tied high, the fault was seen in one of
the 8 clk patterns::

    capture: pattern 5 on clk: chain 3 position 700 (g_pipe1.u_pipe1.u_h2_delay.g_stage[5].held[8]$_DFF_P_) unloads 1, synthesized 0
    mismatches in capture: 1
    scan-capture-bad: the shift-held netlist failed, as it must

Run ``cop-2`` is the ``make testability`` run on the ``flow-23`` netlist
whose excerpt is ``runs/testability.txt``, and its full report is
``build/test_handoff/testability.rpt``. Neither file records its run time,
and the run was not repeated for this record.

=================================== ============ ============
COP figure                          cop-1        cop-2
=================================== ============ ============
faults, uncollapsed                 913,722      868,870
faults on the shift path            132,950      109,458
faults at probability 0             105,138      81,740
coverage at 10^5, all faults        83.65%       85.47%
coverage at 10^5, off shift path    94.28%       94.08%
=================================== ============ ============

About half of the 44,852 faults that ``flow-23`` no longer has were on the
shift path. The reordered chains need far fewer hold buffers on their links
(5,831 on scan ``SI`` links in ``flow-11`` and 350 in ``flow-23``, as
``runs/hold_repair.rst`` gives them), and each of these buffers carried four
faults that capture cannot see.

The note's statement that 97% of the ``clk`` flops sit behind clock gates,
which are open with a mean probability of 0.48, was checked on the
``flow-23`` netlist with the design and COP classes of ``scripts/cop.py``.
They give 97.2% of the ``clk`` flops behind a gate and a mean probability
of 0.478 that a ``clk`` flop's gates are open.
