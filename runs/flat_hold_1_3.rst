Hold inside the block under die-side flat timing, release 1.3 (flathold-0 to signoff-26)
=========================================================================================

The block's hold floor is judged on the block alone: sign-off's worst hold at
FF on release 1.3 (signoff-25, layout flow-36) is +3.4 ps, at
``g_pipe1.u_pipe1.u_fd_delay.g_entry[17].held[90]``. A die reads the block
either through its timing views or flat. The views are written one corner a
session (``make views``), so the fast view carries the fast corner's arcs (its
first clock-to-output entry reads 123.65 ps, against 230.65 ps in the slow
view); the model check holds both views within 5 ps of flat timing at the
ports. Inside the block, flat die timing can differ from the block alone,
since the clock comes in through the die's tree and the die's constraints
replace the block's. ``make check-flat-hold`` measures that.

What the check runs
-------------------

``scripts/flat_hold.tcl`` loads the same session as the flat run of the model
check (``scripts/die_timing_load.tcl``): the FF cells, the block's netlist
and SPEF under ``u_block`` of the model check's wrapper, a flop at each port,
with its own SPEF and 12 clock stages on ``clk`` and 4 on ``pclk``, the die
constraints of the views and the die's 5% derates with 10% on the macros. It
sets the block's hold false paths between ``clk`` and ``pclk`` again (the
crossing section of the common constraints), since the die constraints leave
the block's crossing exceptions to the block. It lists the 20 worst hold
endpoints inside the block, fails when a listed path has different launch
and capture clocks, when no path ends inside the block, or when the worst is
under ``FLAT_HOLD_FLOOR`` (2 ps, the block's hold floor).

Runs
----

The runs read the release clone's build of signoff-25 (views, wrapper and
its SPEF from that run's model check). The first three were started by hand
with the environment that the make rule sets, since the layout stages'
stamps in another checkout would rebuild the layout. For the last two the
release clone was checked out at ``e67b930`` and ran ``make
check-flat-hold`` and ``make check-flat-hold-bad``; make redid no stage, and
each run took about 10 s.

============ ====================================== ===============================
run          what                                   result
============ ====================================== ===============================
flathold-0   first script, without the crossing     -89.4 ps at
             exceptions                             ``u_ctrl.sweep_eps2[15]``: a
                                                    ``pclk`` to ``clk`` crossing,
                                                    which the block's constraints
                                                    cut for hold
flathold-1   ``scripts/flat_hold.tcl``, floor 2 ps  PASS, worst +4.669 ps
flathold-b1  the same, floor 1000 ps                FAIL, as it must
flathold-2   ``make check-flat-hold``               PASS, worst +4.669 ps
flathold-b2  ``make check-flat-hold-bad``           the run FAILs at 1000 ps and
                                                    the target passes
============ ====================================== ===============================

In flathold-1 the worst hold inside the block is +4.669 ps, at the scan input
of ``u_nbr.g_pipe[1].g_slot[1].u_gather.entries[34]``; of the 20 worst
endpoints 17 are scan inputs, two are data inputs of delay-line flops and one
is a register file's write address. Sign-off's worst endpoint of the block alone,
``u_fd_delay.g_entry[17].held[90]``, reads +5.335 ps there, 1.9 ps above its
+3.4 ps in signoff-25. On this layout flat die timing therefore reads hold
inside the block no worse than the block alone; the difference was not traced
to its parts (clock input slew of the wrapper's tree against the block's
constraints, derates over the common clock path). The model check's two FF
runs (flat and model) were repeated with the shared loading script and came
out byte for byte equal to signoff-25's; its SS runs were not repeated.

Worst five endpoints of flathold-1 (ps; all ``clk`` to ``clk``)::

    4.669  u_nbr.g_pipe[1].g_slot[1].u_gather.entries[34]/SI
    4.768  u_nbr.g_pipe[0].g_slot[13].u_gather.entries[30]/SI
    4.829  g_pipe1.u_pipe1.g_table[1].entry[10]/SI
    4.910  u_nbr.g_pipe[1].g_slot[1].u_gather.entries[12]/SI
    4.944  u_load.port_data[43]/SI

``make signoff`` runs the check among the project checks from commit
``03c00a1`` on; release 1.3's whole run ``signoff-25`` predates it. The
first whole run with it, ``signoff-26`` (``make signoff`` on a clean clone
of ``4d7ed42``, empty HOME, 75 minutes), ended SIGNOFF PASS with 29 checks,
rebuilt the layout with the netlist, SPEF and DEF checksums and the GDS
digest of ``flow-36``, and passed every project check, the flat hold check
with +4.669 ps again. Not run: the check at SS, since hold is signed off at
FF.
