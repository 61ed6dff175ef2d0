signoff-28: Ripple-FPE 1.4
==========================

Release 1.4 is commit ``b066d35``: release 1.3 with the two reset faults
mended (``runs/resets_1_4.rst``). Each reset acts at the first edge of its
clock after its pin falls, the command crossing's clear reaches the core
while it follows the request toggle, and the reset pins are bounded to
550 ps. Clock, function, latency, outline, signal pins, bump sites, modes,
port budgets, spare rules and power goal are those of 1.3. Its layout is
``flow-38``, a full run of the flow, which ``make`` rebuilds from that
commit. The commits after it add records, the README, this file, the
generated parts of the integration notes and test hand-off, the pictures
and the defaults of the targets that write them, and no RTL, constraint,
flow setting, committed view or sign-off configuration of the product.

``make signoff`` on a clean clone of ``b066d35`` with an empty HOME (run
``signoff-28``) rebuilt the design to GDS and views and wrote the routed
DEF, netlist and SPEF with the checksums below, which equal those of
``flow-38`` in its build folder. The GDS writer stamps the date of the build
into the library and structure headers, so the GDS is identified by
``scripts/gds_digest.py``, the SHA-256 with those dates set to zero, which
both builds share.

============================== ==================================================================== ====================================================================
View                           SHA-256                                                              SHA-256, header dates cleared
============================== ==================================================================== ====================================================================
``ripple_fpe.gds``             ``b0003bae072ebe66fa9f021b5c23e49b5e3108fc85f3bcd1f7ecb941d0719cf0`` ``e0e69ccd0634d15152282f3fed73bac18da69b1962651ce5a246287eced8eb37``
``ripple_fpe.v``               ``31591f269728eb2aad86ab13b8217f4ecf298b129ac507b4217ccff8743e5cde`` ..
``ripple_fpe.spef``            ``571cf5cb365011cb02ca1387ed689c87a7eecbde80c281dbc2164daaab35a2b2`` ..
``6_final.def`` (sign-off's)   ``81f4728b0f845e43c33e592d12d54fed68dc521973d46e0b0731398bd73742ce`` ..
============================== ==================================================================== ====================================================================

The raw GDS checksum is that of the ``signoff-28`` build. The small views
(LEF, both Liberty files, both die-level SDC files, bump map) are committed
under ``views/``, and sign-off's rebuilt check compared them with the ones
just built (6 of 6). The LEF and bump map equal 1.3's. The spare view
``views/ripple_fpe_spares.csv`` names the DEF above by its checksum.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``signoff-27``
     - the whole run with ``--record`` on ``flow-38`` in its build folder,
       commit ``f47104f``, whose row is committed in ``b066d35``
     - SIGNOFF PASS, 29 checks
   * - ``signoff-28``
     - ``make signoff`` on a clean clone of ``b066d35``, empty HOME: the
       design to GDS and views, the whole sign-off run with the record
       check, power and drop at SS and FF (``make signoff-corners``), then
       every project check
     - SIGNOFF PASS, 29 checks, the record check among them (22 of 22); SS and FF each SIGNOFF PARTIAL with both items passed; project checks all pass; 93 minutes
   * - ``release-5``
     - ``signoff run signoff/ripple_fpe.toml --release -j 8 --out
       build/signoff_release`` in the same clone, started once the whole
       run of ``signoff-28`` had ended, beside its corner runs and project
       checks
     - SIGNOFF PASS, 29 checks, the record check among them, 43 minutes
   * - ``checks-12``
     - ``make project-checks`` on the build of ``signoff-27``
     - every project check passes
   * - ``lock-3``
     - ``signoff run signoff/ripple_fpe.toml --only lock`` in the project's
       checkout; in a clone elsewhere sign-off reports the lock check as not
       applicable
     - lock 3 of 3 passed (SIGNOFF PARTIAL, as for any ``--only`` run)
   * - ``ci-18``
     - ``.ci/run`` on another clean clone of ``ad2f022``, empty HOME, beside
       the corner runs and project checks of ``signoff-28``
     - 16 of 16 steps, 28.8 minutes

The figures of ``signoff-28`` equal those of ``signoff-27`` on the same
layout: setup +17.1 ps at SS (0.017067 ns) and hold +2.5 ps (0.002508 ns) at
FF in both modes; peak-workload power 149.54 mW with 15.9 mW in the clock
and 47.88 mW in the SRAMs, so a logic energy of 70.12 pJ a cycle against the
70.9 pJ goal (1.3: 67.77 pJ); drop at TT VDD 1.62% and VSS 1.56%; 107,965
synthesized cells and 19,465.5 um2 of cells; line and branch coverage 99.6%
and 99.5%; mutants 29 of 30 and 18 of 20 in control; DRC 0 violations.
Its corner runs give VDD 1.67% and VSS 1.78% at SS (138.36 mW) and VDD
1.67% and VSS 1.68% at FF (181.10 mW), at most 2.22% at 1.25 times power.
The project checks of ``signoff-28`` all passed, and its layout is
``flow-38`` checksum for checksum. Its project checks (``checks-12``, on the same layout) give
starting utilization 67.22%, register skew at SS 25.1 ps (23.5 ps at FF),
SRAM clock leads at FF 25.1 to 44.5 ps, 1,115 hold buffers, an SLVT share of
26.68% of 120,881 cells, the timing model within 3.2 ps of flat timing,
hold inside the block under die-side flat timing +4.613 ps, the final
netlist equivalent to the RTL, scan shift and capture passing with the 246
tied spare flops outside the 16 chains, every logic cell within 16.01 um of
a cluster with every kind (and the check failing without one), the spare
view equal to the layout, and the five port traces compared with 1.0
transaction-equal.

CI time
-------

``ci-18`` took 28.8 minutes, within the 30-minute aim, beside the corner
runs and project checks of ``signoff-28``. Its steps, in seconds:

=================== ======
Step                Time
=================== ======
function            255
model               3
proofs              635
die-sdc             1
xcheck              1
reset-bench         54
synthesis           37
equivalence         32
layout              366
route-gate          29
route-equivalence   40
scan-shift          9
scan-capture        21
floorplan           12
spares              11
early               220
=================== ======
