Runs
====

Each row is one run of ``make`` at the stage it reached. Synthesis rows give
the synthesis tool's estimate of the layout. Layout rows give the flow's
final report (setup at the slow corner, hold at both corners, one
extraction), the last global-route overflow, and the markers left in the
router's final DRC report. ``signoff`` rows give the sign-off command's
figures for the checks that were run. A record of its own explains each run
that decided something.

============ ===================== =========== ============ ========== =================== ===== ============================ =========================
Run          Stage reached         WNS (ps)    TNS (ps)     Hold (ps)  Overflow            DRC   Area                         Record
============ ===================== =========== ============ ========== =================== ===== ============================ =========================
synth-1      synthesis, medium     -1,293      ..           ..         ..                  ..    33,840 um2, 97,919 cells     first_synthesis.rst,
             effort                                                                                                           synthesis_effort.rst
synth-2      synthesis, high       -20         ..           ..         ..                  ..    34,251 um2, 97,330 cells     first_synthesis.rst,
             effort                                                                                                           equivalence.rst
synth-3      synthesis, PIPES=1    -30         ..           ..         ..                  ..    24,240 um2, 60,579 cells     first_synthesis.rst
flow-1       final, GDS            -49.87      -20,545      1.64       127 tracks on 120   0     39,462 um2, 72%              scan_en_bound.rst
                                                                       edges
flow-2       final, GDS            11.09       0            3.55       72 tracks on 71     0     39,628 um2, 72%              scan_en_bound.rst
                                                                       edges
flow-3       final, GDS and views  7.30        0            2.32       71 tracks on 71     0     39,044 um2, 71%              timing_port_skew.rst
                                                                       edges
flow-3b      final, GDS, from a     7.30        0            2.32       71 tracks on 71     0     39,044 um2, 71%              make_flow.rst
             clean clone                                                   edges
signoff-1    sign-off, slack,      16.8        ..           1.78       ..                  ..    ..                           timing_port_skew.rst
             clocks, electrical
             on flow-2 or a mix
signoff-2    whole sign-off on     13.7        ..           2.0        ..                  1,536 die 56,880 um2, cells         first_signoff.rst
             flow-3                                                                              19,297 um2
cts-1        clock tree, trial     0.65        0            2.29       ..                  ..    40,452 um2, 74%              arithmetic_timing.rst
             re-pipelining 1
cts-2        clock tree, trial     7.12        0            2.68       ..                  ..    39,830 um2, 73%              arithmetic_timing.rst
             re-pipelining 2
cts-3        clock tree            5.74        0            4.62       ..                  ..    38,756 um2, 71%              arithmetic_timing.rst
place-1      placement, on the     -1,003.7    -1,916,600   -6.3       0.0994 density      ..    37,216 um2, 68%              place_1.rst
             synth-1 netlist
cts-0        clock tree, SRAM      -236.0      -296,900     0.4        ..                  ..    38,794 um2, 71%              cts_sram_clocks.rst
             clocks, synth-1
route-0      detailed route on     -238.1      -305,800     ..         103 GCells          0     39,024 um2, 71%              route_1.rst
             cts-0
ci-3         detailed route, CI    7.89        0            ..         26 GCells           0     ..                           (this table)
             script on 7c99a1b
flow-4       final, GDS, names and 16.50       0            2.10       1 track on 1 edge   0     38,832 um2, 71%              sram_clock_names.rst,
             grid fixed                                                                                                       grid_stacks.rst
signoff-3    sign-off, logic,      22.8        ..           1.4        ..                  0     die 56,880 um2, cells        sram_clock_names.rst
             layout and timing                                                                   19,086 um2
             checks on flow-4
flow-5       final, GDS, SRAM      11.59       0            2.84       3 tracks on 3 edges 0     38,758 um2, 71%              tree_macro_load.rst
             clock taps that keep
             the tree's delays
signoff-4    the same checks on    18.5        ..           1.6        ..                  0     die 56,880 um2, cells        tree_macro_load.rst
             flow-5                                                                              19,011 um2
flow-5a      final, GDS, flow-5    12.79       0            0.76       54 tracks on 53     0     38,939 um2, 71%              grid_stacks.rst
             with the old grid                                         edges
signoff-5a   drop check on         ..          ..           ..         ..                  ..    ..                           grid_stacks.rst
             flow-5a
flow-6       final, GDS and views, 9.94        0            ..         14 tracks on 14     0     ..                           first_pass.rst
             RTL of 7dc21c0                                            edges
signoff-6    whole sign-off on     15.8        ..           1.2        ..                  0     die 56,880 um2, cells        first_pass.rst
             flow-6                                                                              19,591 um2
checks-1     clock report, cells,  9.94        ..           1.33       ..                  0     ..                           own_checks.rst,
             gate on flow-6                                                                                                   route_gate.rst
synth-4      synthesis of the      -23         ..           ..         ..                  ..    34,688 um2, 102,202 cells    rtl_freeze.rst
             freeze RTL
place-2      placement, freeze     -894.41     -51,635      ..         ..                  ..    ..                           first_pass.rst
             outline, j-channel
             density cap
flow-7       route, freeze         8.29        0            ..         4 tracks on 4 edges 0     ..                           first_pass.rst
             outline, grid halo
             0.54 um
signoff-7    drop check on flow-7  ..          ..           ..         ..                  ..    ..                           first_pass.rst
flow-8       final, GDS and views, 9.21        0            ..         12 tracks on 12     0     ..                           first_pass.rst
             commit 8356bb6                                            edges
signoff-8    whole sign-off on     13.6        ..           1.1        ..                  0     die 58,009 um2, cells        first_pass.rst
             flow-8, on commit                                                                   19,013 um2
             dc3809b
checks-2     project checks on     9.21        ..           2.22       ..                  0     ..                           first_pass.rst
             flow-8
flow-9       final, GDS and views, 8.03        0            2.75       14 tracks on 14     0     38,791 um2, 69%              first_pass.rst
             commit 106c44a                                            edges
signoff-9    whole sign-off on     13.5        ..           0.9        ..                  0     die 58,009 um2, cells        first_pass.rst
             flow-9, on commit                                                                   19,039 um2
             106c44a
checks-3     project checks on     8.03        ..           ..         ..                  0     ..                           first_pass.rst
             flow-9
flow-10      final, GDS and views, 6.68        0            1.18       15 tracks on 14     0     38,740 um2, 69%              first_pass.rst
             commit a139faa                                            edges
checks-4     project checks on     6.68        ..           1.18       ..                  0     ..                           first_pass.rst
             flow-10
signoff-10   whole sign-off on     ..          ..           -1.1       ..                  ..    ..                           first_pass.rst
             flow-10, stopped
             after the slack check
flow-11      final, GDS and views, 9.98        0            3.31       20 tracks on 18     0     39,062 um2, 70%              first_pass.rst
             commit a590e93                                            edges
checks-5     project checks on     9.98        ..           3.31       ..                  0     ..                           first_pass.rst
             flow-11
signoff-11   whole sign-off on     17.5        ..           2.1        ..                  0     die 58,009 um2, cells        first_pass.rst
             flow-11, commit                                                                     19,310 um2
             a590e93, PASS
ci-4         CI script on a clean  9.98        0            3.31       20 tracks on 18     0     ..                           (this table)
             clone of 405ec7b,                                         edges
             detailed route
signoff-12   make signoff on a     17.5        ..           2.1        ..                  0     die 58,009 um2, cells        (this table)
             clean clone of                                                                      19,310 um2
             405ec7b, PASS
tb-peak-1    function checks of    ..          ..           ..         ..                  ..    ..                           tests/README.rst
             the bench of 135b957
             (design, bench,
             coverage, mutants),
             PASS
eco-1a to    ECO stage on copies   0.09 to     ..           3.22 to    ..                  0     ..                           eco_stage.rst
eco-1d       of flow-11 (nothing   9.98                     4.63
             to repair, damaged
             copies)
records-1    unit picture,         ..          ..           ..         ..                  ..    ..                           records.rst
             congestion map and
             path excerpts of
             flow-11 and
             signoff-11
views-1      view checks and       ..          ..           ..         ..                  ..    ..                           views_check.rst
             timing model against
             flat timing on
             flow-11
idle-1       idle power of flow-11 ..          ..           ..         ..                  ..    6.093 mW at TT               integration.rst (doc)
             over the idle window
             of 135b957's bench
test-1       scan chain            ..          ..           ..         ..                  ..    ..                           test_handoff.rst
             definition, capture
             test and testability
             of flow-11
flow-12      clock tree, scan      ..          ..           ..         ..                  ..    5,686 hold buffers at the    hold_repair.rst
             reorder, 5 ps margin                                                                tree
flow-13      final, margin 0       7.78        0            ..         ..                  0     38,377 um2, 69%              hold_repair.rst
flow-14      final, gates moved up 10.18       0            ..         ..                  0     38,380 um2, 69%              hold_repair.rst
flow-15      final, padding only   12.35       0            ..         ..                  0     38,116 um2, 68%              hold_repair.rst
             where hold misses
flow-16      final, ECO stage at 3 12.35       0            3.07       ..                  0     38,148 um2, 68%              hold_repair.rst
             ps
slack-1      sign-off slack,       18.2        ..           0.96       ..                  ..    ..                           hold_repair.rst
             clocks and electrical
             on flow-16, PASS
flow-17      final, ECO at 4.5 ps, 10.31       0            4.55       ..                  0     38,217 um2, 68%              hold_repair.rst
             stronger gates
flow-18      final, tree bound 15  13.68       0            4.56       ..                  0     38,380 um2, 69%              hold_repair.rst
             ps
flow-19      final, tree bound 20  13.88       0            4.57       ..                  0     38,249 um2, 68%              hold_repair.rst
             ps, gates within 14
             ps
flow-20      final, nearby tree    13.97       0            4.52       ..                  0     38,239 um2, 68%              hold_repair.rst
             nets
flow-21      clock tree, delay     ..          ..           ..         ..                  ..    ..                           hold_repair.rst
             cells freed, stopped
flow-22      final, GDS and views, 13.97       0            4.52       22 tracks on 21     0     38,239 um2, 68%              hold_repair.rst
             commit dd95c3e                                            edges
checks-6     project checks on     13.97       ..           4.52       ..                  0     ..                           hold_repair.rst
             flow-22: equivalence
             inconclusive, capture
             test failed
flow-23      final, GDS and views, 13.08       0            4.52       17 tracks on 17     0     38,217 um2, 68%              hold_repair.rst
             commit 572de52                                            edges
signoff-13   whole sign-off on     18.1        ..           2.3        ..                  0     die 58,009 um2, cells 18,466 hold_repair.rst
             flow-23, commit                                                                     um2
             572de52, PASS
checks-7     project checks on     13.08       ..           4.52       ..                  0     ..                           hold_repair.rst
             flow-23, all passing
idle-2       idle power of flow-23 ..          ..           ..         ..                  ..    6.031 mW at TT               integration.rst (doc)
             over the bench's idle
             window
records-2    pictures, path        ..          ..           ..         17 tracks on 17     ..    ..                           records.rst, ir_peak.rst
             excerpts, drop                                            edges
             excerpt and notes
             regenerated on
             flow-23 and
             signoff-13
ci-5         CI script on a clean  13.08       0            4.52       17 tracks on 17     0     ..                           (this table)
             clone of 4444980,                                         edges
             detailed route and
             ECO, 12 of 12
signoff-14   make signoff on a     18.1        ..           2.3        ..                  0     die 58,009 um2, cells 18,466 release_1.0.rst
             clean clone of                                                                      um2
             720965e, PASS
ci-6         CI script on a clean  13.08       0            4.52       17 tracks on 17     0     ..                           release_1.0.rst
             clone of 720965e, 13                                      edges
             of 13
release-1    sign-off --release on ..          ..           ..         ..                  ..    ..                           release_1.0.rst
             the clone of
             signoff-14, PASS
power-1      sign-off's power      ..          ..           ..         ..                  ..    ..                           power_1_0.rst
             check on flow-23b,
             159.44 mW, equal to
             signoff-13
flow-23b     final, GDS and views: ..          ..           ..         ..                  ..    ..                           release_1.0.rst
             720965e rebuilt on a
             new machine,
             checksums of the
             release record
power-cts-1  power step after the  ..          ..           ..         ..                  ..    ..                           power_step.rst
             tree on flow-23b:
             161.2 mW
power-grt-1  power step after      ..          ..           ..         ..                  ..    ..                           power_step.rst
             global route on
             flow-23b: 161.5 mW
traces-1     port traces of the 12 ..          ..           ..         ..                  ..    ..                           trace_compare.rst
             bench runs, 720965e
             against 12c7e51: 12
             cycle-equal
flow-24      final, GDS, a500ea5   ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             (delay buffers)
power-2      sign-off's power      ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             check on flow-24:
             140.7 mW
function-1   sign-off's function   ..          ..           ..         ..                  ..    99.6% lines, 99.5% branches  tests/README.rst
             groups on 68e43a5: 29
             of 30 mutants, 19 of
             20 in control
flow-24b     final, GDS, 68e43a5   11.55       ..           4.57       9 tracks            ..    38,830 um2, 69%              power_1_1.rst
             (slot 0 particle
             copies)
power-3      power, slack on       17.3        ..           2.7        ..                  ..    ..                           power_1_1.rst
             flow-24b: 139.31 mW
proofs-2     make proofs on        ..          ..           ..         ..                  ..    ..                           tests/proofs/README.rst
             74426f8, all passing
             in 499 s
flow-25      final, GDS, e492f9c   ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             (pins of 1.0)
slack-2      sign-off's slack and  14.6        ..           2.69       ..                  ..    ..                           power_1_1.rst
             electrical checks on
             flow-25, setup under
             the 15 ps floor
flow-26      final, GDS and views, 12.52       0            4.57       6 tracks on 6 edges 0     38,544 um2, 69%              power_1_1.rst
             92cbcb4 (ECO setup
             margin 12 ps)
slack-3      sign-off's slack and  17.5        ..           2.68       ..                  ..    ..                           power_1_1.rst
             electrical checks on
             flow-26
power-cts-2  power step after the  ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             tree on flow-26:
             139.55 mW
power-grt-2  power step after      ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             global route on
             flow-26: 140.16 mW
power-ss-1   power and drop at SS  ..          ..           ..         ..                  ..    ..                           power_corners.rst
             on flow-23b: 143.05
             mW, VDD 1.94%, VSS
             2.23%
power-ff-1   power and drop at FF  ..          ..           ..         ..                  ..    ..                           power_corners.rst
             on flow-23b: 194.29
             mW, VDD 1.95%, VSS
             2.20%
signoff-15   whole sign-off with   17.5        ..           2.7        ..                  0     die 58,009 um2, cells 18,792 power_1_1.rst
             --record on flow-26,                                                                um2
             commit 2b09eed, PASS,
             29 checks, 138.45 mW
flow-23c     final, GDS and views: 13.08       0            4.52       17 tracks on 17     0     38,217 um2, 68%              power_1_1.rst
             720965e rebuilt                                           edges
             again, checksums of
             the release record
flow-26b     final, GDS and views: 12.52       0            4.57       6 tracks on 6 edges 0     38,544 um2, 69%              power_1_1.rst
             453e806, small views
             equal to flow-26's
power-cts-3  power step after the  ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             tree on flow-26b:
             139.55 mW
power-grt-3  power step after      ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             global route on
             flow-26b: 140.16 mW
power-4      sign-off's power      ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             check on flow-26b:
             138.45 mW, equal to
             signoff-15
power-5      sign-off's power      ..          ..           ..         ..                  ..    ..                           power_1_1.rst
             check on flow-23c:
             159.44 mW, equal to
             power-1
checks-8     project checks on     12.52       ..           4.57       ..                  0     ..                           clock_skew_1_1.rst,
             flow-26b: all pass                                                                                               equivalence.rst
             but the final
             netlist's equivalence
             (no answer); skew at
             SS 41.4 ps over its
             30 ps target
power-ss-2   power and drop at SS  ..          ..           ..         ..                  ..    ..                           power_corners.rst
             on flow-26b: 126.43
             mW, VDD 1.90%, VSS
             2.47%, FAIL on VSS
signoff-16   whole sign-off on     17.5        ..           2.7        ..                  0     die 58,009 um2, cells 18,792 power_1_1.rst
             flow-26b, commit                                                                    um2
             51aa41e, PASS, 30
             checks, 138.45 mW
equiv-1      equivalence of the    ..          ..           ..         ..                  ..    ..                           equivalence.rst
             synthesized, routed
             and final netlists of
             flow-26b with x as
             any value: all pass,
             and an altered
             netlist fails
power-ff-2   power and drop at FF  ..          ..           ..         ..                  ..    ..                           power_corners.rst
             on flow-26b: 166.77
             mW, VDD 1.85%, VSS
             2.45%, FAIL on VSS
idle-3       idle power of         ..          ..           ..         ..                  ..    7.965 mW at TT               power_1_1.rst
             flow-26b over the
             bench's idle window
flow-27a     clock tree, trial:    12.16       0            4.61       6 tracks on 6 edges ..    ..                           clock_skew_1_1.rst
             late free leaves
             moved too (limit 12
             ps), to GDS
flow-27b     clock tree, trial:    13.32       0            4.53       ..                  ..    ..                           clock_skew_1_1.rst
             leaves over 15 ps
             late, to GDS
flow-27c     clock tree, trial: as 13.63       0            4.57       7 tracks on 7 edges ..    ..                           clock_skew_1_1.rst
             flow-27b, moves 2 ps
             nearer taken, to GDS
records-3    pictures, path        ..          ..           ..         6 tracks on 6 edges ..    ..                           records.rst, ir_peak.rst
             excerpts and drop
             excerpt of flow-26
             and signoff-15, notes
             and scan definition
             of flow-26b and
             signoff-16
slot-hold-1  synthesis and         ..          ..           ..         ..                  ..    ..                           (README)
             equivalence of the
             1.1 RTL with control
             mutant 103 applied:
             differs at
             u_pipe0.u_imem
             address bit 2
ci-8         CI script on a clean  12.52       0            4.57       6 tracks on 6 edges 0     ..                           (this table)
             clone of 57062d5, 13
             of 13 in 52 min
signoff-17   make signoff on a     17.5        ..           2.7        ..                  0     die 58,009 um2, cells 18,792 (README)
             clean clone of                                                                      um2
             d0a40e5: SIGNOFF
             PASS, 29 checks,
             every project check
             passing, 90 min
synth-5      synthesis of dc3f04a, -23         ..           ..         ..                  ..    35,097 um2, 104,957 cells    equivalence.rst
             buffer reads past the
             last entry zero
equiv-2      equivalence of        ..          ..           ..         ..                  ..    ..                           equivalence.rst
             synth-5 with x free:
             pass in 30 s; one
             AND2 made an OR2
             fails
flow-28      final, GDS: dc3f04a,  13.02       0            4.57       15 tracks on 15     0     38,839 um2, 69%              equivalence.rst, README
             tree of RVT buffers                                       edges
             picked by the builder
equiv-3      routed and final      ..          ..           ..         ..                  ..    ..                           equivalence.rst
             netlists of flow-28
             with x free: pass in
             30 and 26 s
traces-2     port traces of the 12 ..          ..           ..         ..                  ..    ..                           equivalence.rst
             bench runs, 52db7b6
             against 720965e: all
             cycle-equal
fourstate-1  12 bench runs in the  ..          ..           ..         ..                  ..    ..                           equivalence.rst
             four-state simulator
             and the reset check
             on 52db7b6
proofs-3     make proofs on        ..          ..           ..         ..                  ..    ..                           equivalence.rst
             52db7b6: all pass in
             572 s
xref-1       x constants of the    ..          ..           ..         ..                  ..    ..                           equivalence.rst
             dc3f04a reference cut
             open: none read in
             any state; fails on
             the old reference
flow-23d     final: 720965e        ..          ..           ..         ..                  ..    ..                           idle_power_1_1.rst
             rebuilt, checksums of
             the release record
idle-4       idle power of         ..          ..           ..         ..                  ..    ..                           idle_power_1_1.rst
             flow-23d: 6.031 mW
idle-4b      idle breakdown of 1.0 ..          ..           ..         ..                  ..    ..                           idle_power_1_1.rst
             on idle-4's activity
idle-5       idle power of         ..          ..           ..         ..                  ..    ..                           idle_power_1_1.rst
             flow-26b with
             breakdown: 7.965 mW
checks-9     clock report on       ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             flow-26b rebuilt:
             FAIL at 41.4 ps skew
flow-29a     tree hook SRAM clock  ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             placement, first
             version: skew 23.3
             ps, an FF lead at
             14.4 ps
flow-29b     second version: skew  ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             25.4 ps, hold at FF
             +1.7 ps
flow-29c     committed tree hook   ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             fix on flow-26b's
             netlist: skew 25.0 ps
flow-29d     ECO balance alone on  ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             flow-26b: skew 27.3
             ps
flow-29e     rebuild of flow-29c   ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             from the committed
             flow
slack-4      sign-off slack on     ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             flow-29b
slack-5      sign-off slack on     18.1        ..           2.6        ..                  ..    ..                           clock_skew_1_1.rst
             flow-29c: setup
             +18.1, hold +2.6 ps
slack-6      sign-off slack on     17.5        ..           2.7        ..                  ..    ..                           clock_skew_1_1.rst
             flow-29d
eco-2        ECO stage with the    ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             balance off on
             flow-26b: fails at
             41.4 ps skew
checks-10    project checks on     ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             flow-29e: all pass
             but check-model (0.8
             ps over)
mutants-1    sign-off mutants on   ..          ..           ..         ..                  ..    ..                           mutant_proofs_1_1.rst
             2b09eed's RTL: 103
             set aside, 14 and 104
             survive
tb-slot-1    bench with mutant 103 ..          ..           ..         ..                  ..    ..                           mutant_proofs_1_1.rst
             (passes) and with bit
             2 inverted while
             counting (fails)
proofs-4     make proofs on        ..          ..           ..         ..                  ..    ..                           mutant_proofs_1_1.rst
             6abde4f, proof-slot
             among them: all pass
             in 1,186 s
mutants-2    sign-off mutants on   ..          ..           ..         ..                  ..    ..                           mutant_proofs_1_1.rst
             the merged RTL of
             dc3f04a: the draw of
             mutants-1
function-2   design, bench and     ..          ..           ..         ..                  ..    ..                           mutant_proofs_1_1.rst
             coverage on 32a219c:
             99.6% lines, 99.5%
             branches
proofs-5     make proofs on        ..          ..           ..         ..                  ..    ..                           mutant_proofs_1_1.rst
             32a219c: all pass in
             1,408 s
tb-slot-2    tb-slot-1 on 32a219c, ..          ..           ..         ..                  ..    ..                           mutant_proofs_1_1.rst
             same results
flow-28b     final, GDS: flow-28   12.22       0            4.59       14 tracks on 14     0     38,485 um2, 69%              README
             with the tree built                                       edges
             from SLVT buffers:
             skew at SS 36.6 ps,
             835 hold buffers
power-ss-5   power and drop at SS  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-28b: 127.18
             mW, VDD 2.06%, VSS
             2.05%
flow-30a     final, GDS: flow-28b  12.14       0            4.53       ..                  0     ..                           clock_skew_1_1.rst
             with the tree hook
             and ECO balance: skew
             26.7 ps, an FF lead
             at 14.5 ps
flow-31a     lead repair, first    ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             version, from
             flow-30a: leads pass,
             skew 28.1 ps
flow-31b     ECO stage, balance    ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             before the lead
             repair: skew 30.0 ps
flow-31c     ECO stage with the    ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             lead repair first:
             skew 25.2 ps, leads
             at FF 19.9 to 44.2 ps
slack-7      sign-off slack on     17.7        ..           2.3        ..                  ..    ..                           clock_skew_1_1.rst
             flow-31c: setup
             +17.7, hold +2.3 ps
eco-3        lead repair on        ..          ..           ..         ..                  ..    ..                           clock_skew_1_1.rst
             flow-30a's routed
             database, early
             version: fails on a
             lead left outside
flow-32      final, GDS and views: 12.16       0            4.58       18 tracks on 18     0     38,505 um2, 69%              README
             f1634f5, all fixes of                                     edges
             1.1 merged
signoff-18   whole sign-off with   16.6        ..           3.4        ..                  0     die 58,009 um2, cells 18,754 README
             --record on flow-32,                                                                um2
             commit f1634f5: FAIL
             on rebuilt alone, 28
             checks pass, 138.35
             mW
power-ss-4   power and drop at SS  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-32: 126.66
             mW, VDD 1.77%, VSS
             1.69%
power-ff-4   power and drop at FF  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-32: 166.63
             mW, VDD 1.74%, VSS
             1.67%
checks-11    project checks on     ..          ..           ..         ..                  0     ..                           README
             flow-32: all pass,
             skew at SS 24.4 ps,
             895 hold buffers
idle-6       idle power of         ..          ..           ..         ..                  ..    7.338 mW at TT               README
             flow-32: 7.34 mW
scan-4       scan shift through    ..          ..           ..         ..                  ..    ..                           README
             every chain of
             flow-32's routed
             netlist, and its
             chain definition
             (scan-def-4)
flow-26c     final: flow-26's flow 12.52       0            4.57       6 tracks on 6 edges 0     ..                           grid_feed_1_1.rst
             on 6fc696c rebuilt,
             figures of flow-26
power-ss-2c  power and drop at SS  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-26c: equal to
             power-ss-2
power-ss-3a  drop at SS with M9    ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             and its vias alone
             rebuilt on flow-26c:
             VSS 2.37%
flow-28g     final: M9 at 5.0 um   11.97       0            4.57       5 tracks on 5 edges 0     ..                           grid_feed_1_1.rst
             from the bump sites
             and j-set padding, on
             flow-26's netlist
power-ss-3b  power and drop at SS  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-28g: VDD
             1.83%, VSS 2.27%
power-ff-3b  power and drop at FF  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-28g: VDD
             1.80%, VSS 2.26%
flow-28h     final: also the j-set 12.30       0            4.56       4 tracks on 4 edges 0     ..                           grid_feed_1_1.rst
             row-end straps,
             scratch folder
power-ss-3c  power and drop at SS  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-28h: VDD
             1.76%, VSS 2.03%
flow-28i     final: also the tail  12.30       0            4.59       4 tracks on 4 edges 0     ..                           grid_feed_1_1.rst
             row-end straps and
             padding, 73d4234
power-ss-3   power and drop at SS  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-28i: 126.39
             mW, VDD 1.60%, VSS
             1.50%
power-ff-3   power and drop at FF  ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             on flow-28i: 166.60
             mW, VDD 1.54%, VSS
             1.40%
slack-8      sign-off slack,       ..          ..           ..         ..                  ..    ..                           grid_feed_1_1.rst
             clocks and electrical
             on flow-28i: all pass
records-4    pictures, path        ..          ..           ..         14 tracks on 14     ..    ..                           records.rst, ir_peak.rst
             excerpts, drop                                            edges
             excerpt, notes and
             views of flow-32 and
             signoff-18
power-6      sign-off power on     ..          ..           ..         ..                  ..    ..                           (this table)
             flow-23d: 159.44 mW,
             equal to power-1
drc-1        sign-off DRC on       ..          ..           ..         ..                  0     ..                           grid_feed_1_1.rst
             flow-28i: 0
             violations in 122
             windows
ci-9         CI script on a clean  ..          ..           ..         ..                  ..    ..                           release_1.1.rst
             clone of d491d6a, 13
             of 13 in 35 min
signoff-19   make signoff on a     16.6        ..           3.4        ..                  0     die 58,009 um2, cells 18,754 release_1.1.rst
             clean clone of                                                                      um2
             d491d6a: SIGNOFF
             PASS, 30 checks, SS
             and FF PARTIAL with
             no failed item, every
             project check
             passing, 79 min
release-2    signoff run --release 16.6        ..           3.4        ..                  0     ..                           release_1.1.rst
             in the clone of
             signoff-19: SIGNOFF
             PASS, 30 checks, 34
             min
spares-1     synthesized netlist   ..          ..           ..         ..                  ..    ..                           spares_1_2.rst
             of flow-32 with four
             spare clusters:
             equivalence and early
             run pass
flow-33      final, GDS and views: 12.23       0            4.36       18 tracks on 18     0     38,941 um2, 70%              spares_1_2.rst
             9b26652, the 1.1                                          edges
             design with 273
             spare clusters
checks-12    six project checks on ..          ..           ..         ..                  0     ..                           spares_1_2.rst
             flow-33 pass, skew at
             SS 28.9 ps, 1,158
             hold buffers
slack-9      sign-off slack,       16.7        ..           2.4        ..                  ..    ..                           spares_1_2.rst
             electrical, clocks,
             constrained on
             flow-33: all pass
signoff-20   whole sign-off with   16.7        ..           2.4        ..                  0     die 58,009 um2, cells 19,189 README
             --record on flow-33,                                                                um2
             commit 5e08db6:
             SIGNOFF PASS, 29
             checks, 42 min
power-ss-6   power and drop at SS  ..          ..           ..         ..                  ..    ..                           README
             on flow-33: PARTIAL,
             both items pass
power-ff-5   power and drop at FF  ..          ..           ..         ..                  ..    ..                           README
             on flow-33: PARTIAL,
             both items pass
traces-3     port traces of the 12 ..          ..           ..         ..                  ..    ..                           trace_compare.rst
             runs against 1.0,
             RTL of 1.2: 12
             cycle-equal
eco-metal-1  metal-only stage on   ..          ..           ..         ..                  0     ..                           eco_metal.rst
to -4        mock change lists of
             flow-32 and flow-33:
             4 nets each, no other
             change
scan-def-5,  test hand-off of      ..          ..           ..         ..                  ..    ..                           test_handoff.rst
scan-5,      flow-33: 273 tied
capture-3,   spare flops off the
cop-4        chains, shift and
             capture pass, COP
             84.64%
eco-trial-1, trial ECO list_drop   ..          ..           ..         ..                  0     ..                           eco_trial_list_drop.rst
eco-trial-2  on flow-33: 7 spares,
             21 nets rerouted, no
             other change, 68 and
             79 s
equiv-eco-1, equivalence job on    ..          ..           ..         ..                  ..    ..                           eco_trial_list_drop.rst
equiv-eco-2  the trial's netlist:
             inconclusive after
             15 min
idle-7       idle power on         ..          ..           ..         ..                  ..    ..                           README
             flow-33: 8.73 mW,
             clock 5.46 mW
records-5    pictures and worst    ..          ..           ..         18 tracks on 18     ..    ..                           records.rst
             paths of flow-33 and                                      edges
             signoff-20
============ ===================== =========== ============ ========== =================== ===== ============================ =========================

Synthesis area counts the cells and the 24 macros, layout area the flow's
design area and utilization. ``..`` marks a figure that the run does not
give. The RTL changed under the runs: ``synth-1`` to ``synth-3`` and
``flow-1`` read one version, ``flow-2`` and ``flow-3`` later ones. A later
rebuild of ``flow-3``'s inputs gave the same layout, figure for figure. The DRC
count of ``signoff-2`` is sign-off's own deck, the others the router's.
``place-1``, ``cts-0`` and ``route-0`` were built in a folder of their own
from the netlist of ``synth-1``, whose medium-effort synthesis had relaxed the
clock, so their misses are those of that netlist and not of the layout. They
decided the floorplan, the grid and the SRAM clock hook. The ``cts`` rows time the clock-tree database with placement parasitics,
setup at SS and hold at SS and FF. ``cts-1`` and ``cts-2`` read a trial RTL
that was not committed.

``flow-4``, ``flow-5`` and ``flow-5a`` were built in a folder of their own
from a checkout of the committed RTL of ``a64050f``; ``flow-5a`` is ``flow-5``
with the grid script that ``flow-4`` replaced. The ``signoff-3`` to
``signoff-5a`` rows ran only the checks that their records name, and their
DRC counts are sign-off's deck.

``ci-3`` is the CI script (``scripts/ci.sh``) run on a clean clone of commit
``7c99a1b`` with an empty HOME. All seven steps passed in 15 minutes. Its
layout stops at detailed routing, so its slack is that of global route in the
flow's report.

``flow-6`` and ``flow-8`` to ``flow-11`` were built by ``make views`` in the
project's build folder, ``place-2`` and ``flow-7`` in a second checkout with
the changes that their records name. ``signoff-6``, ``signoff-8``,
``signoff-9`` and ``signoff-11`` are whole sign-off runs of both modes at
every corner. ``signoff-10`` was stopped once its slack check had failed, and
``signoff-7`` ran the drop check alone. ``checks-1`` to ``checks-5`` are the
project's own scripts on those layouts (floorplan check, route gate, clock
report, SLVT share, scan shift), whose hold figure is the route gate's, with
parasitics extracted from the routed wires.

``ci-4`` is the CI script run by ``.ci/run`` on a clean clone of ``405ec7b``
with an empty HOME: 11 steps passed in 12 minutes, with the route gate's
slack of detailed routing. ``signoff-12`` is ``make signoff`` on another clean
clone of ``405ec7b``: it rebuilt the design to GDS in its own folder, ran the
whole sign-off (SIGNOFF PASS, 29 checks, the record check among them, so its
figures equal ``signoff-11``'s within 2%) and then the project's own checks,
all passing, in 37 minutes.

``tb-peak-1`` to ``test-1`` ran on ``flow-11`` and ``signoff-11`` while the
closure went on. ``flow-12`` to ``flow-21`` were built in a second checkout,
one change at a time, from the same netlist, and give the flow's final report
(from ``flow-16`` on, that of the ECO stage, which is the final stage's
input) where it was kept. ``flow-12`` and ``flow-21`` stopped at the clock
tree. ``slack-1`` ran sign-off's slack, clocks and electrical checks on
``flow-16``. ``flow-22`` and ``flow-23`` were built by ``make views`` in the
project's build folder. ``signoff-13`` is a whole sign-off run of both modes
at every corner with ``--record``, and ``checks-7`` the project checks of
``make project-checks`` on the same layout: floorplan, route gate, final
netlist equivalence, clock report, SLVT share, scan shift, reset check, hold
report, view checks, timing model and capture test. A first whole run of
``dd95c3e`` was ended from outside after 9 minutes with every check so far
passing, and is not in the table.

``ci-5`` and ``ci-6`` are the CI script on clean clones with an empty HOME,
``signoff-14`` is ``make signoff`` on a clean clone of ``720965e`` and
``release-1`` the release run in that clone (``runs/release_1.0.rst``).

``power-1`` to ``signoff-15`` belong to release 1.1's power work
(``runs/power_1_0.rst``, ``runs/power_step.rst``, ``runs/trace_compare.rst``,
``runs/power_1_1.rst``). ``flow-23b`` rebuilt ``720965e`` in a separate
checkout, and ``flow-24`` to ``flow-26`` were built in the project's build
folder; where a row gives no flow figures, they were not kept. ``function-1``
and ``proofs-2`` ran on checkouts of ``68e43a5`` and ``74426f8``, whose RTL
is that of 1.1.

The machine was then replaced. ``flow-23c`` and ``flow-26b`` rebuilt both
releases from their commits by ``make views``, and every later run used
them: the single power checks ``power-4`` and ``power-5``, the power and drop
at SS and FF (``runs/power_corners.rst``), the whole run ``signoff-16``, the
project checks ``checks-8``, the equivalence runs ``equiv-1`` after the fix
of the equivalence job, and the idle power ``idle-3``. ``flow-27a`` to
``flow-27c`` are trials of the clock tree in a second checkout, none of them
kept (``runs/clock_skew_1_1.rst``).


The runs from ``synth-5`` on complete release 1.1. The RTL change and its
checks (``synth-5`` to ``xref-1``) ran in a second checkout, as did the idle
power of both releases (``flow-23d`` to ``idle-5``), the clock work
(``checks-9`` to ``checks-10``, ``flow-31a`` to ``eco-3``), the mutant proofs
(``mutants-1`` to ``tb-slot-2``), the grid work (``flow-26c`` to ``slack-8``)
and ``flow-28b``. ``flow-28``, ``flow-30a`` and ``flow-32`` were built in
the project's build folder, and every run on ``flow-32`` used it. Those
checkouts held commits of the same history, and each record names them.

``ci-9``, ``signoff-19`` and ``release-2`` are the release runs of 1.1 on
clean clones of ``d491d6a`` (``runs/release_1.1.rst``), and ``power-6`` is
sign-off's power check on ``flow-23d`` in the checkout of ``720965e``.

The runs from ``spares-1`` on belong to release 1.2. ``flow-33`` and every
run on it used the project's build folder. ``eco-metal-1`` to
``eco-metal-4`` ran in a second checkout on copies of ``flow-32`` and
``flow-33``, and ``scan-def-5`` to ``cop-4`` in another
(``runs/eco_metal.rst``, ``runs/test_handoff.rst``). ``eco-trial-1`` and
``eco-trial-2`` ran in the project's build folder, and ``equiv-eco-1`` and
``equiv-eco-2`` in the trial's patched copy.

