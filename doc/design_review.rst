Design review
=============

The plan was reviewed before design work by reading it against the
requirements in three ways: ordinary operation, limits and errors, and the
budgets. A second reading of the plan added cases C1 to C5, and writing the
specification added S1 to S3. The plan of release 1.1, which lowers the
peak-workload power, was read once for faults in the same way, and gave J1
to J5. The plan that completes release 1.1 (drop at SS and FF, register
skew, the power job's open items and the release) gave K1 to K5, and the
plan of release 1.2 (spare cells and the metal-only ECO flow) gave L1 to L5,
and the plan of release 1.3 (the same block at 689.7 ps) gave M1 to M5.
Each row gives the failing case, its severity, the change that answers it,
and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Utilization counted over the core less the macros left the lanes at
       109% while the west band sat at 24%.
     - high
     - Utilization counted as the flow counts it (cells plus macros over the
       core), outline about 185 by 258 um, pipeline heads in the west band,
       and a 70% limit on each region at floorplan.
     - floorplan check, per region (``make check-floorplan``)
   * - R2
     - The kit's SRAM views carry 3.6 mW per clock pin, which doubled the
       SRAM power on top of the specification's figures.
     - high
     - The flow derives run-time SRAM views without internal power, and the
       specification's per-macro power is added by sign-off.
     - power check of run ``signoff-13`` (159.4 mW over the peak window
       in a clearing pass, of it 47.75 mW of SRAM against the
       specification's 47 mW)
   * - R3
     - A centered bump array left one rail's nearest bump 70 um from two
       corners, and the drop reached 16.5 to 20 mV against 16.8 mV.
     - high
     - The array is phased so that the outer rows and columns lie within
       25 um of the die edges. On the outline of RTL freeze
       that is 5 by 6 sites, 15 bumps a rail.
     - IR check of run ``signoff-13`` with the bump sources of
       ``signoff/ripple_fpe.sources.toml``: 1.83% on VDD, 2.07% on VSS,
       map by tile in the peak-workload IR excerpt
   * - R4
     - Resetting one side of the command crossing repeated or invented a
       command, and a 16-cycle core reset was shorter than the APB side needs.
     - high
     - Synchronizer stages without reset, each side takes the other's toggle
       as last-seen during its own reset, dropped commands reported, minimum
       resets of 64 clk and 4 pclk cycles.
     - bench runs ``core_reset``, ``apb_reset``, ``reset_both`` and
       ``crossing``
   * - R5
     - A queued sweep started on a j-set still loading and swept stale
       records.
     - high
     - Headers open a set and ``ld_last`` closes it, a sweep waits on open
       sets, and a waiting i-set load goes ahead of a queued sweep.
     - bench run ``passes``
   * - R6
     - A core reset in mid-packet broke the framing on both ports.
     - medium
     - The load source and the reduction tree's input are reset with
       ``rst_n``, and packets carry a header with kind and length.
     - bench run ``core_reset``
   * - R7
     - Summable and unsummable words shared one stream.
     - medium
     - A sum packet and a list packet, each with its own header.
     - every readback of every bench run, and ``backpressure``
   * - R8
     - A self-pair at zero softening overflowed the exponent and wrapped the
       potential, and took a list place.
     - medium
     - Skipped pairs, saturating conversions with sticky flags.
     - bench run ``arith``
   * - R9
     - A start with a full queue stalled APB or changed the held words.
     - medium
     - The start completes at once with ``apb_slverr`` and is counted as
       refused.
     - bench run ``registers``
   * - R10
     - Readback stops the pipelines, so the sustained rate falls to 1.71 a
       cycle.
     - medium
     - No change to the memories. The bench reports ``iset_cycles`` beside
       ``sweep_cycles``.
     - bench run ``workload``
   * - R11
     - SDFHx1 next to a macro input misses the macros' 50 ps hold at FF by
       7 to 12 ps on about 1,170 inputs.
     - medium
     - SRAM clock pins arrive 15 to 50 ps ahead of their feeding registers
       at FF.
     - clock report of run ``checks-7`` on ``flow-23``: all 34 leads
       within 23.0 to 47.3 ps at FF, 5 hold buffers on SRAM inputs in
       ``flow-11`` and none in ``flow-23``, hold at FF +2.3 ps in
       ``signoff-13``
   * - C1
     - After the tree sums the count words, the host cannot split the list
       packet by slot or by engine.
     - high
     - The list packet carries each particle's stored count, and both headers
       carry the engine number.
     - every readback of every bench run (stored-count words and the
       engine field)
   * - C2
     - A particle meets itself at a nonzero distance because host and engine
       predict it differently, and gets a huge force and a list entry.
     - high
     - The i-record names the particle's own list index, and a matching pair
       is skipped. The zero-difference rule stays only at zero softening.
     - bench run ``arith`` (self index, coincident particles with
       softening)
   * - C3
     - The 64-bit accumulate wraps without any flag, and 16 engines' sums can
       wrap in the tree.
     - high
     - A sticky accumulator-overflow flag, and a headroom flag at readback
       for any sum outside [-2^59, 2^59).
     - bench run ``arith`` (wrap with flag, headroom)
   * - C4
     - A sweep started on old j-records when its load was still queued
       outside the port, with no error.
     - high
     - Closed-burst counts per set, and start flags that make the sweep wait
       for a given count.
     - bench run ``ordering``
   * - C5
     - A start written during a core reset was accepted and lost, and could
       block later starts.
     - high
     - The APB side sees the core reset through a synchronizer, refuses starts
       with ``apb_slverr`` while it lasts, and reports a queued command that
       the reset consumed as dropped.
     - bench runs ``registers``, ``core_reset`` and ``crossing``
   * - S1
     - Clearing the request toggle on an APB reset while the core was taking
       the command made the core see a second edge and run a command with
       cleared words.
     - high
     - The request toggle and hold registers have no reset of their own and
       are cleared only while both resets are active.
     - bench run ``apb_reset``
   * - S2
     - The core's counters return to zero on a core reset, which the APB side
       took as new events.
     - medium
     - Events are raised from counter changes only while the core reset is
       not seen, and for two pclk cycles after it ends.
     - bench runs ``core_reset`` and ``apb_reset`` (no spurious
       interrupt)
   * - S3
     - Multi-bit core status crossing bit by bit could be read half changed.
     - medium
     - Counters cross in Gray code, single bits as levels.
     - crossing check of run ``signoff-4``
   * - J1
     - If three attempts stopped short of the 143.5 mW goal, a release "at
       that figure" would call an open run a release: the goal's pending
       row makes the whole run SIGNOFF OPEN, and a release run allows
       nothing open.
     - high
     - A missed goal leaves 1.1 unreleased: views and records come from the
       best routed database, and the README says that 1.1 is not signed
       off at its power target while 1.0 stays the signed-off release. The
       goal was met, so the rule was not used.
     - whole run ``signoff-15`` of ``2b09eed`` on ``flow-26``: SIGNOFF PASS
       with 138.45 mW against the goal; the README's status of 1.1
   * - J2
     - A delay line rebuilt with a read multiplexer puts an AO222 and an OR
       level on the worst setup paths at SS, which start at
       ``u_rsqrt.u_y0_delay`` and at ``fd_32``, below the +15 ps floor.
     - high
     - Every rebuilt line (``fpe_delay_buffer``) ends in a plain output
       register on the line's last stage clock. ``u_y0_delay`` stays a
       shift line; the fd line's output register feeds the force
       multipliers as before.
     - setup at SS +17.5 ps in ``signoff-15``; its worst paths in
       ``runs/signoff_paths.rst``
   * - J3
     - The number of STATUS polls follows the latency, so a transaction
       compare that counts every APB read rejects a sweep that ends a few
       cycles earlier with the function unchanged.
     - medium
     - Transactions defined before the change: load beats and result words
       in order, APB writes and reads other than status polls in order, a
       run of equal poll reads counted once. Traces are first compared
       cycle for cycle.
     - ``make trace-compare`` (run ``traces-1``): all 12 bench runs
       cycle-equal between 1.0 and 1.1; the altered copies (one-cycle
       shift, one changed word) fail as they must
       (``runs/trace_compare.rst``)
   * - J4
     - The flow gave no power figure before the final netlist, and a placed
       netlist has neither the clock tree nor the activity that shows a
       buffer entry standing still.
     - medium
     - A power step after the clock tree and after global route
       (``make power-cts``, ``make power-grt``) on that stage's netlist
       with the peak window's simulated activity, checked once against
       ``signoff-13``'s 159.4 mW.
     - ``runs/power_step.rst``: ``power-cts-1`` 161.2 and ``power-grt-1``
       161.5 mW on 1.0's layout against 159.4 mW; ``power-cts-2`` 139.55
       and ``power-grt-2`` 140.16 mW on ``flow-26`` against
       ``signoff-15``'s 138.45 mW
   * - J5
     - A register with a synchronous reset moved behind a clock gate
       enabled by its load keeps its value through a core reset that comes
       while its load is low (``res_valid`` with ``res_ready`` low).
     - high
     - Only data registers without a reset move behind gates: the buffer
       entries and output registers, and the slot 0 head and j position
       registers. The valid chain, the buffers' pointers and
       ``res_valid`` stay on the free clock with their resets.
     - bench run ``core_reset`` and the four-state reset check
       (``make xcheck``) on the 1.1 RTL; port traces equal to 1.0's in
       every bench run (``traces-1``)
   * - K1
     - The drop fix looked only at the pin channels, while the rails are
       unequal from the pads on: with M9 straps at 5.4 um a rail under
       bumps at 50 um, the VSS pads of the column at x = 52 um land on
       three straps and its VDD pads on four, the column at x = 152 um the
       other way round. More straps in the j-set channels would take M4 to
       M7 tracks in routing hot spots and leave that imbalance.
     - high
     - M9 straps at 5.0 um a rail, offset from the bump sites, so that each
       pad of either rail lands on as many straps and feed points as a pad
       of the other. An M3 strap of its own at a channel's row end only
       where a rail's nearest strap lies outside the rows, and clock cells
       padded in the j-set and tail channels.
     - drop at SS and FF on ``flow-32`` (``power-ss-4``, ``power-ff-4``) and
       at TT (``signoff-18``); channel use at global route in
       ``runs/grid_feed_1_1.rst``
   * - K2
     - The SS and FF runs could never end SIGNOFF PASS: a run with --only
       ends PARTIAL at best, and as whole runs the FF configuration would
       inherit the 143.5 mW goal, which 166.8 mW at FF misses on any
       layout.
     - high
     - ``make signoff`` runs each corner with ``--only power,ir`` in a
       folder of its own and fails unless each ends SIGNOFF PARTIAL. Their
       power is not held to the TT goal.
     - ``make signoff-corners`` within ``make signoff`` on a clean clone of
       the release commit
   * - K3
     - Drop and skew cannot be judged before routing: the power step is at
       TT and gives no drop, and the estimate after the tree put a leaf
       12.1 ps late that came out 15 ps early once routed (``flow-27a``).
     - medium
     - Grid and tree candidates are judged on their routed layout with
       sign-off's power and drop checks at SS and the routed clock report.
       Routability and timing are still judged at global route first.
     - per-candidate drop in ``runs/grid_feed_1_1.rst`` and skew in
       ``runs/clock_skew_1_1.rst``
   * - K4
     - A defined read past the delay buffers' last entry changes
       ``fpe_delay_buffer`` in both pipelines, so synthesis renames every
       instance that the drop and skew causes name. Returning CI to 1.0's
       equivalence setting before it is seen to end quickly risks checks
       with no answer, as the 17 minutes on ``flow-26b``.
     - medium
     - The RTL change lands first with its verification, and the layout
       work is measured on that netlist, fixing causes, not instances. CI
       takes 1.0's setting because the three netlists pass under it in
       about 30 s each.
     - ``traces-2``, ``equiv-2`` and ``equiv-3`` (``runs/equivalence.rst``),
       ``mutants-2`` and ``proofs-5`` (``runs/mutant_proofs_1_1.rst``). The
       new synthesis also left the tree builder to pick RVT buffers
       (``flow-28``), and the tree is now built from SLVT buffers alone
       (``flow-28b``).
   * - K5
     - A floor of 1.0's 2.79% drop at SS is stricter than the locked 2.4%
       (3% at 1.25 times), and a miss put nothing in the pending list
       while the release stopped, against the rule that the release goes
       on from the best routed database.
     - medium
     - The pass line is the locked limit at every corner, and 2.79% is
       reported beside it. After three attempts a miss stands in the
       pending list with its figure and cause, the release goes on, and the
       README says where 1.1 is not signed off.
     - SS and FF runs on ``flow-32``; the README's status and
       ``signoff/pending``
   * - L1
     - A spare flop with a tied clock is an unclocked register, which the
       constrained check rejects, and a dont_touch flop stops the tree
       builder.
     - high
     - Spare flops tie only D, SI and SE, and their clock pins are ordinary
       sinks of the free clock tree, without dont_touch. A spare clock gate
       is not in the mix.
     - early run on the synthesized netlist with spares (``spares-1``,
       ``runs/spares_1_2.rst``); the whole runs of the 1.2 base
       ``signoff-20`` and ``signoff-21`` (``runs/release_1.2.rst``) and the
       trial ECO's ``eco-sign-5``, whose spare flop holds a register
   * - L2
     - On a routed database the router also moves neighbouring wires and
       clock trunks, and can stop on nets that were not touched, while hold
       at FF has 1.4 ps over its floor.
     - high
     - The untouched wiring is held as special wiring while the changed
       nets are routed and spliced back, every net whose wiring changes
       beyond the patch's own is counted with its reason, and skew, leads
       and hold at FF are judged in the ECO's sign-off run.
     - the trial ECO's stage report (37 nets of the change list, 0 others)
       and its whole run ``eco-sign-5`` (frozen 11 of 11, hold +2.89 ps
       at FF); its clock report ``eco-clocks-2``
       (``runs/eco_trial_list_drop.rst``)
   * - L3
     - The SRAM inputs' hold buffers take the rows beside the macros' pins
       in the j-set channels, so cells there can be over 20 um from any
       row where a cluster may stand.
     - medium
     - Clusters keep 2.5 um clear of every macro and stand mid-channel,
       small, where a channel is under 12 um wide. A project script checks
       the reach on the placed layout and fails without a cluster.
     - ``make check-spares`` and ``make check-spares-bad`` on every layout
       (in CI)
   * - L4
     - A made-up change kept beside the product's ECOs and run by ``make
       signoff`` could block the product's sign-off, and a gate-level patch
       written by instance name breaks on the next layout.
     - medium
     - The trial stays out of ``make signoff`` and CI, in
       ``eco/trial/``, and its gate-level change is derived by script from
       the RTL patch and the routed database.
     - ``runs/eco_trial_list_drop.rst``; ``make signoff`` and the CI script
       do not name the trial
   * - L5
     - Planting faults to see sign-off's frozen check fail would test a
       check of the sign-off command, and a start that equals the result
       compares the start with itself.
     - medium
     - The frozen check is not tested by the project. The project's own
       checks of the job (the reach check, the spare picker's stop out of
       reach and the stage's guard against a changed cell) are each seen to
       fail once on a bad input.
     - ``make check-spares-bad``; the picker's stop with a 1 um reach and
       the delay buffers' stops (``runs/eco_trial_list_drop.rst``); the
       stage's 17 bad inputs (``eco-metal-1n``, ``runs/eco_metal.rst``)
   * - M1
     - With only the target changed, the bench and the peak workload would
       still run at 740.7 ps, 7.4% slow, and the power check, which needs the
       workload's period within 1% of the SDC's, would fail.
     - high
     - ``design.json`` gives ``clk`` both period and target 0.6897 ns. The
       locked 740.7 ps stays the longest period allowed.
     - the power check's period item (``slack-10``: clk at 0.69 ns against
       0.6897 ns) and the whole run
   * - M2
     - The path excerpts' early capture clock includes the 5% OCV on both
       clock paths, so moving the capture register was credited with more
       than the 30 ps skew floor lets it give.
     - medium
     - The first record gives launch and capture arrivals with and without
       derates and with the common path's credit. Threshold voltage and
       sizing come first, and no branch was moved for setup.
     - ``runs/grade_first_run.rst`` (``profile-1``); the clock report of the
       whole run
   * - M3
     - A setup floor of 0 ps at sign-off fails CI, whose route gate fails on
       any negative slack of the flow's own extraction, which reads 3 to 6 ps
       below sign-off.
     - medium
     - The setup floor at 689.7 ps is +8 ps at SS, and the ECO stage's
       setup margin of 12 ps is restated against it.
     - the whole run's setup at SS; CI's route gate
   * - M4
     - The locked SRAM figures do not scale with the clock, so a goal on
       total power at 689.7 ps would credit the SRAMs with 2.4 pJ a cycle,
       more than the 2.2 pJ that 1.2 leaves.
     - medium
     - The goal is the logic's energy per cycle, (power - SRAM power) x
       0.6897 ns at most 70.9 pJ, in the product's and the trial's
       configuration. Drop is also given with SRAM power scaled to the clock,
       as an estimate.
     - the goals check of the whole run and of the trial's whole run
   * - M5
     - Synthesis reads the functional constraints, so resynthesis at the new
       clock can move cell area past the floorplan check's 66% within 1.5
       points.
     - medium
     - The first run gives its starting utilization, and at most 67.5% is a
       floor.
     - the floorplan check on every 1.3 layout (``flow-34``: 67.05%)
