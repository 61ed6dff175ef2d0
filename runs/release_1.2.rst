release-3: Ripple-FPE 1.2
=========================

Release 1.2 is commit ``36cc326``. It is release 1.1 with 273 clusters of
spare cells in its layout, and with a flow that makes a late change in the
signal metals alone, tried once by a trial change that is not part of the
product. Function, RTL, clock, outline, signal pins, bump sites, the power
goal and every floor of 1.1 stay. Its layout is ``flow-33``, which ``make``
rebuilds from that commit. The commits after it change records, the review
table, this file, the CI script's proof step, the tools' log excerpts and
the units of the metal-only ECO stage's SPEF, and add a clock report to the ECO flow and two report scripts
(``scripts/hold_buffer_sinks.py``, ``scripts/spare_power.py``), and no RTL,
constraint, flow setting or sign-off configuration of the product.

``make signoff`` on a clean clone of ``36cc326`` with an empty HOME (run
``signoff-21``) rebuilt the design to GDS and views and wrote the routed DEF,
netlist and SPEF with the checksums below, which equal those of ``flow-33``
in the project's build folder. The GDS writer stamps the date of the build
into the library and structure headers, so the GDS is identified by
``scripts/gds_digest.py``, the SHA-256 with those dates set to zero, which
both builds share.

============================== ==================================================================== ====================================================================
View                           SHA-256                                                              SHA-256, header dates cleared
============================== ==================================================================== ====================================================================
``ripple_fpe.gds``             ``ab690fd25f706083ca13f0b80156b8837afe97bf4eb4a4bb759ae053d6fb5a7e`` ``75426024baa2396c7c418a9513b0250832e1508e24b374b9ecd1f20504aa58f0``
``ripple_fpe.v``               ``2045fc3a89f3e52a55eaf0e3f10d3b93ee47ef1adf63aa775889ed8c090324d1`` ..
``ripple_fpe.spef``            ``6e6e7a3e1adb948f40f221526ee58d158e7f752fd9fce176aee4023562903151`` ..
``6_final.def`` (sign-off's)   ``832cad6626fefcb30db1d670b508f1a2f2020d7dbfdd9126a9e8e6fc4e7b018a`` ..
============================== ==================================================================== ====================================================================

The raw GDS checksum is that of the ``signoff-21`` build, and each later
build of the GDS has its own. The small views (LEF, both Liberty files,
die-level SDC, bump map) are committed under ``views/``, and sign-off's
rebuilt check compared them with the ones just built (5 of 5). The spare
view ``views/ripple_fpe_spares.csv`` names the DEF above by its checksum,
and ``make check-spare-view`` held it to the rebuilt layout.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``signoff-21``
     - ``make signoff`` on a clean clone of ``36cc326``, empty HOME: the
       design to GDS and views, the whole sign-off run with the record
       check, power and drop at SS and FF (``make signoff-corners``), then
       every project check
     - SIGNOFF PASS, 29 checks, the record check among them (21 of 21);
       SS and FF each SIGNOFF PARTIAL with both items passed; project
       checks all pass; 95 minutes
   * - ``release-3``
     - ``signoff run signoff/ripple_fpe.toml --release -j 8 --out
       build/signoff_release`` in the same clone, started once the whole
       run of ``signoff-21`` had ended, beside its corner runs
     - SIGNOFF PASS, 29 checks, 42 minutes
   * - ``ci-11``
     - ``.ci/run`` on another clean clone of ``36cc326``, empty HOME,
       beside ``signoff-21``
     - 14 of 14 steps, 41.6 minutes
   * - ``lock-1``
     - ``signoff run signoff/ripple_fpe.toml --only lock`` in the project's
       checkout, where the locked limits can be compared; in a clone
       elsewhere sign-off reports the lock check as not applicable
     - lock 3 of 3 passed (SIGNOFF PARTIAL, as for any ``--only`` run)

The figures of ``signoff-21`` equal those of ``signoff-20`` on the same
layout: peak-workload power 140.52 mW against the 143.5 mW goal (1.1:
138.35 mW), with 15.91 mW in the clock and 47.83 mW in the SRAMs; setup
+16.7 ps at SS and hold +2.4 ps (0.002392 ns) at FF in both modes; drop at
TT VDD 1.56% and VSS 1.34%; 104,957 synthesized cells and 19,189.4 um2 of
cells; line and branch coverage 99.6% and 99.5%; mutants 29 of 30 and 19 of
20 in control; DRC 0 violations. Its corner runs give VDD 1.67% and VSS
1.46% at SS (128.44 mW) and VDD 1.67% and VSS 1.42% at FF (169.20 mW), at
most 2.09% at 1.25 times power. Its project checks give register skew at SS
28.9 ps (29.1 ps at FF), SRAM clock leads at FF 22.5 to 44.6 ps, 1,158
hold buffers, an SLVT share of 18.99% of 118,452 cells, the timing model
within 2.8 ps of flat timing, the final netlist equivalent to the RTL, scan
shift and capture passing with the 273 tied spare flops outside the 16
chains, every logic cell within 18.76 um of a cluster with every kind, the
spare view equal to the layout, and every bench run's port trace
cycle-equal to 1.0's (12 of 12).

The trial ECO
-------------

The trial ``eco/trial/list_drop`` ran on this layout, in the project's build
folder and its patched copy, not in the release clone: ``eco-trial-5``
(the stage, 58 s, 37 nets rerouted, no cell changed) and ``eco-sign-5`` (its
configuration's whole run with ``--record``, SIGNOFF PASS, 28 checks, hold
+2.89 ps at FF) and ``eco-sign-6`` (the whole run again, comparing the
committed record: SIGNOFF PASS, 29 checks). ``runs/eco_trial_list_drop.rst``
is its record. It is a
trial of the flow and changes nothing of the product.

CI time
-------

``ci-11`` took 41.6 minutes against the 30-minute aim. Its steps, in seconds:

=================== ======
Step                Time
=================== ======
function            309
model               4
proofs              1,310
xcheck              2
synthesis           38
equivalence         30
layout              398
route-gate          31
route-equivalence   42
scan-shift          10
scan-capture        35
floorplan           16
spares              11
early               256
=================== ======

The proofs are four independent jobs that ran one after another. Run side
by side (``make -j4 proofs``, run ``proofs-6`` in the project's checkout,
while other runs shared the machine), they took 10.5 minutes, and the CI
script now runs them so (commit ``a057a64``). ``ci-12``, the CI script on a
clean clone of ``53e5637`` with an empty HOME, beside the trial's
``eco-sign-6``, passed 14 of 14 steps in 30.8 minutes, its proofs in 622 s. ``ci-13``, on
a clean clone of ``0d86cf5`` with the machine otherwise idle, passed 14 of
14 in 27.0 minutes, its proofs in 593 s.
No CI run of the release commit itself was made with that change.
