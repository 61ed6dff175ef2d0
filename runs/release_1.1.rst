release-1.1: Ripple-FPE 1.1
===========================

Release 1.1 is commit ``d491d6a``. It lowers the peak-workload power of
release 1.0 by 13.2% at the same clock, outline, signal pins, bump sites and
function, and its layout is ``flow-32``, which ``make`` rebuilds from that
commit. The commits after it change the records and this file, and no RTL,
constraint, flow setting or sign-off configuration.

``make signoff`` on a clean clone of ``d491d6a`` with an empty HOME (run
``signoff-19``) rebuilt the design to GDS and views and wrote the netlist,
SPEF and DEF with the checksums below, which equal those of ``flow-32`` in
the project's build folder. The GDS writer stamps the date of the build into
the library and structure headers, so the GDS is identified by
``scripts/gds_digest.py``, the SHA-256 with those dates set to zero, which
both builds share. The views of ``flow-32`` have these SHA-256 checksums:

============================== ==================================================================== ====================================================================
View                           SHA-256                                                              SHA-256, header dates cleared
============================== ==================================================================== ====================================================================
``ripple_fpe.gds``             ``21508699e9f2ff44bb160ef538b7b2c74bf0b3e3d9365ace5aa2e6fefc301e01`` ``12b7780aa3be940adc4655c8d4822b4996684b42e1a14b460a52fca748adbaca``
``ripple_fpe.v``               ``d859b09637320e2bd9490a76d8b13a3effc1c45f48f7cd6d1e060725bc22e003`` ..
``ripple_fpe.spef``            ``3fc65ca146f840f3042afb1ef7398afa2d672d9da6c1c1fd7d91228d47f4326a`` ..
``6_final.def`` (sign-off's)   ``f35d00ce37272890208e9a113758739a6b5b31b713fa7f82d11b46acf2eb512f`` ..
============================== ==================================================================== ====================================================================

The raw GDS checksum is that of the ``signoff-19`` build, and each later
build of the GDS has its own. The small views (LEF, both Liberty files,
die-level SDC, bump map) are committed under ``views/``, and sign-off's
rebuilt check compares them with the ones just built.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``signoff-19``
     - ``make signoff`` on a clean clone of ``d491d6a``, empty HOME: the
       design to GDS and views, the whole sign-off run with the record
       check, power and drop at SS and FF (``make signoff-corners``), then
       every project check
     - SIGNOFF PASS, 30 checks; SS and FF each SIGNOFF PARTIAL with both
       items passed; project checks all pass; 79 minutes
   * - ``release-2``
     - ``signoff run signoff/ripple_fpe.toml --release -j 8 --out
       build/signoff_release`` in the same clone, started once the whole
       run of ``signoff-19`` had ended, beside its corner runs
     - SIGNOFF PASS, 30 checks, 34 minutes
   * - ``ci-9``
     - ``.ci/run`` on another clean clone of ``d491d6a``, empty HOME, beside
       ``signoff-19``
     - 13 of 13 steps, 35 minutes

The figures of ``signoff-19`` equal those of ``signoff-18``: 138.35 mW at
the peak window against the 143.5 mW goal (1.0: 159.44 mW), setup +16.6 ps
at SS and hold +3.4 ps at FF in both modes, drop at TT VDD 1.66% and VSS
1.55%, 104,957 synthesized cells and 18,753.6 um2 of cells. Its corner runs
give VDD 1.77% and VSS 1.69% at SS (126.66 mW), VDD 1.74% and VSS 1.67% at
FF (166.63 mW), at most 2.21% at 1.25 times power. Its project checks give
register skew at SS 24.4 ps, SRAM clock leads at FF 18.4 to 42.7 ps, 895
hold buffers, an SLVT share of 18.99%, the timing model within 2.8 ps of
flat timing, the final netlist equivalent to the RTL, scan shift and capture
passing, and every bench run's port trace cycle-equal to 1.0's.

CI time
-------

``ci-9`` took 35 minutes against the 30-minute aim (``ci-8`` took 52 on a
busier machine). Its steps, in seconds:

=================== ======
Step                Time
=================== ======
function            281
model               4
proofs              1,134
xcheck              1
synthesis           32
equivalence         30
layout              302
route-gate          25
route-equivalence   34
scan-shift          7
scan-capture        18
floorplan           10
early               216
=================== ======

The proofs take a third of the run since ``proof-slot`` joined them (about
10 minutes of it), and the layout, the function checks and the early check
most of the rest.

What is open
------------

Idle power is 7.34 mW against 1.0's 6.03 mW (``runs/idle_power_1_1.rst``),
which has no target. Hold at FF has 1.4 ps over the +2 ps floor and the
lowest SRAM clock lead at FF 3.4 ps inside its window. The power and drop
figures rest on the specification's SRAM power and are estimates.

