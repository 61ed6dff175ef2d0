Equivalence of the synthesized netlist
======================================

``make equiv`` writes the RTL as a word-level reference, copies the
netlist, the synthesis stages and the macros' views one folder below the
checker's real working folder, and proves the netlist against the reference
with both clocks listed and the control rule off. The macros are compared at
their pins. Only exit 0 passes.

On the netlist of ``synth-2`` (97,330 cells) the check passed in 59 s on four
threads: the checker's verdict was equivalent (exit 0), with a checked
certificate, registers free rather than paired one to one, the reference
taken to power up in whatever state serves, no search for glitches on
clocks and resets, and the 24 macros compared at their pins alone (the
verdict line is quoted in ``tools/logs/equivalence.txt``).

To see the target fail, one AND2 of a small trial netlist was changed to an
OR2 by hand and given as ``EQUIV_NETLIST``. The checker answered with exit 1
and the target failed.

The layout's netlist
--------------------

``make equiv-layout`` proves the final netlist of the layout against the
RTL. The job holds ``scan_en`` at 0, and the scan outputs, which the RTL ties
low, are taken off the reference and off a copy of the netlist. On the layout
of ``flow-3`` the check passed in 19 s, equivalent with ``scan_en`` held at
0 and the same terms as above (``tools/logs/equivalence.txt``).

The x values of the 1.1 reference
---------------------------------

The reference of the 1.1 RTL at ``6fc696c`` held two kinds of x, which its
findings listed as follows::

  x Const in ripple_fpe
  x Index in ripple_fpe

While the job asked the netlist to agree whatever such an x holds, the check
of the final netlist of ``flow-26b`` ended with no answer after 17 minutes
(``checks-8``). The job then took every x of the reference as any value, and
the three checks passed in about a minute (``equiv-1``). We traced each x to
its source line, gave the one that the RTL left open a defined value, and
put the job back to the setting of release 1.0, where the netlist has to
agree whatever an x of the reference holds.

Reads past the last entry
~~~~~~~~~~~~~~~~~~~~~~~~~

The x from an index is the read of the output register,
``q <= entry[pointer]``, in ``rtl/fpe_delay_buffer.sv`` (line 58 at
``6fc696c``). The pointer has as many bits as ``N - 2`` needs and counts from
0 to ``N - 2``. Where ``N - 1`` is not a power of two, the read can pass the
last entry, and the language gives x there. This holds for every instance,
in both pipelines, so the reference took an x word at eight multiplexers.
``u_y0_delay`` and the other lines of ``u_rsqrt`` are register chains
(fpe_delay) and read no index.

================ ==== ======= ============ ============ =====
Instance         N    Entries Pointer bits Values past  Width
                                           the last
================ ==== ======= ============ ============ =====
``u_control_23`` 21   20      5            12           8
``u_h2_delay``   8    7       3            1            31
``u_mr1_delay``  8    7       3            1            32
``u_fd_delay``   27   26      5            6            97
================ ==== ======= ============ ============ =====

The array of entries now has one element for each pointer value, and the
elements past the last entry are tied to zero (``g_past_end``, commit
``dc3f04a``). Reset clears the pointer, and the pointer takes those values
only before reset. The output register stays a plain register behind the
same read multiplexer, whose leaves past the last entry are now constant
zero. With this the reference holds no x from an index, and no shift of it
can pass the end of its operand.

Synthesis of ``dc3f04a`` (run ``synth-5``) gives 104,957 cells against
105,222 for the RTL before, in the same build folder, with cell area 16,009.2
against 16,021.1 um2 (35,096.6 and 35,108.6 um2 with the macros). We timed
the paths into each buffer's output register, and out of the fd buffer's
into the force multipliers, on both netlists at SS with ideal clocks and no
wires. The read multiplexer is no deeper anywhere.

=================================== ============== ==============
Worst path                          Before         After
=================================== ============== ==============
into ``u_control_23.q``             11 cells,      10 cells,
                                    446.4 ps       397.0 ps
into ``u_h2_delay.q``               8 cells,       8 cells,
                                    431.6 ps       399.1 ps
into ``u_mr1_delay.q``              8 cells,       8 cells,
                                    407.5 ps       410.2 ps
into ``u_fd_delay.q``               10 cells,      10 cells,
                                    517.9 ps       511.2 ps
from ``fd_32`` to the force         20 cells,      19 cells,
multipliers                         620.1 ps       607.0 ps
=================================== ============== ==============

The x constants
~~~~~~~~~~~~~~~

The other 14 x, 111 bits in all, were already in the reference of release
1.0. They are not values of the RTL. Where a register is assigned in an if
and else-if chain without a last else, the reference writer builds a
multiplexer over the arms that assign it, selected by each arm's condition,
and behind it a multiplexer that keeps the register's value unless one of
those arms is taken. The first multiplexer's value for no arm taken is
written as an x constant. The RTL has no x at any of these lines.

============================ ================================== ===============================
Source                       Registers                          Arms
============================ ================================== ===============================
``fpe_apb.sv`` 193 to 216    ``engine``, ``eps2``, ``tblk``,    ``prst``, ``write_now``
                             ``irq_enable``, and ``jbase0``,
                             ``jbase1`` and ``wait_counts``
                             on one multiplexer (83 bits)
``fpe_apb.sv`` 252 to 255    ``cmd_request`` (1 bit)            ``clear_hold``, ``start_taken``
``fpe_readback.sv`` 329 to   ``walk_particle``, ``walk_stored`` ``rewind``, ``next_particle``
343                          (14 bits)
``fpe_result_port.sv`` 79 to ``skid_valid`` (1 bit)             ``fill_skid``, ``load_out``
82
``fpe_load.sv`` 303 to 328   ``record``, ``beat[0]``,           ``open_burst``, ``data_beat``
                             ``beat[1]``, ``past_end``,
                             ``overrun_seen`` (12 bits)
============================ ================================== ===============================

No state reads these constants, before reset or after. We showed it once on
the reference of ``dc3f04a`` (run ``xref-1``), written a second time as
JSON. Every register and macro was cut open, its outputs made inputs and its
inputs outputs, and each x bit was made an input. Yosys's SAT solver then
proved two such copies equal at every output, with an x input of their own
each. So no register input, macro pin or port depends on the 111 bits in any
state. The same solver proved that no multiplexer of the reference has two
selects high in any state (158 pairs of selects). On the reference before
the fix, the same check with the buffers' x words made inputs failed at the
output registers of ``u_pipe0.u_mr1_delay``, ``g_pipe1.u_pipe1.u_control_23``
and ``g_pipe1.u_pipe1.u_mr1_delay``, so it can fail. The check is not kept in
the repository, because the equivalence job under the setting of 1.0 now
asks the same of every run.

The job and its runs
~~~~~~~~~~~~~~~~~~~~

The job again has the setting of release 1.0 for every run, and no longer
reads the findings for it (commit ``52db7b6``). An x that can
reach a register or a port would then fail the check or leave it without an
answer. The synthesized netlist is that of ``synth-5``, and the routed and
final netlists are those of ``flow-28``, ``make final`` of ``dc3f04a`` in
the same build folder. The pass of the final netlist names no x among its
assumptions: it assumes only ``scan_en`` held at 0, with the terms above
(``tools/logs/equivalence.txt``).

============================= ========= ================ ==========
Netlist                       Run       Result           Time
============================= ========= ================ ==========
synthesized                   equiv-2   equivalent       30 s
synthesized, one AND2 in      equiv-2   not equivalent   8 min 31 s
``u_pipe0`` made an OR2
routed (``5_route``)          equiv-3   equivalent       30 s
final (``6_final``)           equiv-3   equivalent       26 s
============================= ========= ================ ==========

The times are the checker's own, on four threads. ``make equiv``,
``make equiv-route`` and ``make equiv-layout`` took 31, 37 and 31 s with the
reference and the routed netlist written. In the altered netlist the cell
``u_pipe0._39530_`` was changed from AND2x2 to OR2x2, and the checker
answered with exit 1 and a difference at pin ``wdata_in[63]`` of
``u_acc.g_pipe[0].u_pot.u_rf.u_macro``. It ran beside the layout flow and
other runs on the machine. The synthesized netlist had also passed under
that setting in 27 s before the job was changed, in a copy of the job
folder.

The other runs on the RTL of ``dc3f04a`` came out as before.

================ ========================================= =================================
Run              What was run                              Result
================ ========================================= =================================
``traces-2``     ``make trace-compare`` on ``52db7b6``     12 of 12 runs cycle-equal to
                                                           1.0, negative cases as expected,
                                                           76 s
``fourstate-1``  the 12 bench runs in the four-state       12 passed in 15 s, four-state
                 simulator, and ``make xcheck``            reset check passed in 1 s
``proofs-3``     ``make proofs`` on ``52db7b6``            all passing, each case that must
                                                           fail at the step that *Mutant
                                                           proofs* gives, 572 s
``flow-28``      ``make final`` of ``dc3f04a``, 8 threads  setup +13.02 ps, hold +4.57 ps,
                                                           5 min 23 s
================ ========================================= =================================

================================ ================= =================
Figure                           flow-26b          flow-28
================================ ================= =================
synthesized cells                105,222           104,957
setup at SS (ps)                 12.52             13.02
hold (ps)                        4.57              4.57
global route overflow            6 tracks on 6     15 tracks on 15
                                 edges             edges
router DRC                       0                 0
design area                      38,544 um2, 69%   38,839 um2, 69%
================================ ================= =================

``flow-28`` gives the flow's final report and the ECO stage's figures. Its
design area is 295 um2 larger than ``flow-26b``'s, with fewer synthesized
cells. We did not trace that difference to cells.

What was not checked
--------------------

With two clocks the control rule is off, so glitches on clocks and resets are
not looked for. Scan shift itself is outside both proofs, since ``scan_en`` is
held low.

No bench reads a buffer past its last entry, because every run resets the
engine first. Before reset a zero read can only load an output register
whose value is open then in any case, since it has no reset. The altered
netlist was tried on the synthesized netlist alone. ``flow-28`` was built to
the final stage only. Its views, sign-off checks, power, skew and drop were
not run, and its cell area by sign-off's count is not known.
