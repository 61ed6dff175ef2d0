Test hand-off checks
====================

These runs made the chain definition, the capture test and the testability
figures of the test hand-off note (Ripple-FPE test hand-off), all on layout
``flow-11`` of commit ``a590e93`` (final netlist sha256 ``2e15398970ef8b50``).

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
