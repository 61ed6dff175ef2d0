checks-1: clock trees by corner, and the layout checks on bad inputs
====================================================================

This run timed the routed layout's clock trees at SS, TT and FF with the new
clock report, counted its SLVT share with the new cell check, and showed that
each of the project's own layout checks fails on a copy of a database spoiled
by a small scripted edit. The layout is the one in ``build/flow`` built at
00:45 UTC on 23 December from the committed RTL of ``7dc21c0``. The bad copies
were made in ``build/reports/demo``, and none was written back.

Clock trees
-----------

``scripts/report_clocks.tcl`` times each corner in a session of its own with
the functional constraints and the flow's SPEF. Arrivals are the late rising
arrivals at the flops' clock pins, with the constraints' 5% derate. A macro
clock pin's lead is the median arrival of the registers in the timing fan-in
of the inputs that the pin checks, less the pin's own arrival. The whole report
took 19 s and 25 s in two runs, one corner session at a time, each of about
1.1 GB. Times below are in ps.

============================ ====================== ===================== =====================
\                            SS                     TT                    FF
============================ ====================== ===================== =====================
clk insertion, min/mean/max  376.7 / 395.9 / 415.1  273.0 / 288.3 / 301.7 210.4 / 227.0 / 242.2
clk register skew            38.4                   28.7                  31.7
clk, 1st to 99th percentile  28.0                   22.0                  22.8
clk, report_clock_skew setup 225.9                  168.0                 134.8
pclk insertion, mean         178.5                  123.4                 92.9
pclk register skew           5.8                    5.7                   7.2
SRAM lead, min to max        -7.1 to 98.7           3.8 to 76.4           9.9 to 63.8
SRAM lead, median            58.1                   40.6                  32.2
pins outside the window      2 of 34 (30 to 100 ps) no window             5 of 34 (15 to 50 ps)
============================ ====================== ===================== =====================

The register skew at SS is above its 30 ps target. The timer's own skew is far
larger, because it adds 22 ps of uncertainty and CRPR and takes the clock
gates' enable checks as targets. At FF five of the 34 SRAM clock pins miss the
15 to 50 ps window, so the report exits non-zero on this layout::

    u_acc.g_pipe[0].u_fx.u_rf.u_macro/rclk               13.4 ahead of   13 registers outside
    u_acc.g_pipe[0].u_fy.u_rf.u_macro/wclk                9.9 ahead of   71 registers outside
    u_acc.g_pipe[1].u_fx.u_rf.u_macro/wclk               11.6 ahead of   71 registers outside
    u_acc.g_pipe[1].u_fy.u_rf.u_macro/wclk               52.2 ahead of   71 registers outside
    u_pred.g_set[0].g_bank[3].u_jmem.u_macro/clk         63.8 ahead of  150 registers outside
    FAIL FF: 5 SRAM clock pins outside 15 to 50 ps

The two write clocks that are late at FF are the two that are late at SS
(-7.1 and -4.9 ps), where the clock-tree hook also left them. A probe with the
hook's own count of feeding registers (those reached through up to four
buffers, over all of a macro's inputs) put four pins outside, the same ones
but the first, which it puts at 21.0 ps.

The layout holds 16,507 hold buffers (12,517 BUFx2 and 3,990 BUFx4, all RVT).
The repair names each buffer that its hold pass inserts ``holdN``, and the
report counts those names. The count equals the sum of the two hold repairs in
the flow's logs, 13,533 after the clock tree and 2,974 at global route.

The SLVT share is 17.70% of 125,832 logic cells (LVT 47,146, RVT 56,418,
SLVT 22,268), counted without taps, fillers, decaps and macros.

Checks on bad inputs
--------------------

Every check passed on the good databases, except the clock report as above.
The floorplan check passed all 11 floorplan checks and all 22 placed ones.
Each bad copy was made by one edit, and each check then printed a FAIL line
and exited 1.

================= ================================================ ==============================
Check             Bad copy                                         Good input
================= ================================================ ==============================
block_utilization floorplan with 2,000 unplaced SDFHx1 added       67.34%
pin_sides         placed, ``res_valid`` moved to the west edge     234 west, 83 east
scan_chains       placed, SI pins of a chain 6 flop and a chain 14 16 chains of 1,623 or 1,624,
                  flop swapped                                     and 544
scan_coverage     placed, one flop's SI fed from its own QN, and   24,895 of 24,895
                  its successor's from its predecessor
scan_enable       placed, one flop's SE moved to a tie-low net     25,183, none off ``scan_en``
slvt_share        final, every LVT and RVT cell of both pipelines  17.70%
                  swapped to its SLVT twin (51,262 cells)
SRAM lead at FF   final, ``u_pipe0.u_imem.u_macro/clk`` moved to   5 of 34 outside
                  ``clknet_leaf_209_clk``, which clocks the latest
                  register
inputs            clock report with a SPEF path that does not      all found
                  exist
================= ================================================ ==============================

The core line of each edit, made on a copy of the stage's database::

    for {set i 0} {$i < 2000} {incr i} { odb::dbInst_create $block $sdfhx1 extra_flop_$i }
    place_pin -pin_name res_valid -layer M4 -location {0.1 140.0} -pin_size {0.2 0.024}
    $first_si connect $second_net; $second_si connect $first_net
    $loop_si connect $successor_net; $successor_si connect $loop_net
    $se connect $tie_low_net
    $inst swapMaster [$db findMaster [regsub {_(L|R)$} $name _SL]]
    $pin disconnect; $pin connect $late_net

The checks were run with ``CHECK_DB`` (and ``CHECK_STAGE``) or ``CLOCK_DB``
naming the copy::

    CHECK_STAGE=placed CHECK_DB=build/reports/demo/bad_scan.odb $LAYOUT_EXE -exit -no_init scripts/check_floorplan.tcl
    CHECK_DB=build/reports/demo/bad_slvt.odb $LAYOUT_EXE -exit -no_init scripts/check_cells.tcl
    CLOCK_DB=build/reports/demo/bad_lead.odb CLOCK_SPEF=.../6_final.spef LIBS_SS=... LIBS_TT=... LIBS_FF=... \
      $LAYOUT_EXE -exit -no_init scripts/report_clocks.tcl

What they printed::

    FAIL block_utilization: 68.67% (cells 18143 um2 after scan replacement, macros 19498 um2, core 54810 um2; target 66 +- 1.5, 8532 taps not counted)
    FAIL pin_sides: 234 west, 82 east; res_valid on the west edge, planned east
    FAIL scan_chains: 16 chains traced, lengths 1623 1623 1624 1623 1624 1623 1878 1624 1623 1624 1623 1623 1624 1623 1369 544; chain 6 ends at 'scan_out[14]'; chain 14 ends at 'scan_out[6]'
    FAIL scan_balance: chains 0 to 14 from 1369 to 1878 flops, 37.18% apart (at most 5%)
    FAIL scan_coverage: 24894 of 24895 scan flops in chains
    FAIL scan_enable: 25183 flops and clock gates, 1 with SE not on scan_en; u_load.beat\[0\]$_DFFE_PP_ SE from TIELOx1_ASAP7_75t_L
    FAIL slvt_share: 58.44% of 125832 cells are SLVT, above 35%
        u_pipe0.u_imem.u_macro/clk                          -22.0 ahead of  270 registers outside
    FAIL FF: 6 SRAM clock pins outside 15 to 50 ps
    FAIL inputs: no file for CLOCK_SPEF ('build/reports/demo/missing.spef')

The scan_enable line is new. Before it the floorplan check followed SI and QN
only, so a flop whose scan enable was tied low passed in a whole chain, though
it could never shift. Its first version counted only cells named INV as
inverters and failed 2,912 good flops and clock gates, whose ``scan_en`` tree
also passes CKINVDC inverters, so it now counts every cell with INV in its
name.

Weak points and what was not checked
------------------------------------

* The clock report's window at FF has not yet been seen to pass on a real
  layout, because this one misses it.
* The lead compares late arrivals with each other. Hold itself compares an
  early launch with a late capture, and the report reads no hold slack.
* Every corner reads the flow's one SPEF, as the kit has one set of
  extraction rules. The bad SRAM copy reads the good layout's SPEF, in which
  the moved pin has no wire, and the timer warned that the net lacks the pin.
* The hold buffer count rests on the repair's ``holdN`` names. A flow that
  names them otherwise gives a count of zero, on which the report fails.
* The pin check holds each port to its edge, not to the third of the edge
  that the floorplan description gives its group.
* The utilization check counts the floorplan as written, after the flow's
  tie cells and its first repair, which took the flow's own count from
  35,061 to 35,097 um2 (0.07 points).
* The chain check does not check the order of flops within a chain.
