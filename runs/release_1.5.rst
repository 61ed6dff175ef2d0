signoff-33: Ripple-FPE 1.5
==========================

Release 1.5 is commit ``e3609bd``: release 1.4 with the APB side's view of
the core reset taken through a two-stage synchronizer
(``runs/reset_view_1_5.rst``). Clock, function, latency, outline, signal
pins, bump sites, modes, port budgets, spare rules and power goal are those
of 1.4. Its layout is ``flow-42``, a full run of the flow with a port buffer
hook after global placement and the ECO stage's hold margin at 5.5 ps, which
``make`` rebuilds from that commit. The commits after it add records, the
README, this file, the generated parts of the integration notes and test
hand-off, the pictures and the defaults of the targets that write them, and
no RTL, constraint, flow setting, committed view or sign-off configuration
of the product.

``make signoff`` on a clean clone of ``e3609bd`` with an empty HOME (run
``signoff-33``) rebuilt the design to GDS and views and wrote the routed
DEF, netlist and SPEF with the checksums below, which equal those of
``flow-42`` in its build folder. The GDS writer stamps the date of the build
into the library and structure headers, so the GDS is identified by
``scripts/gds_digest.py``, the SHA-256 with those dates set to zero, which
both builds share.

============================== ==================================================================== ====================================================================
View                           SHA-256                                                              SHA-256, header dates cleared
============================== ==================================================================== ====================================================================
``ripple_fpe.gds``             ``5c1b50be590045b85db17ac1d4cacf12c284d644d6cbfcc6c5e804069e114e25`` ``70150fac1c2abb22bba0cfaed4ed6bbaddecfb620235f95754f77adf2a30ea8a``
``ripple_fpe.v``               ``d5f284ab52080f2e8ab0fde9d4f31879126636a6cea45e54c236b7a239d4e875`` ..
``ripple_fpe.spef``            ``3ea784e5d5bb64c1f119e530a5bd0db4c336886daaf18b71a13a671a73f2a3a5`` ..
``6_final.def`` (sign-off's)   ``32b8c4746075ac11b933fdb6ec83aef8910832ec9a5d124ce58945f57cecf658`` ..
============================== ==================================================================== ====================================================================

The raw GDS checksum is that of the ``signoff-33`` build. The small views
(LEF, both Liberty files, both die-level SDC files, bump map) are committed
under ``views/``, and sign-off's rebuilt check compared them with the ones
just built (6 of 6). The LEF and bump map equal 1.4's. The spare view
``views/ripple_fpe_spares.csv`` names the DEF above by its checksum.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``signoff-32``
     - the whole run with ``--record`` on ``flow-42`` in its build folder,
       commit ``b1f04b8``, whose row is committed in ``e3609bd``
     - SIGNOFF PASS, 28 checks (lock not applicable outside the checkout)
   * - ``signoff-33``
     - ``make signoff`` on a clean clone of ``e3609bd``, empty HOME: the
       design to GDS and views, the whole sign-off run with the record
       check, power and drop at SS and FF (``make signoff-corners``), then
       every project check
     - SIGNOFF PASS, 29 checks, the record check among them (22 of 22); SS and FF each SIGNOFF PARTIAL with both items passed; project checks all pass; 121 minutes, beside ``release-6`` and ``release-7``
   * - ``release-6``
     - ``signoff run signoff/ripple_fpe.toml --release --out
       build/release6`` on the build of ``flow-42``, started beside the
       whole run of ``signoff-33``
     - killed by the kernel's out-of-memory handler 10 minutes in, with
       the two whole runs side by side; no verdict
   * - ``release-7``
     - the same, again, beside the corner runs and project checks of
       ``signoff-33``
     - SIGNOFF PASS, 29 checks, the record check among them, 39 minutes
   * - ``checks-16``
     - ``make project-checks`` on the build of ``signoff-32``
     - every project check passes
   * - ``lock-4``
     - ``signoff run signoff/ripple_fpe.toml --only lock`` in the project's
       checkout; in a clone elsewhere sign-off reports the lock check as not
       applicable
     - lock 3 of 3 passed (SIGNOFF PARTIAL, as for any ``--only`` run)
   * - ``ci-20``
     - ``.ci/run`` on a clean clone of ``b1f04b8``, empty HOME, beside
       ``signoff-32`` and ``checks-16``
     - 17 of 17 steps, 44.1 minutes
   * - ``ci-21``
     - ``.ci/run`` on a clean clone of ``9e3d74f``, empty HOME, beside the
       project checks of ``signoff-33`` for its first 14 minutes
     - 17 of 17 steps, 36.8 minutes

The figures of ``signoff-33`` equal those of ``signoff-32`` on the same
layout: setup +17.1 ps at SS (0.017087 ns) and hold +2.1 ps (0.002102 ns) at
FF in both modes; peak-workload power 150.48 mW with 16.4 mW in the clock
and 47.92 mW in the SRAMs, so a logic energy of 70.74 pJ a cycle against
the 70.9 pJ goal (1.4: 70.12 pJ); drop at TT VDD 1.29% and VSS 1.55%;
109,091 synthesized cells and 19,524.7 um2 of cells; line and branch
coverage 99.6% and 99.5%; mutants 29 of 30 and 18 of 20 in control; DRC 0
violations. Its corner runs give VDD 1.46% and VSS 1.75% at SS (139.14 mW)
and VDD 1.37% and VSS 1.64% at FF (182.30 mW), at most 2.19% at 1.25 times power. The project checks on the build of ``signoff-32``
(``checks-16``) give starting utilization 67.38%, register skew at SS
22.0 ps (18.6 ps at FF), SRAM clock leads at FF 19.3 to 44.9 ps, 1,066 hold
buffers, an SLVT share of 26.40% of 121,696 cells, the timing model within
2.7 ps of flat timing, hold inside the block under die-side flat timing
+5.612 ps, the final netlist equivalent to the RTL, scan shift and capture
passing with the 265 tied spare flops outside the 16 chains, every logic
cell within 15.98 um of a cluster with every kind (and the check failing
without one), the spare view equal to the layout, and the five port traces
compared with 1.0 transaction-equal.

CI time
-------

``ci-20`` took 44.1 minutes, over the 30-minute aim, beside the whole run
``signoff-32`` and its project checks, which shared the 15 cores. Its
proofs step took 1,033 s against 635 s in ``ci-18``. No CI run was made on
an idle machine for this release. Its steps, in seconds:

=================== ======
Step                Time
=================== ======
function            410
model               7
proofs              1033
die-sdc             4
xcheck              3
reset-bench         88
reset-sweep         18
synthesis           59
equivalence         46
layout              564
route-gate          32
route-equivalence   46
scan-shift          10
scan-capture        24
floorplan           15
spares              12
early               268
=================== ======
