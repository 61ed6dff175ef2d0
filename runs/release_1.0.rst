release-1.0: Ripple-FPE 1.0
===========================

Release 1.0 is the commit tagged ``v1.0``. Its design is that of commit
``572de52``, whose whole sign-off run ``signoff-13`` passed on layout
``flow-23``. The commits between them change the records, the documents,
the tests' known gaps and the CI script, and add the mutant proofs, but no
RTL, constraint, flow setting or sign-off configuration.

``make views`` rebuilds the large views from the committed files. The
layout flow is deterministic here: a clean clone of ``4444980`` in CI run
``ci-5`` wrote a routed database equal byte for byte to the project build's,
and ``make signoff`` on a clean clone of ``v1.0`` (run ``signoff-14``) wrote
the same netlist, SPEF and DEF. The GDS writer stamps the date of the build
into the library and structure headers, so the GDS is identified by
``scripts/gds_digest.py``, the SHA-256 with those dates set to zero, which
both builds share. The views of ``flow-23`` have these SHA-256 checksums:

==============.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``signoff-14``
     - ``make signoff`` on a clean clone of ``v1.0``, empty HOME: the design
       to GDS and views, the whole sign-off run with the record check, then
       every project check
     - SIGNOFF PASS, 30 checks, project checks all pass
   * - ``release-1``
     - ``signoff run signoff/ripple_fpe.toml --release`` in the same clone
       after ``signoff-14``
     - SIGNOFF PASS, 30 checks
   * - ``ci-6``
     - ``.ci/run`` on another clean clone of ``v1.0``, empty HOME, beside
       ``signoff-14``
     - 13 of 13 steps

``signoff-14`` took 39 minutes and ``release-1`` 32. Its figures equal those of ``signoff-13``
(setup +18.1 ps at SS, hold +2.3 ps at FF, 159.4 mW), and its project checks
all passed: floorplan, route gate, final netlist equivalence, clock report,
SLVT share (15.5%), scan shift, reset check, hold report (2,603 buffers),
view checks, timing model (2.8 ps at most) and capture test. ``ci-6`` took 18
minutes, the mutant proofs among its steps.
