mutants-1 to proofs-5: control mutant 103 of the 1.1 draw proved at the ports
===============================================================================

In the whole run ``signoff-16`` of the 1.1 RTL (the design of ``2b09eed``),
the control draw caught 18 of 20 mutants. Besides the strobe reset (104),
which ``make proof-strobe`` already covers, control mutant 103 survived. It
inverts bit 2 of ``pair_slot`` in fpe_pred at the multiplexer input that
holds the slot while ``pair_valid`` is low, so that the mutant's slot toggles
between two values while no pair flows. The slot reaches the head registers
of both pipelines, whose clocks ``pair_valid`` enables, and the i-data
memories' read address ``{sweep_iset, pair_slot}``. That address is used only
while the memory's enable ``pair_valid | iw_valid`` is high, and a write
takes ``iw_addr`` instead, so the mutant shows only at address pins that the
memory ignores. No test at the ports can catch it, and we cover it with a
proof.

The proof, ``make proof-slot`` (``tests/proofs/README.rst``), takes the whole
engine and a mutant copy on the same inputs, with the 24 macros of each cut
at their pins and one read data for both copies. It proves that every output
is equal in every cycle, every macro enable is equal in every cycle, and
every address, write enable and write data is equal while its enable is high.
It rests on the memory models' rule that a macro ignores those pins while
its enable is low and holds its read data, which the same target proves on
the four models of ``models/``. It runs in ``make proofs``, which CI's
``scripts/ci.sh`` already runs as its step ``proofs``.

The draw
--------

``signoff run signoff/ripple_fpe.toml --only mutants --out build/signoff_mut``
on commit ``6fc696c``, whose RTL is that of ``2b09eed`` (run ``mutants-1``,
256 s of wall time, 1,439 s of processor time)::

  PASS  mutants      2 of 2 items passed, 255 s
          note: survivor 14 (all): rtl/fpe_fadd.sv:75: u_pipe0.u_rsqrt.u_correction.total[0] inverted in 'zeros = 5'(26 - i);', in the logic of u_pipe0.u_rsqrt.u_correction.zeros
          note: control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 104 (control): rtl/fpe_pred.sv:107: g_pipe1.u_pipe1.u_control_23.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_pred.strobe

Its ``mutants/mutants.csv`` describes mutant 103 as::

  103,control,set aside,,"rtl/fpe_pred.sv:442: u_pred.pair_slot[2] inverted in 'end else if (pair_valid) begin', in the logic of u_pred.pair_slot (Yosys's $mux, pin A, bit 2 of 4)"

As in ``function-1``, sign-off set the mutant aside by its own rule this
time, without a proof, where ``signoff-16`` counted it a survivor. Mutant 6
was proved equivalent by sign-off and the other mutants were caught.

The proof
---------

``make proofs`` on commit ``6abde4f`` (run ``proofs-4``) passed in 1,186 s of
wall time, the four targets one after the other. ``make proof-slot`` took
575 s of it::

  tie: 648 clock gates made 1932 register enables; macro pairs cut: 8 record, 2 idata, 4 list, 10 regfile; 1224 registers of the mutant tied, 1 loose
  merged: 1211 of 1224 ties have one net on both sides; the others: u_mutant.g_pipe1.u_pipe1.head_slot, u_mutant.g_pipe1.u_pipe1.head_tag, u_mutant.g_pipe1.u_pipe1.head_x, u_mutant.g_pipe1.u_pipe1.head_y, u_mutant.g_pipe1.u_pipe1.head_z, u_mutant.u_pipe0.head_slot, u_mutant.u_pipe0.head_tag, u_mutant.u_pipe0.head_x, u_mutant.u_pipe0.head_y, u_mutant.u_pipe0.head_z, u_mutant.u_pred.pair_first, u_mutant.u_pred.pair_last, u_mutant.u_pred.pair_valid
  merged: ports of the mutant apart from the original's: idata_addr_in (12 bits)
  mutant prove: PASS in 14 s, as expected
  mutant cover: PASS in 16 s (covers reached at steps 0,1), as expected
  mutant reset: PASS in 265 s (covers reached at steps 67), as expected
  mutant address: FAIL in 13 s (slot_proof.sv:235.5-235.26 step 0); ties broken in the last step: none, as expected
  count prove: FAIL in 14 s (slot_proof.sv:231.5-231.18 step 1); ties broken in the last step: u_mutant.g_pipe1.u_pipe1.head_slot, u_mutant.u_pipe0.head_slot, as expected
  count ports: FAIL in 14 s (slot_proof.sv:195.7-195.28 step 1); ties broken in the last step: u_mutant.g_pipe1.u_pipe1.head_slot, u_mutant.u_pipe0.head_slot, as expected
  contract fakeram_256x128_enabled0: PASS in 39 s, as expected
  contract fakeram7_64x256_enabled0: PASS in 18 s, as expected
  contract fakeram_256x64_enabled0: PASS in 18 s, as expected
  contract fakeram_256x128_enabled1: PASS in 42 s, as expected
  contract fakeram7_64x256_enabled1: PASS in 20 s, as expected
  contract fakeram_256x64_enabled1: PASS in 23 s, as expected
  contract fakeregfile_64x64_read_enabled0_write_enabled0: PASS in 4 s, as expected
  contract fakeregfile_64x64_read_enabled0_write_enabled1: PASS in 4 s, as expected
  contract fakeregfile_64x64_read_enabled1_write_enabled0: PASS in 6 s, as expected
  contract fakeregfile_64x64_read_enabled1_write_enabled1: PASS in 6 s, as expected
  contract spoiled_fakeram7_64x256_enabled0: FAIL in 18 s (contract_proof.sv:33.5-33.24 step 0); ties broken in the last step: u_mutant.rd_out, as expected
  proof-slot: PASS in 575 s

The merge line is the heart of it. Once each register of the mutant reads its
twin in the original, Yosys finds every cell of the mutant's copy equal to
the original's but those behind the 13 registers that read ``pair_slot``,
and the i-data addresses. The induction then only has to show that these 13
load the same values, which holds because each loads only while
``pair_valid`` is high, when both slots are equal.

Three cases must fail, and did. With the addresses claimed equal in every
cycle, the proof fails at once on addresses that differ while the enable is
low, with every tie holding, so the memory's enable rule is what the proof
rests on. With bit 2 inverted at the counting input of the same multiplexer
(``count_bit2``), the slots differ while pairs flow, and a bounded search
finds the i-data addresses apart while enabled one cycle later, with every
tie holding until then. The i-data model changed to read at every edge breaks
the contract at its read register.

The other three targets ended as in ``proofs-2``, at the same steps::

  proof-rsqrt, bit 0: 2147483648 words, 0 differ, built in 0 s, swept in 40 s
  proof-rsqrt, bit 25: 2147483648 words, 1055403846 differ, built in 0 s, swept in 33 s
  proof-strobe: PASS in 260 s
  proof-broadcast: PASS in 276 s

The bench on the two mutants
----------------------------

The bench's 12 runs were built in Verilator by ``tests/run_bench.sh
--only-verilator`` from a copy of ``design.json`` in the build folder whose
fpe_pred is the mutated copy that ``slot/mutate.py --same-names`` writes
(run ``tb-slot-1``). With mutant 103 all 12 pass, as in sign-off's runs::

  12 passed, 0 failed

With ``count_bit2`` all 12 fail on wrong result words at the result port,
for example in the workload run::

  %Error: tb_result_sink.sv:139: Assertion failed in ripple_fpe_tb.u_sink: 4549741 ns: readback 0 word 1: expected 0xfffffffffffe7849 last 0, seen 0x0000000000000000 last 0

so the case on which the proof must fail does change the engine's ports.

=================================== ============================== ====================================
Mutant                              Before                         After
=================================== ============================== ====================================
103 (control, 1.1 draw),            survivor in ``signoff-16``,    proved at the engine's ports and
``pair_slot`` bit 2 held inverted   set aside in ``mutants-1``,    macro pins (``proofs-4``, 14 s for
                                    no test or proof               the induction, 575 s for the target)
14 (all), rsqrt count bit 0         survivor, swept in             swept again, 0 of 2^31 words
                                    ``proofs-2``                   differ (``proofs-4``)
104 (control, 1.1 draw), strobe     survivor, proved in            proved again (``proofs-4``)
reset                               ``proofs-2``
=================================== ============================== ====================================

The draw on the RTL of dc3f04a
------------------------------

The delay buffers of commit ``dc3f04a`` read zero at pointer values past
their last entry. With that RTL merged (commit ``32a219c``), the same check
ran again into ``build/signoff_mut2`` (run ``mutants-2``, 230 s of wall
time)::

  PASS  mutants      2 of 2 items passed, 228 s
          note: survivor 14 (all): rtl/fpe_fadd.sv:75: u_pipe0.u_rsqrt.u_correction.total[0] inverted in 'zeros = 5'(26 - i);', in the logic of u_pipe0.u_rsqrt.u_correction.zeros
          note: control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 104 (control): rtl/fpe_pred.sv:107: g_pipe1.u_pipe1.u_control_23.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_pred.strobe

The groups design, bench and coverage passed on the same commit (run
``function-2``), with 99.6% of lines and 99.5% of branches covered. Its
``coverage/uncovered.txt`` lists two items, the exponent overflow branch of
fpe_fsum and one branch of fpe_readback's count phase::

  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        16 of 16 items passed, 29 s
  PASS  coverage     3 of 3 items passed, 31 s

The draw is that of ``mutants-1``, mutant for mutant. Only the line numbers
of the three mutants in fpe_delay_buffer moved by one, and mutant 109 was
caught by another run (``passes`` with seed 11 in place of seed 2). Both
draws caught 29 of 30 over all modules, with mutant 6 proved equivalent by
sign-off and replaced, and 19 of 20 in the control logic, with 103 set aside
and replaced. Each survivor and the set-aside mutant has a proof:

====== ======= ============================================================ =======================
Mutant Draw    Change                                                       Covered by
====== ======= ============================================================ =======================
14     all     ``u_pipe0.u_rsqrt.u_correction.total[0]`` inverted in the    ``make proof-rsqrt``,
               leading-zero count of fpe_fadd                               every r2 word
103    control ``u_pred.pair_slot[2]`` inverted at the multiplexer input    ``make proof-slot``
               that holds it while ``pair_valid`` is low (set aside)
104    control the reset of ``u_pred.strobe`` and ``capture`` lost          ``make proof-strobe``,
                                                                            under the reset rule
====== ======= ============================================================ =======================

``make proofs`` on commit ``32a219c`` (run ``proofs-5``) passed in 1,408 s of
wall time, every case ending as in ``proofs-4`` at the same steps::

  proof-rsqrt, bit 0: 2147483648 words, 0 differ, built in 0 s, swept in 47 s
  proof-rsqrt, bit 25: 2147483648 words, 1055403846 differ, built in 0 s, swept in 60 s
  proof-strobe: PASS in 349 s
  proof-broadcast: PASS in 312 s
  merged: 1211 of 1224 ties have one net on both sides; the others: u_mutant.g_pipe1.u_pipe1.head_slot, u_mutant.g_pipe1.u_pipe1.head_tag, u_mutant.g_pipe1.u_pipe1.head_x, u_mutant.g_pipe1.u_pipe1.head_y, u_mutant.g_pipe1.u_pipe1.head_z, u_mutant.u_pipe0.head_slot, u_mutant.u_pipe0.head_tag, u_mutant.u_pipe0.head_x, u_mutant.u_pipe0.head_y, u_mutant.u_pipe0.head_z, u_mutant.u_pred.pair_first, u_mutant.u_pred.pair_last, u_mutant.u_pred.pair_valid
  mutant prove: PASS in 14 s, as expected
  mutant reset: PASS in 278 s (covers reached at steps 67), as expected
  mutant address: FAIL in 16 s (slot_proof.sv:235.5-235.26 step 0); ties broken in the last step: none, as expected
  count ports: FAIL in 17 s (slot_proof.sv:195.7-195.28 step 1); ties broken in the last step: u_mutant.g_pipe1.u_pipe1.head_slot, u_mutant.u_pipe0.head_slot, as expected
  contract spoiled_fakeram7_64x256_enabled0: FAIL in 26 s (contract_proof.sv:33.5-33.24 step 0); ties broken in the last step: u_mutant.rd_out, as expected
  proof-slot: PASS in 638 s

The bench on the two mutant copies, built the same way from the merged RTL
(run ``tb-slot-2``), again passed all 12 runs with mutant 103 and failed all
12 with ``count_bit2``, the workload run first at the same result word::

  12 passed, 0 failed
  0 passed, 12 failed

What failed on the way
----------------------

The contract was first stated as one check per model, with each copy's
pins free and assumed equal while the enable is high. Yices had not proved
it after 15 minutes for the 64 by 256 model, and the 64 by 64 register file
took longer than 5 minutes. PDR in ABC proved the register file in 97 s.
On copies of the register file model with 8, 16 and 32 words it took 3, 14
and 55 s, about four times as long for each doubling. We take it that the
solver has to find the two copies' read multiplexers equal under equal
selects, which it does not see from their structure. Splitting the check on
the enables, with the same pins given to both copies where the enable is
set, lets Yosys merge those multiplexers, and every case then ends within a
minute, most of it in reading the model.

A cover from the power-up reset that reaches a pair after the addresses have
come apart was tried. It needs a command through the APB side and a sweep
start, and it had reached no such pair after 99 steps and 8 minutes, so it
was stopped. The reset task keeps only the first difference, at step 67.

Not checked
-----------

The proof holds ``scan_en`` at 0 and does not cover the shift mode. It
covers the macros through their models in ``models/``, not the kit's
macros, and the RTL as Yosys reads it, not a netlist. Undefined values of
the process translation are free in every cycle, but shared by the logic
that both copies share. The covers from any related state start in states
that a reset need not reach. The bench's runs on the two mutants were made
in Verilator only.

The zero that the delay buffers now read past their last entry is never
read in any bench run, since the pointer takes those values only before
reset, and coverage does not count it, being a continuous assignment.

Two weaknesses stand. No run of the bench can see mutant 103, since it
changes only pins that the memory ignores, so the proof is its only cover.
Sign-off's own rule set 103 aside in ``function-1``, ``mutants-1`` and
``mutants-2`` but counted it a survivor in ``signoff-16``, on the same
mutant, so whether a whole run counts it depends on whether that analysis
finishes. The control bar of 14 of 20 holds either way.
