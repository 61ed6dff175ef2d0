release-1.0: Ripple-FPE 1.0
===========================

Release 1.0 is commit ``720965e``. Its design is that of commit
``572de52``, whose whole sign-off run ``signoff-13`` passed on layout
``flow-23``. The commits between them change the records, the documents,
the tests' known gaps and the CI script, and add the mutant proofs, but no
RTL, constraint, flow setting or sign-off configuration.

``make views`` rebuilds the large views from the committed files. The
layout flow is deterministic here: a clean clone of ``4444980`` in CI run
``ci-5`` wrote a routed database equal byte for byte to the project build's,
and ``make signoff`` on a clean clone of ``720965e`` (run ``signoff-14``) wrote
the same netlist, SPEF and DEF. The GDS writer stamps the date of the build
into the library and structure headers, so the GDS is identified by
``scripts/gds_digest.py``, the SHA-256 with those dates set to zero, which
both builds share. The views of ``flow-23`` have these SHA-256 checksums:

============================== ==================================================================== ====================================================================
View                           SHA-256                                                              SHA-256, header dates cleared
============================== ==================================================================== ====================================================================
``ripple_fpe.gds``             ``ffcb313775806ab6a8ccd2f75a7f39c5318ac020df0078a2a57d7fd26aeb036b`` ``8b368cad50845b71757d08c1ed1694ee822793c9ad948744e0cc90fb7667e122``
``ripple_fpe.v``               ``e68ba1089ea63bed90390bdcbbd2d7b47d184893b001c01348f4fa44d8861586`` ..
``ripple_fpe.spef``            ``929637935140959f999855a74c14733b6be3c577c84f786a5c4e371495ab6a74`` ..
``6_final.def`` (sign-off's)   ``1c4dab661de509f309be5b7977ca5063605e72157af71beb8c5475c2bda46e28`` ..
============================== ==================================================================== ====================================================================

The raw GDS checksum is that of the ``flow-23`` build, and each later build
of the GDS has its own. The small views (LEF, both Liberty files, die-level
SDC, bump map) are committed under ``views/``, and sign-off's rebuilt check
compares them with the ones just built.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``signoff-14``
     - ``make signoff`` on a clean clone of ``720965e``, empty HOME: the design
       to GDS and views, the whole sign-off run with the record check, then
       every project check
     - SIGNOFF PASS, 30 checks, project checks all pass
   * - ``release-1``
     - ``signoff run signoff/ripple_fpe.toml --release`` in the same clone
       after ``signoff-14``
     - SIGNOFF PASS, 30 checks
   * - ``ci-6``
     - ``.ci/run`` on another clean clone of ``720965e``, empty HOME, beside
       ``signoff-14``
     - 13 of 13 steps

``signoff-14`` took 39 minutes and ``release-1`` 32. Its figures equal those of ``signoff-13``
(setup +18.1 ps at SS, hold +2.3 ps at FF, 159.4 mW), and its project checks
all passed: floorplan, route gate, final netlist equivalence, clock report,
SLVT share (15.5%), scan shift, reset check, hold report (2,603 buffers),
view checks, timing model (2.8 ps at most) and capture test. ``ci-6`` took 18
minutes, the mutant proofs among its steps.

Rebuilt on a replaced machine
-----------------------------

``flow-23b`` is ``make views`` of a fresh worktree of ``720965e`` on
another machine, the first build there. It took 4 minutes 41 seconds from
synthesis to views, and its netlist, SPEF and DEF have the checksums above.
Its GDS has another raw checksum, since the dates differ, and
``scripts/gds_digest.py`` gives it the digest above.

A ``make signoff`` of ``720965e`` on a clean clone with an empty HOME and
no lock beside it, made outside the project's runs, ended SIGNOFF PASS with
29 checks (the lock check has nothing to compare there) and every project
check passed in about 40 minutes. Its netlist, SPEF and DEF have the
checksums above and its GDS the digest above.
