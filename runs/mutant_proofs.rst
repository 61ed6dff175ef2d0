proofs-1: the two surviving mutants proved equivalent
=====================================================

The last whole sign-off run left mutants 14 and 103 alive in every run of
the top-level bench, and the tests' README took both as equivalent by
analysis only. This run replaces that analysis with a proof for each, and
shows each harness failing on a mutant that does change an output. The
harnesses, the reset rule and the abstractions are described in
``tests/proofs/README.rst``. Both targets ran one after the other on commit
``b8901e1``, in ``build/proofs``, with at most four threads.

Mutant 14
---------

The count's loop bit 0 only matters when bits 27 to 1 of the correction's
sum are zero, which no r2 word reaches. ``make proof-rsqrt`` ran every one
of the 2^31 words through both copies::

  design: stages 11, registers 43, problems 0
  skip: stages 11, registers 35, problems 4
  proof-rsqrt, bit 0: 2147483648 words, 0 differ, built in 0 s, swept in 37 s
  difference r2 0x00804019 original 0x5effbfff mutant 0x5e7fbffe
  proof-rsqrt, bit 25: 2147483648 words, 1055403846 differ, built in 1 s, swept in 34 s

Both sweeps also checked 2,049 sampled words of the original against the
reference model, with none wrong. The whole target took 74 s of wall time
and 279 s of processor time.

Mutant 103
----------

The strobe chain has 25 stages behind ``read_now``, so in a reset of 64
cycles the mutant's chain empties before the reset ends, and the registers
that its strobes load while the reset lasts are loaded again before any pair
uses them. ``make proof-strobe`` proved this at fpe_pred's ports by two
inductions and failed, as it must, on the other cases::

  mutant control: PASS in 8 s, as expected
  mutant data: PASS in 47 s, as expected
  mutant cover: PASS in 54 s, as expected
  read_now ports: FAIL in 37 s (pred_proof.sv:319.7-319.48 step 87), as expected
  short_reset ports: FAIL in 4 s (pred_proof.sv:245.7-245.46 step 21), as expected
  position_tap ports: FAIL in 104 s (pred_proof.sv:323.9-323.44 step 91), as expected
  proof-strobe: PASS in 276 s

With a reset of 20 cycles the mutant's chain keeps strobes from its power-on
state past the reset, and ``pair_valid`` differs in the first cycle after
it. The proof therefore rests on the reset rule, which the specification
gives.

================================== ============================ ============================
Mutant                             Before                       After
================================== ============================ ============================
14, rsqrt count bit 0              survivor, equivalent by      equal for all 2^31 r2 words
                                   analysis                     (exhaustive, 37 s)
103, strobe reset                  survivor, equivalent by      proved equal at the ports
                                   analysis                     under the reset rule (55 s)
================================== ============================ ============================

What failed on the way
----------------------

A plain miter of both predictors, with only the macros cut, did not get
through a bounded search: the step where the first pair leaves (step 91)
took six minutes, and ABC's PDR and BMC engines gave no answer in 15 and
8 minutes. Sharing the mutant's arithmetic cells with the original's, cell by
cell, then gave false induction failures. The cells were first paired by
their numbers, which the two copies assign apart, and then compared on
undefined multiplexer inputs. A replay of one failure in Yosys's simulator
did not show it at all. Feeding whole registers of the units from the
original, with the cones checked cell for cell, removed these. Without any
sharing, the induction on the data facts had not ended after 30 minutes.

PDR on the control facts ran for more than five minutes without proving the
ones that depend on the sweep's progress. The counter of cycles since the
start made them 2-inductive. A cover on broadcast registers that differ
while no pair uses them had not been reached after 28 minutes and was
dropped. Loop bits 1, 24 and 26 of the count were swept in development runs
before ``0fbac0d`` only.

Nothing here covers the shift mode, in which every clock gate is open and the
RTL does not describe the scan chains. The claim at fpe_pred's ports holds
with the memory's contents the same in both copies and the translation's
don't-care values resolved alike.
