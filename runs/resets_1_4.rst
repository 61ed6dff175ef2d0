Resets at the first edge, and the toggle clear, release 1.4 (bench-rtl-1 to signoff-27)
=========================================================================================

Two faults of release 1.3 sat in the resets. Each reset synchronizer passed
assertion through both of its stages, so ``rst``, ``prst`` and
``core_reset_seen`` rose on the second edge of their clock after the pin
fell. Until then ``fpe_apb`` answered a transfer in flight and took its
START, and ``ld_ready``, ``res_valid`` and ``apb_irq`` kept their values for
two edges inside the reset. A host whose APB master is reset by the same pin
abandons that transfer, does not know that the command was queued, and a
second START then runs a pass without clear twice.

The second fault was in the command crossing. The APB side cleared the
request toggle and the hold words whenever it saw both resets, but its view
of the core reset lasts up to two ``pclk`` edges past the core's own release.
A ``presetn`` falling in the last cycles of a core reset then turned the
toggle from 1 to 0 after the core had stopped following it, and the core ran
a START word of 0, which the lists' i-set rule refused with ERROR 0x08 and
IRQ bit 2.

Mend
----

The RTL change is commit ``a6ee3fe``:

* ``fpe_reset_sync`` ORs the inverted pin into the output of its second
  stage. The first edge after the fall registers reset values, and release
  still waits for both stages. All three instances work this way.
* ``fpe_apb`` raises a clearing flag (``clearing``) one ``pclk`` cycle before
  it first clears the toggle and drops it one cycle after the last clear. The
  flag crosses to ``fpe_ctrl`` through ``u_clearing_sync``, and while the core
  sees it, it follows the toggle as in its own reset and copies no command.
  STATUS.core_reset includes the flag, so a start is refused while it is up
  and cannot flip the toggle while the core still follows. The ordering
  rests on a ``pclk`` period of more than three ``clk`` periods.

A first version kept STATUS.core_reset high until the core had shown, through
a synchronizer back, that it had stopped following. The bench's ``registers``
run then read STATUS 0x08 right after power-up (``bench-rtl-1``), because the
handshake outlasted the APB reset by several ``pclk`` cycles, and that version
was dropped before its commit.

The reset pins now reach every register that they reset. Their bound in the
common constraints is 550 ps (commit ``656ca30``), and the specification,
Clocks and resets, asks a fall to reach the pin that long before the edge at
which it takes effect. At one core period the stated margin would have been
690 ps, which no fall can meet before the first ``clk`` edge after it. On
``flow-37`` the worst paths read, with the layout's own timer at SS on the
routed SPEF:

.. code-block:: text

   rst_n   -> u_acc.u_result.res_valid/D   469.0 ps, setup 22.8 ps
   presetn -> u_apb.refused[12]/D          424.3 ps, setup 20.5 ps

Sign-off's crossings check takes a raw reset only into synchronizer chains,
which the pins no longer are, and failed on ``flow-37`` with that scheme
(``cross-1a``: 6 of 8 items). The two pins are listed as ``other`` with
their reason, and the clearing flag joins the command synchronizers
(``cross-1b``: 8 of 8, the two pins taken on their reason and not verified).

Tests
-----

The locked bench's port checkers hold the reset window from the second edge
after a pin falls. With them, the RTL of ``f922736`` (release 1.3's, with the
new checkers) fails 7 of the 12 runs in Verilator (``bench-old-1``: ``core_reset``,
``apb_reset``, ``reset_both``, both ``crossing`` runs, ``registers`` and
``ordering``) with lines such as ``core ports: ld_ready 1 res_valid 0 in the
core reset``. The mended RTL passes 12 of 12 (``bench-rtl-2``).

``reset_both`` gains 25 steps with ``presetn`` falling 36.4 ns to 0.66 ns
before ``rst_n`` rises and once after it, each while the toggle is 1
(``tests/README.rst``). On ``f922736`` ERROR reads 0x08 and IRQ 0x4 from step
3 on. The locked bench cannot place a fall inside a transfer, so the cut START
is tested by the directed bench ``tests/resets/reset_tb.sv`` (``make
reset-bench``), on both engine sizes:

=================================== ===================== =====================
Part                                ``f922736``           mended RTL
                                    (``rb-old-1``)        (``rb-main-1``)
=================================== ===================== =====================
A, START cut by the APB reset       3 of 13 checks fail   pass
B, APB reset at the first edge      20 of 76 fail         pass
B, core reset at the first edge     14 of 42 fail         pass
C, APB reset late in a core reset   38 of 413 fail        pass
=================================== ===================== =====================

The figures hold for ``PIPES`` 2 and 1 alike. ``rb-old-1`` ran Verilator on
both sizes, and ``rb-main-1`` ran Verilator and the simulator on both.

Layout
------

The RTL and constraints went through a full layout run, since a metal-only
ECO cannot add the OR gates' fan-out to every reset register. ``flow-37``
used the bound of one core period and ``flow-38`` the 550 ps bound:

============================== ========================= ========================= =========================
Figure                         1.3 (``flow-36``)         ``flow-37``               ``flow-38``
============================== ========================= ========================= =========================
synthesized cells              106,724                   107,465                   107,965
setup at SS                    +15.4 ps                  +18.0 ps (``so-a``)       +17.1 ps (``so-b``)
hold at FF                     +3.4 ps                   +3.4 ps (``so-a``)        +2.5 ps (``so-b``)
power, peak window             146.17 mW                 150.39 mW (``so-a``)      149.54 mW (``so-b``)
logic energy, at most 70.9 pJ  67.77 pJ                  70.73 pJ (``so-a``)       70.12 pJ (``so-b``)
============================== ========================= ========================= =========================

The reset pins do not toggle in the power window, so the reset network
draws no switching power there. To find the rise, ``flow-36`` was rebuilt at
``96938c6`` on this machine and its power run repeated (``base36-1``:
146.17 mW, as in ``signoff-25``, on a layout that make rebuilt stage for
stage). Against ``flow-38`` the two power reports
give, in mW at TT over the peak window:

============================ ========= ========= ==========
Cells                        flow-36   flow-38   difference
============================ ========= ========= ==========
LVT                          19.49     46.88     +27.39
RVT                          42.10     15.38     -26.72
SLVT                         36.67     39.40     +2.73
internal power, all cells    56.15     58.47     +2.32
switching power, all cells   42.72     43.67     +0.95
leakage, all cells           0.30      0.40      +0.10
============================ ========= ========= ==========

Every unit draws a little more, the pipelines 0.9 and 1.1 mW. The
cause lies in the floorplan stage's first setup repair. On ``flow-36`` its
sizing step resized 58,979 instances, 48,777 of them to another threshold
voltage, and moved most of synthesis's LVT cells to RVT. On ``flow-38`` the
same step started 17.4 ps short against 46.9 ps, changed no cell, and left
the LVT cells in place (122,396 LVT instances against 76,144, fillers and
taps included). The later repairs swapped the threshold voltage of 47,008
and 18,110 cells (56,243 and 997 on ``flow-36``). No fix was tried, since
the power goal holds with 0.78 pJ to spare.

What was not checked
--------------------

The directed bench runs one phase between the clocks, and some of its checks
were never seen to fail (STATUS and ERROR after the cut start, IRQ after the
APB reset of part B, and part C's STATUS and readback checks). The crossings
check takes the reset pins on their reason alone. The ordering of the
clearing flag against the toggle is argued from the clock ratio, not proved.
