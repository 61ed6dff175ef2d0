Ripple-FPE test hand-off
========================

Ripple-FPE is full scan. Every one of its 24,927 functional flops is an
ASAP7 scan flop (SDFHx1, SDFHx2 or SDFHx3), and these flops are stitched
into 16 chains, one clock domain to a chain. The 412 clock gates (ICGx1)
take ``scan_en`` as their test enable, so every chained flop shifts. From
release 1.2 each cluster of spare cells also holds a spare scan flop, tied
off and outside the chains (Spare flops). The 24 SRAM macros are outside
the chains. There are no test points, no compression and no memory test
logic.

The die team writes the scan patterns from the chain definition and the
protocol below. A capture test holds both to the routed netlist, and a
random-pattern analysis estimates where stuck-at faults are hard to reach.
The figures are from layout ``flow-33`` of commit ``9b26652``, the base of
release 1.2 with its spare cells, and the make targets below regenerate
them. Release 1.3 (layout ``flow-36``) keeps the chains' ports, clocks and
lengths; its chain definition in ``views/`` and its testability (run
``cop-5``, end of Random-pattern testability) are of ``flow-36``, which has
264 spare flops, and its scan shift and capture ran in the release's
project checks. Release 1.4 (layout ``flow-38``) adds the register of the
command crossing's clearing flag to chain 15, which holds 545 flops, while
chains 0 to 14 hold 1,625 or 1,626. Its chain definition in ``views/`` and
its testability (run ``cop-6``) are of ``flow-38``, which has 246 spare
flops, and its scan shift and capture ran in the project checks
``checks-12``.
The testability of release 1.1 (layout ``flow-32``) is given beside them.
The figures of the earlier layouts ``flow-11`` and ``flow-23`` are kept in
``runs/test_handoff.rst``.

Scan chains
-----------

Chains 0 to 14 hold the ``clk`` flops in 15 bands of equal count, chain 0 at
the south edge, and chain 15 holds the ``pclk`` flops. Each chain runs from
its ``scan_in`` pin on the west edge to its ``scan_out`` pin on the east
edge. The chains are stitched by location after placement and reordered on
the built clock tree. A chain keeps its flops and its ports in the reorder.
Its flops are grouped by the clock leaf that drives them, the groups run
from west to east, and within a group the flops follow each other from the
latest clock arrival to the earliest. A shift link then launches no earlier
than it captures, except where it crosses from one leaf to the next. A chain
never ends on a synchronizer's first stage. The figures are from run
``scan-def-5`` on layout ``flow-33``.

===== ===== ====== ================ ================= ========
Chain Clock Length Scan input       Scan output       Inverts
===== ===== ====== ================ ================= ========
0     clk   1,625  ``scan_in[0]``   ``scan_out[0]``   yes
1     clk   1,626  ``scan_in[1]``   ``scan_out[1]``   no
2     clk   1,625  ``scan_in[2]``   ``scan_out[2]``   yes
3     clk   1,626  ``scan_in[3]``   ``scan_out[3]``   no
4     clk   1,625  ``scan_in[4]``   ``scan_out[4]``   yes
5     clk   1,626  ``scan_in[5]``   ``scan_out[5]``   no
6     clk   1,625  ``scan_in[6]``   ``scan_out[6]``   yes
7     clk   1,626  ``scan_in[7]``   ``scan_out[7]``   no
8     clk   1,625  ``scan_in[8]``   ``scan_out[8]``   yes
9     clk   1,626  ``scan_in[9]``   ``scan_out[9]``   no
10    clk   1,625  ``scan_in[10]``  ``scan_out[10]``  yes
11    clk   1,626  ``scan_in[11]``  ``scan_out[11]``  no
12    clk   1,625  ``scan_in[12]``  ``scan_out[12]``  yes
13    clk   1,626  ``scan_in[13]``  ``scan_out[13]``  no
14    clk   1,626  ``scan_in[14]``  ``scan_out[14]``  no
15    pclk  544    ``scan_in[15]``  ``scan_out[15]``  no
===== ===== ====== ================ ================= ========

The scan flop has only an inverted output, so each flop's ``QN`` feeds the
next flop's ``SI``. Every link of the present layout inverts once, the links
that carry a pair of inverters included, and a chain inverts overall when
its length is odd.

Spare flops
~~~~~~~~~~~

Each cluster of spare cells holds one spare flop (SDFHx1, named
``spare_c017_flop0`` in cluster 17). Its ``D``, ``SI`` and ``SE`` are held
low by the cluster's own tie cell (``spare_c017_tie``, on net
``spare_c017_low``), its ``QN`` is open, and its ``CLK`` is an ordinary sink
of the ungated ``clk`` tree. It therefore loads 0 on every ``clk`` edge, in
shift and in capture alike, and nothing reads it. Its state is unknown only
until the first edge, and since no net carries it, that unknown reaches no
chain or output. Layout ``flow-33`` has 273 spare flops. An ATPG tool should
take them as non-scan cells, whose faults are tied or unobservable
(Random-pattern testability).

Chain definition
~~~~~~~~~~~~~~~~

The chain definition is ``views/ripple_fpe_scan.stil``, a STIL
``ScanStructures`` block (IEEE Std 1450) generated from the final netlist by
``scripts/scan_chains.py``. Each ``ScanChain`` gives ``ScanLength``,
``ScanIn``, ``ScanOut``, ``ScanMasterClock`` (the chain's clock port) and
``ScanInversion`` (1 when ``scan_out`` shows the complement of the bit that
entered at ``scan_in``). ``ScanCells`` lists the flops by instance name from
``scan_in`` to ``scan_out``. The value of a cell is its flop's state, which
is the complement of its ``QN``. A ``!`` before a cell marks an inverting
link: that flop loads the complement of the value of the cell before it, or
of ``scan_in`` for the first cell. A ``!`` after the last cell marks an
inverting link to ``scan_out``. For example, the first lines of chain 0
read::

    ScanCells
      "g_pipe1.u_pipe1.u_mass_y3.full[8]$_DFF_P_"
      ! "g_pipe1.u_pipe1.u_mass_y3.full[9]$_DFF_P_"

so the second flop holds the complement of the first after one shift edge.
STIL has no statement for flops outside the chains, so the tied spare flops
follow ``ScanStructures`` as comments, each with its clock::

    // Tied spare flops outside the chains: 273 (273 on clk)
    ...
    //   spare_c000_flop0 clk

The generator stops on a chain that passes through anything but scan flops,
buffers and inverters, on a chain that mixes clocks, on a flop clocked by an
inverted clock and on a flop that is on no chain, unless that flop is a tied
spare. A spare flop counts as tied while its ``D``, ``SI`` and ``SE`` are
driven by its own cluster's tie cell and its ``QN`` is open. A spare flop
that an ECO takes into use must therefore join a chain.

========================== ========================================================
Target                     Result
========================== ========================================================
``make scan-def``          definition of ``SCAN_NETLIST`` (default the final netlist)
                           in ``build/test_handoff/``
``make scan-def-view``     the same, copied to ``views/ripple_fpe_scan.stil`` for
                           commit after the final layout
``make scan-capture``      capture test through the definition (``SCAN_DEF``
                           names another one)
``make scan-capture-bad``  capture test on two bad netlists, which must fail
``make testability``       COP self-check, the report in ``build/test_handoff/``
                           and its excerpt ``runs/testability.txt``, held to a
                           chain definition of the same netlist
========================== ========================================================

Test protocol
-------------

The only test signal is ``scan_en``. There is no test mode pin, and no input
needs a particular level in shift.

============== ========= =========== =========== ======================================
Step           scan_en   clk         pclk        Ports
============== ========= =========== =========== ======================================
load, unload   high      10 ns       10 ns       ``scan_in`` applied before each rising
                                                 edge, ``scan_out`` strobed before it
capture on clk low       one pulse   low         inputs applied with ``scan_en`` low,
                                                 outputs strobed before the pulse
capture on     low       low         one pulse   as for ``clk``
pclk
============== ========= =========== =========== ======================================

Shift runs at 100 MHz on both clocks, the specification's shift mode, whose
constraints time the chains. ``scan_en`` changes only while both clocks are
low. In the capture test it fell 6 ns before the capture edge and rose 5 ns
after the pulse ended.

A pattern captures on one clock only. The clocks are asynchronous, and the
paths between them end on synchronizers or on words held stable by a
handshake, so they are timed only against a bound of one core period. A
capture on both clocks at once would make the result of such paths depend on
the skew between the two pulses.

Clock gates pass the clock while ``scan_en`` is high, through their test
enable. In capture a gate follows its enable, which comes from scan flops,
so a flop behind a gate captures only when the loaded state opens its gate.
An ATPG tool must model the gate cell (its latch is open while the clock is
low).

There is no asynchronous reset. ``rst_n`` and ``presetn`` reach only first
stages of synchronizers, which are scan flops: ``presetn`` the ``pclk`` reset
synchronizer, and ``rst_n`` the core one and the ``pclk`` synchronizer that
tells the APB side of a core reset. Every unit's reset comes from a second
stage. The chains load the resets
like any other state, and a reset acts only at the capture edge, as a
synchronous input of the flops behind it. The reset pins may be held at any
level, and the capture test drove them at random.

The macros' read data goes straight into flops, but the macros themselves
are not scanned. Their clocks run in shift and their enables come from the
logic of the shifting flops, so a scan test must be expected to overwrite
the memories,
and a tester cannot know their read data in capture. The patterns should
treat the macros' outputs as unknown, or load the memories first.

Capture test
------------

The capture test checks the definition and the capture of the routed
netlist against the synthesized netlist, which has no chains. It runs in two
simulations:

#. The routed netlist shifts each pattern in through the definition, with
   random flop states, takes random inputs with ``scan_en`` low, captures
   once, and shifts out while the next pattern goes in. After each load it
   reads every flop directly and compares it with the state that the
   definition says was loaded, and after each unload it compares the bits
   that came out with the flops read after the capture. It writes a record
   of the loaded states, the inputs, the outputs before and after the edge,
   the macros' inputs and the unloaded bits.
#. The synthesized netlist repeats each recorded pattern. Its flops are
   given the loaded state by name, it takes the same inputs and one pulse on
   the same clock, and every flop is compared with the bit that the routed
   netlist unloaded for it, as are the outputs before and after the edge and
   the macros' inputs.

The macro models of the test hold their read data at a value drawn for each
pattern from the pattern number and the macro's instance name, the same in
both netlists, so the flops behind the macros capture known values. Cells
are simulated with the kit's models and no delays.

The spare flops are left to themselves in both runs. They are in neither
the definition nor the synthesized netlist, and nothing reads them.

Run ``capture-3`` on layout ``flow-33`` used 8 patterns on ``clk`` and 8 on
``pclk``:

===================================== ======================================
Check                                 Result
===================================== ======================================
flops loaded through the chains       16 x 24,927, all as the definition says
flop states compared after capture    398,832, all equal
outputs before and after the edge     16 x 2 x 102 bits, all equal
macros' inputs                        16 x 24, all equal
flops changed by a clk capture        3,655 to 4,494 of 24,927
flops changed by a pclk capture       115 to 265 of 24,927
time                                  20 s in the two simulations, 30 s for
                                      the target
===================================== ======================================

A clk capture changes 15% to 18% of the flops. A flop changes only when
every clock gate on its path is open, and then with probability one half,
since it captures random data. The same test through the committed
definition (``SCAN_DEF=views/ripple_fpe_scan.stil``) also passes.

``make scan-capture-bad`` runs the test through the good definition on two
copies of the routed netlist, and passes only when both fail. In the first,
two neighbours of chain 3 are exchanged, which leaves the chain's length and
inversion as they were, so the shift test cannot see it. In the second, one
flop's scan enable is tied high, so it captures its scan input.

In run ``capture-bad-3`` on ``flow-33`` both copies failed:

============================ ============================================
Bad netlist                  Mismatches
============================ ============================================
neighbours 700 and 701 of    16 at the load and 18 at the unload in the
chain 3 exchanged            routed run, 4 after the capture
``SE`` of chain 3 flop 700   3 after the capture (patterns 1, 5 and 6)
tied high
============================ ============================================

The second fault shows only in a pattern whose capture reaches the flop and
whose scan input differs from its data input, and it was found in 3 of the 8
clk patterns. The test is a hand-off check of the definition and of the capture
path, not a pattern set.

Random-pattern testability
--------------------------

The random-pattern testability of the capture logic was estimated with COP,
the controllability and observability measure of "A Test Point Insertion
Method Based on Random Pattern Testability". The controllability of a net is
the probability that it is 1, computed from the inputs towards the outputs
under the assumption that the inputs of each cell are independent. The
observability is the probability that a change on the net reaches an
observed point, computed from the outputs back. A stuck-at-0 fault is
detected by a pattern with probability C1 x O, a stuck-at-1 fault with
probability C0 x O, and N random patterns detect a fault of probability p
with probability 1 - (1 - p)^N. The estimated coverage is the mean of that
over the faults.

The analysis reads the final netlist and the Liberty functions of the kit's
cells. It models one capture:

* Every scan flop's output, every input port and every macro output is 1
  with probability 0.5. ``scan_en`` is held low.
* A scan flop's next state, from the ``ff`` group of its Liberty cell, is
  observed when every clock gate on its clock path is open. The probability
  of that is the product of the gates' enable controllabilities.
* A clock gate's enable, from the cell's state table with the clock low, is
  observed with the probability that at least one of its flops would change
  state (0.5 for each, as a loaded state is random).
* Output ports and the macros' data inputs are observed with probability 1,
  which is optimistic for the macros, since a tester sees them only through
  a later read.
* Clock trees (buffers, inverters and the gates' clock paths) are left out.
* Each pattern is taken to capture every flop. With one capture clock to a
  pattern, N here stands for N patterns on each clock.
* A tied spare flop is never observed, since no chain unloads it. The flops
  that the analysis does observe must be exactly the cells of the chain
  definition of the same netlist, or the analysis stops.

The fault list is the uncollapsed single stuck-at list on every pin of the
capture logic: the inputs and outputs of the logic cells, the ``D``, ``SI``,
``SE`` and ``QN`` pins of the scan flops, the ``ENA`` and ``SE`` pins of the
clock gates, and every port but the clocks, 915,996 faults on 457,998 pins
of layout ``flow-33``. Merging the stem and branch of every net with one
load, and each input stuck at its cell's controlling value with the output
stuck at the value that it forces, gives 705,989 collapsed faults. The shift
path (the ``SI`` and ``SE`` pins, the gates' test enables and the nets that
reach only those) carries 107,466 faults. Most of them cannot be seen in
capture, and the chain test is the usual way to find them. They stay in the
first figure.

The spare cells carry faults that no test can find while they are tied. A
spare counts as tied while every input is on its cluster's tie net and every
output is open, and the tie cell counts with its cluster while its net feeds
only such spares. A spare that an ECO has taken is ordinary logic again.
The 3,054 tied spare cells of ``flow-33`` (273 clusters) carry 11,818
faults on 5,909 pins, and all of them are classed untestable:

=========================== ======= ==================================================
Class                       Faults  Reason
=========================== ======= ==================================================
tied                        5,909   stuck-at 0 on a tie net, which is held at 0 already
unobservable                5,909   stuck-at 1, behind open outputs and flops on no
                                    chain
=========================== ======= ==================================================

An ATPG tool classes them in the same way (tied and unused). The first
figure below keeps them, the second leaves them out.

Run ``cop-4`` on layout ``flow-33`` (commit ``9b26652``), and run ``cop-3``
on release 1.1's layout ``flow-32``, which has no spare cells:

=========================================== ========== ========== ==========
Estimated stuck-at coverage                 flow-33,   flow-33,   flow-32,
                                            10^4       10^5       10^5
=========================================== ========== ========== ==========
uncollapsed, all faults                     83.00%     84.64%     85.76%
uncollapsed, tied spares left out           84.08%     85.75%     85.76%
uncollapsed, shift path and spares left out 92.11%     93.92%     93.90%
collapsed                                   81.02%     82.56%     83.96%
=========================================== ========== ========== ==========

The tied spares take 1.1 points off the first figure. Without them, release
1.2 is within 0.02 points of release 1.1.

Run ``cop-5`` on layout ``flow-36`` (commit ``c848cce``), the base of release
1.3, counts 918,856 faults on 459,428 pins (706,679 collapsed), 106,686 on
the shift path, and 11,394 on the 5,697 pins of its 2,943 tied spare cells
in 264 clusters:

=========================================== ========== ==========
Estimated stuck-at coverage                 flow-36,   flow-36,
                                            10^4       10^5
=========================================== ========== ==========
uncollapsed, all faults                     83.53%     85.02%
uncollapsed, tied spares left out           84.58%     86.09%
uncollapsed, shift path and spares left out 92.54%     94.16%
collapsed                                   81.61%     82.96%
=========================================== ========== ==========

Run ``cop-6`` on layout ``flow-38`` (commit ``b066d35``), the base of
release 1.4, counts 933,682 faults on 466,841 pins (715,579 collapsed),
106,776 on the shift path, and 10,626 on the 5,313 pins of its 2,745 tied
spare cells in 246 clusters. It estimates 85.21% of all faults at 10^5
patterns (83.68% at 10^4), 86.19% with the tied spares left out, 94.20% with
the shift path left out as well, and 83.20% collapsed.

Run ``cop-9`` on layout ``flow-42`` (commit ``b1f04b8``), the base of
release 1.5, counts 934,588 faults on 467,294 pins (715,620 collapsed),
107,092 on the shift path, and 11,510 on the 5,755 pins of its 2,976 tied
spare cells in 265 clusters. It estimates 85.15% of all faults at 10^5
patterns (83.65% at 10^4), 86.21% with the tied spares left out, 94.22% with
the shift path left out as well, and 83.09% collapsed. Its excerpt, with the
figures by unit, is ``runs/testability.txt``. The figures below are those of
``cop-5``.

Of the 92,614 faults that COP gives no chance in capture, 11,818 are on the
tied spares, 79,692 on the shift path, 902 on constant nets (tie cells and
what they force) and 202 on other unobservable pins.

================= ======= ======== ======== ============ ===================
Unit              Faults  10^4     10^5     p below 1e-5 10^5, shift path
                                                         left out
================= ======= ======== ======== ============ ===================
u_pipe0           319,452 84.96%   86.11%   20,009       93.38%
u_pipe1           318,456 84.93%   86.08%   19,997       93.36%
u_pred            104,394 87.08%   87.93%   3,708        96.12%
u_acc             79,232  87.70%   89.86%   2,653        96.36%
u_nbr             42,948  62.73%   73.10%   9,140        88.25%
u_load            14,644  83.97%   84.06%   0            99.92%
tied spares       11,818  0.00%    0.00%    0            0.00%
u_apb             10,096  73.80%   79.50%   376          94.69%
ports             7,694   65.87%   65.91%   0            99.85%
u_ctrl            7,050   85.56%   86.65%   15           98.99%
================= ======= ======== ======== ============ ===================

The cells that the layout added (hold and repair buffers) count in the unit
of the cell that drives them, and "ports" holds the port faults and the
input buffers. The three reset synchronizers hold 212 faults between them.

Hardest sites
~~~~~~~~~~~~~

The faults that random patterns miss gather where a wide word must take one
exact value. The places below were found on layout ``flow-23`` (run
``cop-2``), and the worst faults of each unit in run ``cop-4`` lie in the
same ranges:

* In both pipelines, the conversion of the 64-bit position difference to
  float (``u_itof_x``, ``u_itof_y``, ``u_itof_z``), whose normalization and
  sticky bit depend on long runs of equal bits, the rounding and saturation
  of the fixed-point results (``u_ftoi_*``), and the alignment in the
  inverse-cube correction (``u_rsqrt.u_correction``). The worst faults there
  have p below 10^-25.
* In the predictor, the normalization in the float additions of the
  polynomial (``u_p2``, ``u_p4``).
* In the accumulators, the carry into the top of the 64-bit adds
  (``top_carry``), at about 4 x 10^-10.
* In the neighbor unit, the update of the lists' count words
  (``count_state`` to ``count_wstate``), at about 6 x 10^-8. This unit has
  the lowest coverage, and a fifth of its faults are on the shift path.
* In the APB slave, the decode of the 12-bit address into the read data and
  ``apb_slverr`` (``addr_q``), at about 10^-10.
* In the control unit, the sweep start conditions and the sweep counter.

Test points
~~~~~~~~~~~

Each unit was given one test point at a time, an observe point or a control
point (an AND or OR gate with a random test input, which pulls the net
halfway to 0 or to 1), at the nets where its hard faults gather, and COP was
run again with it. The best point of each unit:

======== ============ ======================================== ========== ========== ==========
Unit     Point        Place (registers before and after)       All, 10^4  All, 10^5  Unit, 10^5
======== ============ ======================================== ========== ========== ==========
u_pipe0  control to 0 ``u_diff_x.magnitude`` to ``u_itof_x``   +0.162     +0.151     +0.43
u_pipe1  control to 0 ``u_diff_x.magnitude`` to ``u_itof_x``   +0.158     +0.151     +0.43
u_pred   observe      ``u_p3.product`` to ``u_p4.sticky_1``    +0.014     +0.013     +0.12
u_acc    observe      readback bytes to ``walk_stored``        +0.028     +0.019     +0.22
u_nbr    control to 0 ``count_state`` to the list bank address +0.007     +0.007     +0.12
u_apb    observe      ``u_sweep_sync`` to ``apb_irq``          +0.009     +0.009     +0.79
u_ctrl   control to 1 ``sweeps`` counter                       +0.001     +0.001     +0.09
======== ============ ======================================== ========== ========== ==========

Gains are in points of coverage, from run ``cop-4``. All seven points
together raise the estimate from 84.64% to 84.99% at 10^5 patterns (83.00%
to 83.38% at 10^4). ``u_load`` has no fault below 10^-5 in ``flow-33`` and
gets no point. No single point gains much, because the hard faults are
spread over many small cones: each pipeline alone has about 20,000 faults
below 10^-5.
Raising the random-pattern coverage by much would take many test points, or
deterministic patterns for the faults that random ones miss. The points were
tried in the analysis only, and their own faults are not counted.

The figures are estimates. COP assumes independent cell inputs, and the
datapaths reconverge widely, so single faults can be off by orders of
magnitude either way. The estimate says where random patterns struggle, not
what a pattern set will reach.

Not given
---------

* Deterministic stuck-at coverage and ATPG patterns: no ATPG tool is
  installed here, so the die team's ATPG run gives the coverage of record.
* Test points: none is inserted in release 1.0.
* Scan compression: the 16 chains are brought out directly.
* At-speed and transition-fault test: the capture test ran at the shift
  period only.
* Memory test: the 24 SRAM macros have no BIST or bypass, and nothing here
  tests them.
