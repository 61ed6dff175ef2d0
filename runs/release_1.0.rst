release-1.0: Ripple-FPE 1.0
===========================

Release 1.0 is the commit tagged ``v1.0``. Its design is that of commit
``572de52``, whose whole sign-off run ``signoff-13`` passed on layout
``flow-23``. The commits between them change the records, the documents,
the tests' known gaps and the CI script, and add the mutant proofs, but no
RTL, constraint, flow setting or sign-off configuration.

``make views`` rebuilds the large views from the committed files. The
layout flow is deterministic here: a clean clone of ``4444980`` in CI run
``ci-5`` wrote a routed database equal byte for byte to the project build's.
The views of ``flow-23`` have these SHA-256 checksums:

============================== ==================================================================
View                           SHA-256
============================== ==================================================================
``ripple_fpe.gds``             ``ffcb313775806ab6a8ccd2f75a7f39c5318ac020df0078a2a57d7fd26aeb036b``
``ripple_fpe.v``               ``e68ba1089ea63bed90390bdcbbd2d7b47d184893b001c01348f4fa44d8861586``
``ripple_fpe.spef``            ``929637935140959f999855a74c14733b6be3c577c84f786a5c4e371495ab6a74``
``6_final.def`` (sign-off's)   ``1c4dab661de509f309be5b7977ca5063605e72157af71beb8c5475c2bda46e28``
============================== ==================================================================

The small views (LEF, both Liberty files, die-level SDC, bump map) are
committed under ``views/``, and sign-off's rebuilt check compares them with
the ones just built.
