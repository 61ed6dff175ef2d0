traces-1: port traces of the working tree against release 1.0
==============================================================

Release 1.1 rebuilds the delay lines as buffers and gates held registers, and
must keep the behaviour of release 1.0 at the ports. ``make trace-compare``
records every port of the bench's DUT at every rising edge of its clock in
the twelve bench runs of ``design.json``, once on the RTL of commit
``720965e`` and once on ``rtl/`` of the working tree, and compares the two.
The method and the transactions are described in the tests' *Port trace
comparison*.

The run was made on commit ``12c7e51`` with no uncommitted change in
``rtl/``, ``models/`` or ``design.json``, in ``build/traces``, with three
jobs. The working tree then already held the first 1.1 changes: the delay
buffers of ``bc0441d`` and ``395335a``, and the slot 0 loading of the head
position registers of ``93c1c87``. The recordings list the files that
differ::

  1.0: build/traces/1.0, RTL of release 1.0, commit 720965e
  1.1: build/traces/1.1, RTL of the working tree at 12c7e51
  files that differ: design.json rtl/fpe_delay_buffer.sv rtl/fpe_pipe.sv

Every bench run passed on both trees, and every run was cycle-equal::

  test=workload        cycle-equal (26416 clk and 1957 pclk edges, 5255 load beats, 3570 result words, 58 APB transfers)
  test=ordering,seed=10 cycle-equal (127995 clk and 9484 pclk edges, 3927 load beats, 12095 result words, 291 APB transfers)
  12 runs: 12 cycle-equal, 0 transaction-equal with a shift, 0 DIFFERENT, 0 not compared

The ``sweep_cycles`` figure of ``test=workload`` is 4,170 cycles in both
logs. The whole target took 69 s of wall time and 128 s of processor time,
of which each bench build took about 16 s.

======================== ============ ============= ============ ============
Run                      clk edges    Load beats    Result words APB
                                                                 transfers
======================== ============ ============= ============ ============
test=workload            26,416       5,255         3,570        58
test=passes,seed=2       38,615       3,270         3,829        41
test=backpressure,seed=3 36,847       2,180         3,816        58
test=arith,seed=4        20,773       2,180         1,812        50
test=core_reset,seed=5   54,281       5,625         2,468        166
test=apb_reset,seed=6    50,704       2,115         6,824        197
test=reset_both,seed=7   33,240       2,180         1,868        78
test=crossing,seed=8     38,516       1,090         4,288        180
test=registers,seed=9    43,320       2,319         1,658        356
test=ordering,seed=10    127,995      3,927         12,095       291
test=passes,seed=11      38,541       3,270         3,829        41
test=crossing,seed=12    38,513       1,090         4,288        180
======================== ============ ============= ============ ============

All twelve runs are cycle-equal. The APB transfers are counted after runs of
equal STATUS reads are merged into one.

Negative cases
--------------

The same target then compared altered copies of the 1.1 trace of
``test=workload`` against the 1.0 trace, and each came out as it must::

  as expected shifted by one cycle: exit 0, transaction-equal with a shift: result word offsets +1 first, +1 last (clk cycles); sweep_cycles 1.0 [4170], 1.1 [4170]; first cycle difference clk cycle 1 (1113 ps): ld_ready 1 to 0
  as expected one more STATUS poll: exit 0, transaction-equal with a shift: result word offsets +0 first, +0 last (clk cycles); ...; first cycle difference pclk cycle 1039 (10404560 ps): apb_rdata 00000003 to 00000023
  as expected result word 1785 changed: exit 1, DIFFERENT at result word 1785: 1.0 last 0 data 1037103610351034 at clk cycle 12100 (8966472 ps), 1.1 last 0 data 1037103610351035 at clk cycle 12100 (8966472 ps)
  as expected line cut short: exit 1, not compared: ...: unparsed line: clk 13208 9787500 ...
  as expected trace missing: exit 1, not compared: no trace build/traces/negative/case5/test=workload.trace
  negative cases: all seen as expected

================================ ================= =====================
Copy of the 1.1 trace            Cycle compare     Transaction compare
================================ ================= =====================
unchanged                        equal             (not reached)
every clock one edge later       differs, clk 1    equal, offsets +1, +1
one more STATUS poll             differs, pclk     equal, offsets +0, +0
                                 1039
result word 1785, bit 0 flipped  differs, clk      DIFFERENT at result
                                 12100             word 1785
================================ ================= =====================

What failed or stays unchecked
------------------------------

A first attempt at the negative cases failed with ``not compared`` on the
two copies that must come out transaction-equal, because their folders lacked the record of the RTL tree
that the comparison reads. The copies now carry it. An earlier recording
was made while ``rtl/fpe_pipe.sv`` was being edited, so the record step now
copies the tree into the build folder before it builds, and names the commit
and any uncommitted files.

The transaction compare has run only on the altered copies, since every real
run was cycle-equal. The bench never enters scan shift, so the scan ports
stay at 0 in every trace, and shift mode is not covered here. The run
``test=reset_both,seed=7`` starts from random register values drawn for the
registers of each model, so the two trees need not start in the same state.
It was cycle-equal all the same.
