release-4: Ripple-FPE 1.3
=========================

Release 1.3 is commit ``c848cce``, the 1.45 GHz grade of release 1.2: the
core clock is signed off at 689.7 ps at SS with the same function, RTL,
outline, signal pins, bump sites, modes, port budgets and spare cells. Its
layout is ``flow-36``, which ``make`` rebuilds from that commit. The commits
after it add records, the README, this file, the generated parts of the
integration notes and test hand-off, the pin list's header and the
defaults of the targets that write them, and no RTL, constraint, flow
setting, committed view or sign-off configuration of the product.

``make signoff`` on a clean clone of ``c848cce`` with an empty HOME (run
``signoff-25``) rebuilt the design to GDS and views and wrote the routed DEF, netlist
and SPEF with the checksums below, which equal those of ``flow-36`` in its
build folder. The GDS writer stamps the date of the build into the library
and structure headers, so the GDS is identified by ``scripts/gds_digest.py``,
the SHA-256 with those dates set to zero, which both builds share.

============================== ==================================================================== ====================================================================
View                           SHA-256                                                              SHA-256, header dates cleared
============================== ==================================================================== ====================================================================
``ripple_fpe.gds``             ``fbc77d082f53ee33a3583714be9effd767c58c6c8f021d9aaf0666177188fffe`` ``961a0650de709d493362f9e6b7fa1c81bd1b3a6621b9c7e9f553dc44b2733e25``
``ripple_fpe.v``               ``9c439ac0f6576e623ad94da7b349ee9df08c18cf31567b7e3ab6533ac65df372`` ..
``ripple_fpe.spef``            ``928264d67730dd79f6e4948ae865060196baae49294b269f3285b7ff8cab75af`` ..
``6_final.def`` (sign-off's)   ``25aa7ebd6c9201024ae86566d289d37da121bf6258a92633869b2794ecebc8a9`` ..
============================== ==================================================================== ====================================================================

The raw GDS checksum is that of the ``signoff-25`` build. The small views (LEF, both
Liberty files, both die-level SDC files, bump map) are committed under
``views/``, and sign-off's rebuilt check compared them with the ones just
built (6 of 6). The LEF and bump map equal 1.2's. The spare view
``views/ripple_fpe_spares.csv`` names the DEF above by its checksum, and
``make check-spare-view`` held it to the rebuilt layout.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``signoff-25``
     - ``make signoff`` on a clean clone of ``c848cce``, empty HOME: the
       design to GDS and views, the whole sign-off run with the record
       check, power and drop at SS and FF (``make signoff-corners``), then
       every project check
     - SIGNOFF PASS, 29 checks, the record check among them (22 of 22); SS and FF each SIGNOFF PARTIAL with both items passed; project checks all pass; 77 minutes
   * - ``release-4``
     - ``signoff run signoff/ripple_fpe.toml --release -j 8 --out
       build/signoff_release`` in the same clone, started once the whole
       run of ``signoff-25`` had ended, beside its corner runs and project checks
     - SIGNOFF PASS, 29 checks, the record check among them, 38 minutes
   * - ``ci-14``
     - ``.ci/run`` on another clean clone of ``c848cce``, empty HOME, beside
       the trial's whole run and the views build of ``signoff-25``
     - 16 of 16 steps, 27.5 minutes
   * - ``signoff-24``
     - the whole run with ``--record`` on ``flow-36`` in its build folder,
       commit ``617fe62``, whose row is committed in ``c848cce``
     - SIGNOFF PASS, 29 checks
   * - ``lock-2``
     - ``signoff run signoff/ripple_fpe.toml --only lock`` in the project's
       checkout; in a clone elsewhere sign-off reports the lock check as not
       applicable
     - lock 3 of 3 passed (SIGNOFF PARTIAL, as for any ``--only`` run)

The figures of ``signoff-25`` equal those of ``signoff-24`` on the same
layout: setup +15.4 ps at SS (0.015427 ns) and hold +3.4 ps (0.003381 ns) at
FF in both modes; peak-workload power 146.17 mW with 16.40 mW in the clock
and 47.91 mW in the SRAMs, so a logic energy of 67.77 pJ a cycle against the
70.9 pJ goal (1.2: 68.66 pJ); drop at TT VDD 1.47% and VSS 1.34%; 106,700
synthesized cells and 19,227.5 um2 of cells; line and branch coverage 99.6%
and 99.5%; mutants 29 of 30 and 19 of 20 in control; DRC 0 violations. Its
corner runs give VDD 1.61% and VSS 1.48% at SS (132.86 mW) and VDD 1.57% and
VSS 1.43% at FF (176.24 mW), at most 2.01% at 1.25 times power. Its project
checks give starting utilization 67.05%, register skew at SS 26.5 ps (19.1
ps at FF), SRAM clock leads at FF 20.3 to 34.1 ps, 360 hold buffers, an
SLVT share of 20.74% of 118,562 cells, the timing model within 3.2 ps of
flat timing, the final netlist equivalent to the RTL, scan shift and capture
passing with the 264 tied spare flops outside the 16 chains, every logic
cell within 16.98 um of a cluster with every kind (and the check failing
without cluster ``c122``), the spare view equal to the layout, the
functional die file carrying the design's period, and every bench run's port trace
cycle-equal to 1.0's (12 of 12).

The view check's new rule, that the die-level SDC carries ``design.json``'s
period and that period is at most the specification's, was seen failing on
a copy of the die SDC at 740.7 ps and on a ``design.json`` at 800 ps
(``cvbad-1``, on ``flow-35``'s views).

The trial ECO
-------------

The trial ``eco/trial/list_drop`` ran on ``flow-36`` in its build folder and
the trial's patched copy, not in the release clone: ``eco-trial-12`` (the
stage, 67 s, 14 spares, 34 nets rerouted, no cell changed, the SPEF check
passing on 118,746 nets) and ``eco-sign-7`` (its configuration's whole run
with ``--record``: SIGNOFF PASS, 28 checks, frozen 11 of 11 with no change,
setup +15.4 ps at SS, hold +3.38 ps at FF, logic energy 67.77 pJ, drop
1.47% and 1.34% at TT). Its row in ``runs/signoff.csv`` came after the
release commit. It is a trial of the flow and changes nothing of the
product. After the release the trial ran again in the clone of
``signoff-26`` (``4d7ed42``, the layout rebuilt equal to ``flow-36``):
``eco-trial-13`` wrote the ECO's DEF and netlist byte for byte equal to
``eco-trial-12``'s (SHA-256 ``55685ed2...`` and ``fc2fe7a5...``), in 54 s,
with the SPEF check passing, and ``eco-sign-8``, the configuration's whole
run without ``--record``, ended SIGNOFF PASS with 29 checks, the record check
passing 22 of 22 against the committed row, frozen 11 of 11, setup
+15.428 ps, hold +3.383 ps, 146.17 mW with 47.91 mW in the SRAMs (67.77 pJ of
logic energy a cycle).

CI time
-------

``ci-14`` took 27.5 minutes, within the 30-minute aim, beside other runs.
Its steps, in seconds:

=================== ======
Step                Time
=================== ======
function            273
model               4
proofs              563
eco-spef            2
die-sdc             1
xcheck              1
synthesis           42
equivalence         30
layout              349
route-gate          28
route-equivalence   35
scan-shift          9
scan-capture        21
floorplan           15
spares              10
early               263
=================== ======
