gate-1: the CI gate on the routed layout
========================================

CI now stops at the routed database when something is wrong that sign-off
would only find much later. ``make check-route`` reads ``5_route.odb`` with
the flow's constraints of that stage (``5_route.sdc``), at both corners, and
prints one PASS or FAIL line for each item:

============== ===========================================================
Item           Fails when
============== ===========================================================
macros         a macro line of the floorplan script fails on the routed
               database (slots, fixed status, grid, pin edge, keep-out)
placement      ``check_placement`` finds an illegal instance
supply_pins    a power or ground pin of any instance is not on VDD or VSS
grid           ``check_power_grid`` finds VDD or VSS in more than one piece
unrouted       a signal net with two pins or more has no wires
drc            the router's final DRC report lists a violation, or is missing
setup_slow     setup slack at the slow corner is negative
hold_slow      hold slack at the slow corner is negative
hold_fast      hold slack at the fast corner is negative
unconstrained  an endpoint has no timed path
constraints    a name or list in the constraints matches nothing
============== ===========================================================

Slack is taken with the parasitics of the routed wires. The gate extracts
them with the platform's rules, writes a SPEF and reads it for each corner,
as the flow's final report does. The constraints item counts the messages
of an unmatched name while the flow's SDC is read, and while the project's
functional and shift SDCs are read again on the routed database, each with
``scan_en`` free and tied.

A failing item passes the gate only if ``signoff/pending`` has a row
``ripple_fpe:route_gate:ITEM`` (or ``ripple_fpe:route_gate`` for all of
them). An item that cannot be worked out, such as a missing report, an
extraction that stops, or a line of a report that the script does not
understand, always fails. ``make equiv-route`` then writes the routed netlist
without fill, decap and tap cells and proves it against the RTL with the
same job as ``equiv-layout``, with ``scan_en`` held at 0 and the scan
outputs removed.

Result on the current layout
----------------------------

On the routed database in ``build/flow`` (written 00:45 UTC and unchanged at
01:10), copied to ``build/gate/run``, the gate found one real fault::

  PASS macros: 5 macro checks of the floorplan script, 0 failed
  PASS placement: check_placement finds every instance legal
  FAIL supply_pins: 68 of 526172 supply pins off VDD and VSS, on 34 instances;
    sram_clock_26507_clk_buffer (VDD on no net, VSS on no net); ...
  PASS grid: VDD and VSS checked, 0 not in one piece
  PASS unrouted: 0 of 134161 signal nets with two pins or more have no wires
  PASS drc: 0 violations in 5_route_drc.rpt
  PASS setup_slow: worst slack 9.94 ps, 0 endpoints below 0
  PASS hold_slow: worst slack 1.33 ps, 0 endpoints below 0
  PASS hold_fast: worst slack 1.44 ps, 0 endpoints below 0
  PASS unconstrained: 0 endpoints untimed (5 listed by check_setup, 2 input
    ports, 3 timed late only)
  PASS constraints: 0 names or lists that match nothing in 5_route.sdc and
    2 project files
  check_route: 1 failed, 0 not computed

The setup and slow-corner hold figures equal those of the flow's final report
on the same layout (9.94 and 1.33 ps).

The 34 instances are the SRAM clock buffers that the clock-tree hook inserts
after the tree is built. Their supply pins stay on no net until the final
stage runs ``global_connect``, so ``6_final.odb`` has none off its rails and
sign-off does not see the fault. The cells take their rails by abutment, so
the layout is not open, but the routed database is wrong as written. A
``global_connect`` in the hook after the buffers are placed would mend it.
Until then CI fails at this gate, since no pending row lists the item.

``make check-route`` took 23 s and 2.2 GB on four threads. ``make
equiv-route`` took 25 s, 23 s of it in the checker, and passed. The lines of
the layout tool and of the checker from these runs are kept in
``tools/logs/route_gate.txt``. Both targets together add under a minute to
CI.

Fail demonstrations
-------------------

Each bad input is a copy in ``build/gate``, given to the make target as
``ROUTE_RESULTS`` and ``ROUTE_REPORTS`` (``ROUTE_EQUIV_DIR`` for the
equivalence). The database copies were edited through the database's own
Tcl interface:

- unrouted: the wires of net ``u_ctrl._0051_`` destroyed,
- macro: ``g_pipe1.u_pipe1.u_imem.u_macro`` moved 0.1 um east,
- supply: the VDD pin of ``u_ctrl.sweep_jbase[0]`` disconnected, and a VSS
  box on M9 added that touches nothing,
- sdc: a copy of ``5_route.sdc`` with a false path to the pin
  ``u_ctrl.no_such_flop/D`` and without the output delays of ``res_valid``,
- slack: a copy of ``5_route.sdc`` with ``clk`` at 700 ps and 30 ps of hold
  uncertainty,
- drc: the router's DRC check run around that flop after moving it 0.216 um
  onto its neighbours' wires, and in a second copy no report at all,
- equivalence: one OR2 of the routed database made an AND2 with the same pins.

All copies were made from the database above. Every run ended with make's
exit 2.

=========== =============================================================
Case        Line printed
=========== =============================================================
unrouted    ``FAIL unrouted: 1 of 134161 signal nets with two pins or more
            have no wires; u_ctrl._0051_``
macro       ``FAIL macros: 5 macro checks of the floorplan script, 3 failed;
            macro_slots: ... at 101.998 90.720 R0, slot imem_1 at 101.898
            90.720 R0; macro_grid: ... off the placement grid;
            macro_keepout: ... 182 cells inside``
supply      ``FAIL supply_pins: 69 of 526172 supply pins off VDD and VSS, on
            35 instances; u_ctrl.sweep_jbase\[0\]$_DFF_P_ (VDD on no net)``
            and ``FAIL grid: VDD and VSS checked, 1 not in one piece; VSS:``
            followed by the grid check's error
sdc         ``FAIL constraints: 1 names or lists that match nothing ...;``
            followed by the timer's warning on ``u_ctrl.no_such_flop/D``, and
            ``FAIL unconstrained: 1 endpoints untimed (6 listed by
            check_setup, 2 input ports, 3 timed late only); res_valid``
slack       ``FAIL setup_slow: worst slack -30.76 ps, 1131 endpoints below
            0``, ``FAIL hold_slow: worst slack -20.67 ps, 766 endpoints below
            0`` and ``FAIL hold_fast: worst slack -20.56 ps, 25728 endpoints
            below 0``
drc         ``FAIL drc: 13 violations in 5_route_drc.rpt; violation type:
            Lef58EolKeepOut; violation type: Metal Spacing; violation type:
            Min Area; violation type: Short``
no report   ``FAIL drc: not computed, no report
            .../bad_nodrc/5_route_drc.rpt``
equivalence the checker's verdict of not equivalent, exit 1, after 2 min 5 s
=========== =============================================================

With the wires of one net destroyed, or the macro moved, the extraction
refused the layout for its faults, so the three slack items were printed as
not computed and failed too. A copy of ``signoff/pending`` with a row
``ripple_fpe:route_gate:supply_pins``, given as ``PENDING_FILE``, turned the
current layout's run into ``check_route: 0 failed, 0 not computed`` and
exit 0, with the failing line still printed and its reason appended.

Weaknesses and what was not checked
-----------------------------------

The timer's ``check_setup`` lists five unconstrained endpoints on this
layout, where sign-off's constrained check counted none in its last run. They
are the two unread address bits ``apb_addr[1:0]``, which are input ports,
and the first stages of the three reset synchronizers, whose only check is
the ``set_max_delay`` from the reset pin with hold cut. The gate passes input ports and any listed pin that has a
timed late path. An endpoint whose hold is lost for a wrong reason, but whose
setup is timed, would therefore pass this item.

The unrouted item asks only whether a net has wires. An open inside a routed
net is left to sign-off's routing check. ``check_placement`` did not flag the
macro moved into its keep-out, so the macro item rests on the floorplan
script. The constraints item counts only the message numbers listed in
``tools/``, so a new kind of warning about an empty list would be missed.
Both corners use the one set of extraction rules that the kit has. The DRC
item reads the router's report and does not run a check of its own.

Slack and endpoints are timed only with the flow's SDC, in which ``scan_en``
is free. The functional mode with ``scan_en`` tied low and the shift mode are
read again for their names, but not timed, so they remain sign-off's.
