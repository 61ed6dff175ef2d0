Test hand-off checks
====================

These runs made the chain definition, the capture test and the testability
figures of the test hand-off note (Ripple-FPE test hand-off), all on layout
``flow-11`` of commit ``a590e93`` (final netlist sha256 ``2e15398970ef8b50``).
The note now gives the figures of layout ``flow-33``, the base of release
1.2, from the runs of the last section. Those of ``flow-23`` are in the
section before it, and the note of commit ``9b26652`` gives their full
tables.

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

Release 1.2: spare cells
------------------------

Release 1.2 places clusters of spare cells after global placement. Layout
``flow-33`` of commit ``9b26652`` (final netlist sha256
``2045fc3a89f3e52a``, final DEF sha256 ``832cad6626fefcb3``) is the 1.2 base
and holds 273 clusters with 3,054 spare cells, 273 of them scan flops
(SDFHx1). Each spare flop has ``D``, ``SI`` and ``SE`` on its cluster's tie
cell, ``QN`` open and ``CLK`` on the ungated ``clk`` tree, so it is on no
chain. The chain generator and the shift test's tracer of ``9b26652`` stop
on ``flow-33`` for that reason::

    trace_chains: 273 flops are on no chain, for example ['spare_c000_flop0', 'spare_c001_flop0', 'spare_c002_flop0']
    scan_chains: 273 scan flops are on no chain, for example spare_c000_flop0

Both now take a spare flop as tied while its ``D``, ``SI`` and ``SE`` are
driven by its own cluster's tie cell and its ``QN`` is open, and they still
stop on any other flop outside the chains. The definition lists the tied
spare flops in comments after ``ScanStructures`` and reads the list back.

COP of ``9b26652`` also took every flop as observed, the spare flops
included. The stuck-at-1 faults of each tie net and of each spare flop's
``D`` then count as found with probability 1, although nothing can see
them. The analysis now observes only the flops of the chain definition,
checks that they are exactly its cells, and classes the faults of tied
spares as untestable. A spare taken by an ECO is ordinary logic again. On
a trial netlist with spares (the 1.2 base's placement with 252 clusters,
written from the placed DEF before the clock tree) the two versions gave:

=================================== ============== ==============
Trial netlist, 252 clusters         cop-trial-1    cop-trial-2
                                    (9b26652)      (this version)
=================================== ============== ==============
faults at probability 0             89,476         89,980
of these, on tied spares            ..             10,852
coverage at 10^5, all faults        84.88%         84.83%
coverage at 10^5, off shift path    92.80%         93.89%
=================================== ============== ==============

The 504 faults between the two zero counts are the stuck-at-1 faults of the
252 tie nets and of the 252 spare ``D`` pins. The second coverage figure of
``cop-trial-2`` leaves the tied spares out as well as the shift path.

The runs on ``flow-33`` read a copy of the layout's results, which
``build/base12`` names in the lines below. The capture test's reference is
the synthesized netlist that the layout was built from (sha256
``8fc5beccbdc59b10``).

============= ============================ ========== ============================================
Run           Command                      Time       Result
============= ============================ ========== ============================================
scan-def-5    ``make scan-def-view``       2 s        16 chains, 24,927 flops, every link
                                                      inverting, 273 tied spare flops listed
scan-5        ``make scan-shift``          4 s        pass, 16 chains, 1,826 shift cycles
capture-3     ``make scan-capture``        30 s       pass, 8 patterns on each clock, 398,832
                                                      flop states equal
capture-bad-3 ``make scan-capture-bad``    35 s       both bad netlists fail, as they must
cop-3         ``make testability`` on      114 s      85.76% estimated at 10^5 patterns, 93.90%
              ``flow-32``                             off the shift path
cop-4         ``make testability``         138 s      84.64% estimated at 10^5 patterns, 85.75%
                                                      without the tied spares, 93.92% off the
                                                      shift path and spares
spare-view-1  ``make spare-view``,         2 s        3,054 spare cells in 273 clusters, 4 of 4
              ``make check-spare-view``               checks pass
============= ============================ ========== ============================================

``capture-3`` also passed through the committed definition
(``SCAN_DEF=views/ripple_fpe_scan.stil``, 18 s). ``cop-3`` is the first
testability run on release 1.1, and it gave the same figures with the
script of ``9b26652`` (the report differs only in the new lines). Its
figures against ``cop-2`` of release 1.0:

=================================== ============ ============ ============
COP figure                          cop-2        cop-3        cop-4
                                    (flow-23)    (flow-32)    (flow-33)
=================================== ============ ============ ============
faults, uncollapsed                 868,870      902,658      915,996
faults on tied spares               ..           ..           11,818
faults on the shift path            109,458      107,078      107,466
faults at probability 0             81,740       80,408       92,614
coverage at 10^5, all faults        85.47%       85.76%       84.64%
coverage at 10^5, spares left out   ..           ..           85.75%
coverage at 10^5, off shift path    94.08%       93.90%       93.92%
=================================== ============ ============ ============

The last row of ``cop-4`` leaves out the tied spares too. The spare faults
split into 5,909 stuck-at-0 faults on tie nets (tied) and 5,909 stuck-at-1
faults behind open outputs and unread flops (unobservable).

How the new checks were seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Tied spares in the chain definition.** On a copy of the trial netlist
with the ``SE`` of ``spare_c017_flop0`` on ``scan_en`` in place of its tie
net::

    scan_chains: 1 scan flops are on no chain and are no tied spare, for example spare_c017_flop0
    trace_chains: 1 flops are on no chain and are no tied spare, for example ['spare_c017_flop0']

**COP against the definition.** The same copy, given the good definition of
the trial netlist::

    cop: the flops do not match the chain definition build/dev/test_sparesdp/testability_scan.stil: spare_c017_flop0 observed, on no chain; spare_c017_flop0 listed as a tied spare, not taken as one

**COP self-check.** It now compares 34 values, 9 of them on a netlist with a
tied cluster and a cluster whose NAND an ECO has taken. Given the value that
the script of ``9b26652`` computes for the tied flop's ``D`` (1.0, checked
with that script's classes)::

    $ scripts/cop.py --self-check LIBS --expect 'spares:F(spare_c000_flop0/D/1)=1'
    self-check spares F(spare_c000_flop0/D/1)  expected 1.000000 got 0.000000 FAIL
    cop self-check: FAIL, 1 of 34 values differ

**Spare-cell view.** ``make check-spare-view-bad`` on ``flow-33`` checks a
copy of the view with the first spare flop moved one site to the east and
the last row dropped::

    FAIL view_cells: 3054 spare cells in build/base12/6_final.def, 3053 in the view; spare_c272_xor0 not in the view
    FAIL view_places: every spare of the 273 clusters fixed, with the view's master, place and orientation; spare_c000_flop0: routed SDFHx1_ASAP7_75t_L at (9.180, 92.610) FS, view SDFHx1_ASAP7_75t_L at (9.234, 92.610) FS
    check_spare_view: 2 failed
    check-spare-view-bad: the bad copy failed, as it must

Not checked on flow-33
~~~~~~~~~~~~~~~~~~~~~~

``flow-33`` is the 1.2 base, not a signed-off layout. The chain
definition, the spare-cell view, the note's figures and the testability
excerpt are to be made again on the signed-off layout of release 1.2. The
spare flops were not simulated for their own sake: the capture test leaves
them out, and only their ties and clock were read from the netlist.
