A die at 1.35 GHz on the 1.45 GHz grade (grade135-t1 to grade135-p3)
====================================================================

Release 1.3 signs the block off with ``clk`` at 689.7 ps. A die that keeps
1.35 GHz (740.7 ps) takes the same layout, so we timed ``flow-34`` again with
``clk`` at 740.7 ps and ran the workload's power at that period. The same
work added the die-level constraints of the scan shift mode and a load test
for both die-level files.

Setup
-----

Both runs used a scratch copy of the project, made with ``git archive`` of
the main branch at ``71a2e28`` into ``/var/cache/ripple_fpe/grade135/project``.
That commit differs from ``2d2c7fe``, where this branch starts, only in
documents, records and comments of ``flow/config.mk``. Its build folder holds
copies of ``flow-34``'s ``6_final.def`` and ``6_final.gds``, of the
synthesized netlist (``synth-6``) and of the macros' Liberty views. Three
files of the copy were edited, and nothing else:

* ``constraints/ripple_fpe_func.sdc``: ``clk_period`` 740.7. The crossings'
  bound ``core_period`` is set from it in this file, so it follows.
* ``constraints/ripple_fpe_shift.sdc``: ``core_period`` 740.7.
* ``design.json``: ``period_ns`` and ``target_ns`` of ``clk`` 0.7407.

The port budgets of the load and result ports stay at 333 and 370 ps. The
scan ports' budget is 40% of the period in the common constraints, so it
follows the clock.

Figures
-------

``slack-10`` is the sign-off run on ``flow-34`` at 689.7 ps
(the record "Release 1.3, first run at 689.7 ps").

=============================  ===========  ===========  ===========
Figure                         slack-10     grade135-t1  grade135-p1
=============================  ===========  ===========  ===========
period of ``clk``              689.7 ps     740.7 ps     740.7 ps
setup, func, SS                +15.3 ps     +66.3 ps     ..
setup, func, TT                +145.3 ps    +196.3 ps    ..
setup, func, FF                +183.1 ps    +234.1 ps    ..
setup, shift, SS               +259.2 ps    +310.2 ps    ..
hold, both modes, SS           +22.16 ps    +22.16 ps    ..
hold, both modes, TT           +9.00 ps     +9.00 ps     ..
hold, both modes, FF           +2.69 ps     +2.69 ps     ..
register skew, SS              22.1 ps      22.1 ps      ..
port skew, SS                  10.7 ps      10.7 ps      ..
power, TT                      145.86 mW    ..           139.07 mW
SRAM power                     47.92 mW     ..           47.85 mW
logic power                    97.95 mW     ..           91.22 mW
logic energy per cycle         67.55 pJ     ..           67.57 pJ
workload window                706 ns       ..           757 ns
=============================  ===========  ===========  ===========

Every setup slack grows by exactly the 51 ps of the period, and the worst
functional path at SS is the same one in both runs::

  Startpoint: u_pipe0.u_square_y.square[23]$_DFF_P_
  Endpoint: u_pipe0.u_sum_xy.sticky_1$_DFF_P_
                                          0.0663   slack (MET)

The worst shift path is the crossing from ``u_apb.hold_command[0]`` into
``u_ctrl.sweep_jbase[3]``, bounded by one core period, so it follows the
clock as well (+310.2 ps against a ``max_delay`` of 0.7407 ns). Hold, skew
and clock arrivals do not change. Both checks passed (slack 36 of 36 items,
clocks 16 of 16).

The logic's power falls with the clock and its energy per cycle stays at
67.6 pJ, (139.07 - 47.85) x 0.7407. The power check ran the workload with
``clk`` at 0.741 ns, which it accepts as the signed-off 0.7407 ns, and the
peak window then spans 757 ns in place of 706. The SRAM power moves by 0.07
mW with that window.

Die-level constraints of the shift mode
---------------------------------------

``make views`` now writes ``ripple_fpe_die_shift.sdc`` beside
``ripple_fpe_die.sdc``, from the shift constraints, and the generator takes
the mode as an argument. We chose a second file over a mode switch because
the die times shift in a constraint set of its own and both files create
the same clocks. The generator now stops on a block SDC without a clock, on
a clock without both uncertainties, on a delay without a clock, and on
``scan_en`` held at the other mode's value (``diegen-bad``)::

  die_sdc: no clock in build/die_sdc_bad/no_clock.sdc
  die_sdc: no clock clk
  die_sdc: constraints/ripple_fpe_func.sdc holds scan_en at 0, and the shift mode needs 1
  die_sdc: constraints/ripple_fpe_shift.sdc holds scan_en at 1, and the functional mode needs 0

Each of the four exited 1 and wrote no file. The inputs were an SDC with
only the case analysis on ``scan_en``, a copy of the functional constraints
whose common part has no ``create_clock``, and each mode's file given as
the other mode.

``views-g1`` is ``make views`` on copies of ``flow-34``'s final files in
this branch's own build folder, with ``-o`` on ``6_final.gds`` and
``6_final.def``: the LEF, both Liberty views, the functional die SDC and the
bump map came out byte for byte as committed. The following
``make views-commit`` had no ``-o`` and so rebuilt synthesis and the layout
from scratch (``flow-34g``, 8 min, with the layout's default 8 threads).
Its DEF, ODB, netlist, SPEF and SDC have ``flow-34``'s checksums, and only
the GDS differs, in its time stamps. No figure here comes from it.

``make check-die-sdc`` sources each mode's file in OpenSTA on a die of two
instances of the block's slow view (``tests/die_sdc/fpe_die.v``) with the
port budgets off and on, and runs ``report_checks``. It fails on any error
or warning while sourcing, on clocks that do not fit the mode, on
``scan_en`` not held at the mode's value, and on a probed pin of either
instance without a setup path on its clock. On the files of ``e195128``
(``diesdc-0``) every session stopped::

  FAIL sourcing build/die_sdc_old/ripple_fpe_die.sdc stopped: Error 2204:
  ripple_fpe_die.sdc line 4, get_property ... is not an object.

The default instance list called ``get_full_name`` on the list of all
instances, which works for one instance and fails for two or more. The
model check never saw it, since it names its one instance first. Both files
now name each instance in turn (``views-g2``, the functional file's only
change), and all four sessions pass (``diesdc-1``, about a second). The
fixture's slacks are no figures of a die. ``make check-die-sdc-bad``
(``diesdc-bad-1``) must see three bad cases fail, and did: the functional
file checked as shift and the shift file as functional (clocks and
``scan_en``), and the functional file with ``presetn`` misspelt (``Warning
363 ... pin 'u_fpe0/preset_n' not found``).

Commands
--------

::

  # grade135-t1 and grade135-p1, one after the other, from the scratch copy
  signoff run signoff/ripple_fpe.toml --only slack,clocks --out /var/cache/ripple_fpe/grade135/out_timing -j 2
  signoff run signoff/ripple_fpe.toml --only power -v --out /var/cache/ripple_fpe/grade135/out_power -j 2

  # views-g1 (4 threads) and views-g2 (2 threads, beside grade135-t1's one), with RESULTS
  # the absolute path of the build folder's flow results; views-commit copies into views/
  make views LAYOUT_CORES=4 -o $RESULTS/6_final.gds -o $RESULTS/6_final.def
  make views-commit LAYOUT_CORES=2 -o $RESULTS/6_final.gds -o $RESULTS/6_final.def

  # diesdc-0, diesdc-1, diesdc-bad-1
  make check-die-sdc DIE_SDC_DIR=build/die_sdc_old
  make check-die-sdc
  make check-die-sdc-bad

``grade135-t1`` took 41 min 52 s (slack 986 s, clocks 2,510 s) and
``grade135-p1`` 14 min 28 s, each under 3.5 GB.

Not checked
-----------

* Only slack, clocks and power ran at 740.7 ps. Electrical, sdc,
  constrained, exceptions, IR drop and the goals were not run at that
  period, and the power goal's formula in the sign-off configuration keeps
  0.6897 ns.
* Power was measured at TT alone, as sign-off's power check makes it.
* The load test reads the slow Liberty view only, and runs in OpenSTA.
  OpenROAD's ``link_design`` wants a technology first, so it was not tried
  there.
* ``make check-views`` and ``make check-model`` were not run on the new
  views. The functional file's budget lines are unchanged.

On flow-36, the release layout
------------------------------

The release layout changed twice after ``flow-34`` (row-end straps, blocked
strips between stacked macros, the ECO stage's balance over 28 ps), so both
figures were measured again on ``flow-36`` in scratch copies of
``c848cce`` under ``/var/cache/ripple_fpe/g36``, made as above with
``flow-36``'s DEF, GDS, netlist and macro views.

=================================  =======================  =======================
Figure                             689.7 ps (signoff-24)    740.7 ps
=================================  =======================  =======================
setup slack, functional, SS        +15.4 ps                 +66.4 ps (grade135-t3)
setup slack, shift, SS             +272.2 ps                +323.2 ps (grade135-t3)
setup slack, functional, TT / FF   ..                       +193.1 / +225.3 ps
hold slack, SS / TT / FF           ..                       +21.34 / +9.28 / +3.38 ps
register skew, port skew at SS     24.6 ps, 7.6 ps          24.6 ps, 7.6 ps
peak power, TT                     146.17 mW                139.35 mW (grade135-p3)
SRAM power                         47.91 mW                 47.85 mW
logic energy per cycle             67.77 pJ                 67.78 pJ
=================================  =======================  =======================

The worst functional path at SS is the same at both periods
(``g_pipe1.u_pipe1.u_fd_delay.q[50]`` to ``u_force_y.g_part[2].part[24]``) and
gains the whole 51 ps. Hold at FF is the same path and slack as at 689.7 ps.
``grade135-t3`` passed slack (36 of 36) and clocks, and ``grade135-p3``
passed power (4 of 4), the workload running ``clk`` at 0.741 ns.

Drop with the SRAM power scaled to the clock
--------------------------------------------

The specification gives each SRAM a fixed power, which sign-off adds
whatever the clock. As an estimate of the drop if that power grew with the
clock, a second scratch copy at 689.7 ps had its limits file's SRAM figures
scaled by 740.7/689.7 = 1.07394 (3.2218, 2.6849, 1.2887 and 1.6109 mW for
the four macros). The lock check does not apply to such a copy, which serves
as an estimate only.

=================  ==========  ===========  ==================  ==================
Run                Power       SRAM power   VDD drop            VSS drop
=================  ==========  ===========  ==================  ==================
dropscl-tt         149.64 mW   51.38 mW     1.476% (10.3 mV)    1.352% (9.46 mV)
dropscl-ss         136.33 mW   51.38 mW     1.617% (10.2 mV)    1.489% (9.38 mV)
dropscl-ff         179.71 mW   51.39 mW     1.572% (12.1 mV)    1.440% (11.1 mV)
=================  ==========  ===========  ==================  ==================

Against the sign-off figures of ``flow-36`` (TT 1.47% and 1.34% in
``signoff-24``, SS 1.61% and 1.48%, FF 1.57% and 1.43% in ``power-ss-7`` and
``power-ff-7``) the scaled SRAM power raises the drop by 0.006 to 0.010 points, within
the 2.4% limit.

::

  # /var/cache/ripple_fpe/g36/t (clk_period and core_period 740.7, design.json 0.7407)
  signoff run signoff/ripple_fpe.toml --only slack,clocks -j 3 --out /var/cache/ripple_fpe/g36/out_t3
  signoff run signoff/ripple_fpe.toml --only power -v -j 3 --out /var/cache/ripple_fpe/g36/out_p3
  # /var/cache/ripple_fpe/g36/s (macro_mw scaled in signoff/ripple_fpe.limits.toml)
  signoff run signoff/ripple_fpe.toml --only power,ir -v -j 3 --out /var/cache/ripple_fpe/g36/out_s_tt
  signoff run signoff/ripple_fpe_ss.toml --only power,ir -v -j 3 --out /var/cache/ripple_fpe/g36/out_s_ss
  signoff run signoff/ripple_fpe_ff.toml --only power,ir -v -j 3 --out /var/cache/ripple_fpe/g36/out_s_ff
