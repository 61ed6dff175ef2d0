Ripple-FPE integration notes
============================

Ripple-FPE is delivered as one flat hard block, ``ripple_fpe``, and the die
places 16 of them on its reduction tree. Each engine takes particles on its
128-bit load port and commands on its APB slave, and sends force, potential
and neighbor lists to the tree on its 64-bit result port. Every signal pin
is on M4 at the west or east edge, and each engine is fed by its own bump
array straight onto its M9 grid, so the die routes nothing over an engine and
reaches the engine's supply only from above.

The figures of each section are written by a script from the views, the
reports and the last sign-off run, and each names the layout and the run it
comes from. ``make integration-notes`` writes them again.

Hand-off views
--------------

``make views`` writes the full views of the final layout into the build
folder, and the small ones are kept in the repository under ``views/``.

============================== ==============================================================
View                           Content
============================== ==============================================================
GDS                            the block's layout, macros merged
LEF                            outline, signal and supply pins, obstructions on every
                               layer from M1 to M9
Liberty, slow and fast         timing model at SS and FF (``ripple_fpe_slow.lib``,
                               ``ripple_fpe_fast.lib``)
netlist and SPEF               routed netlist and its parasitics, for flat timing
constraints                    the block's own SDC of both modes
``ripple_fpe_die.sdc``         the constraints that the die sources for each instance
``ripple_fpe_bumps.csv``       bump sites and their M9 landings
``ripple_fpe_pins.csv``        every signal pin with its shape, written with these notes
``ripple_fpe_spares.csv``      every spare cell with its kind, master, place and orientation
============================== ==============================================================

Pins
----

The load port, APB, both clocks and both resets sit in the middle of the
west edge, the scan inputs above them, and the result port and the scan
outputs in the middle of the east edge. A bus may share its span with single
pins of its own interface (``clk`` lies among the ``ld_data`` pins), and the
pin map in ``ripple_fpe_pins.csv`` gives each pin. Port functions and
directions are defined in the Ripple-FPE interface, Ports.

.. include:: generated/pins.rst

Supply and bumps
----------------

Each engine has its own array of VDD and VSS bumps in a checkerboard over the
block, and a bump's pad lands on the M9 straps of its rail that run under it.
The grid below is described in the Ripple-FPE floorplan, Power grid, and in
short:

=========== ============================ ===========================================
Layer       Straps                       Role
=========== ============================ ===========================================
M9          vertical, 1.5 um, 5.0 um a   block pins, fed by the bumps
            rail, offset from the bumps
M8          horizontal, 1.6 um, 5.4 um   mesh under M9
            a rail
M5 to M7    via landings only            signal tracks stay free
M5          over macros only             ties the macros' M4 rails to M8
M3          vertical, 0.09 um, and five  stitches the cell rails to M8
            at channel row ends
M1, M2      cell rails                   follow the rows
=========== ============================ ===========================================

From layout ``flow-28i`` on, the M9 straps are 1.5 um wide at 5.0 um a rail
and offset from the bump sites, where earlier layouts had 1.6 um at 5.4 um.
The bump sites, pads and rails are unchanged. The supply pins of the LEF
change with the straps: under every inner pad the pin has four rectangles of
its rail and under every edge pad two, each 1.5 um wide and as tall as the
pad, where the pads of the second and fourth columns had three or four. The
die's bumps must land on the same sites as before, and the die reads the new
rectangles from the LEF and the bump map.

.. include:: generated/bumps.rst

Clocks
------

``clk`` (689.7 ps in the 1.45 GHz grade) and ``pclk`` (10 ns) are asynchronous to each other, and
each engine builds its own tree from its clock pin. The die's tree therefore
ends at 16 ``clk`` pins and 16 ``pclk`` pins, and the registers inside each
engine see the edge later by the insertion delay below. All 16 engines are
the same layout, so their insertion delays are equal at each corner, and any
skew between the die's 16 pin arrivals adds directly to the skew between
engines.

To balance the die's tree, time the edge at the engine's registers as the
pin arrival plus the budget reference of the table. That mean is the point
that the port budgets count from, and the registers at the ports lie close
to it (Port timing). A die register that talks to an engine should see its
edge at the same time as that engine's registers.

.. include:: generated/clocks.rst

Port timing
-----------

Each budget is the delay outside the block, counted from the clock edge at
the engine's registers. An input budget of 333 ps, for example, means that
the die must bring the data to the pin within 333 ps of that edge, and the
engine uses the rest of the period. An output budget of 370 ps means that the
engine makes the data valid at its pin 370 ps before the next edge. Inputs
may change right after the edge (hold budget 0), and outputs do not change
before it. The die SDC in the hand-off times the die against each instance's
Liberty view, or, with ``fpe_budgets`` set, against these budgets before the
views are in use.

``rst_n`` and ``presetn`` carry no budget. Each asserts its domain's reset
straight from the pin, and the block bounds the paths from the pin to its
registers to 550 ps, so a fall must reach the pin at least 550 ps before the
edge at which it is to take effect. The die needs no timing relation for
them.

.. include:: generated/budgets.rst

Resets
------

Both resets are active low and asynchronous at the pins. Each takes effect
at the first edge of its own clock after the fall and is released through a
two-stage synchronizer of its own domain. The rules are those of
the Ripple-FPE specification, Clocks and resets. At power-up the die must:

1. run ``clk`` and ``pclk``, which must keep running through every reset;
2. assert ``rst_n`` and ``presetn`` together;
3. hold ``rst_n`` low for at least 64 ``clk`` cycles (47.4 ns) and
   ``presetn`` for at least 4 ``pclk`` cycles (40 ns);
4. release them. ``ld_ready`` rises on the third ``clk`` edge after
   ``rst_n`` rises, and an APB transfer may start in the first ``pclk``
   cycle after ``presetn`` rises.

The reduction tree's input for an engine must be reset with that engine's
``rst_n``, since a core reset aborts a readback in the middle of a packet.
Either reset may later be asserted alone, for the same minimum length. A core
reset alone aborts the sweep and keeps the APB registers, and an APB reset
alone lets a running sweep finish.

Power and drop
--------------

Sign-off measures power over the peak window of the testbench's workload
run: both pipelines at full rate on random particle data, every neighbor
test hitting, and the idle j-set loading. Idle power is measured by
``make idle-power`` over the workload's idle window, in which no port moves
and both clocks run. It runs the workload on the routed netlist in the
simulator, keeps the activity of that window alone, and reports power in
OpenSTA with the routed parasitics at the corner that sign-off's power uses.
When idle, the clock gates stop the pipelines and most other registers, so
the ungated part of the clock tree takes most of the idle figure.

For the 16 engines the die's supply must carry 16 times the figures below.
The drop is the static drop inside the block with ideal supplies at the
bumps' feed points, held at 2.4% at peak power so that 1.25 times peak stays
within the specification's 3%. The die's bumps, package and supply add their
own drop on top of it. The drop map is in the run record Peak-workload IR
drop.

.. include:: generated/power.rst

Results and registers
---------------------

The result port sends two packets after each sweep with the readback flag: a
sum packet of ``80 * PIPES`` words and a list packet (Ripple-FPE interface,
Result port). Every packet starts with a header word whose ``engine`` field
is the engine's ENGINE register, which the host must set to a different
number in each engine. The tree adds the 16 engines' sum packets word by
word and passes list packets through unsummed, and the host sorts them by
``engine``. The count word is laid out so that 16 engines' words add
without a carry between fields, and the ``headroom`` flag tells the host
whether 16 sums can have wrapped (Ripple-FPE specification, Accumulators and
count words). ``res_ready`` may stay low for any time, and the engine waits.

Each engine's APB slave decodes a 12-bit byte address, so the die's decoder
selects one engine with ``apb_sel`` and passes the low 12 bits of the
address. The register map, the two wait states of every transfer and the
interrupt are in the Ripple-FPE interface, APB. ``apb_irq`` is a level on
``pclk``.

Scan and test
-------------

Each engine has 16 scan chains. Chains 0 to 14 hold the ``clk`` registers
and chain 15 the ``pclk`` registers, and no chain mixes clocks. With
``scan_en`` high both clocks run at 10 ns, every clock gate passes its
clock, and the chains shift from ``scan_in`` on the west edge to
``scan_out`` on the east edge. The ASAP7 scan flop has an inverted output
only, so some chains invert what they shift. ``scan_en`` must be held low in
functional use. The patterns, the capture cycle and the full protocol are in
the Ripple-FPE test hand-off.

.. include:: generated/scan.rst

Spare cells
-----------

From release 1.2 each engine carries clusters of spare cells for metal-only
ECOs, and ``ripple_fpe_spares.csv`` lists them. A row gives the instance,
its kind, its master, its placement point in um from the block's origin and
its orientation, as the final DEF has them. A cluster such as
``spare_c017_*`` holds inverters, a buffer, NAND, NOR, XOR, AO21 and OA21
gates, one scan flop and a tie cell, and every logic cell of the block has a
cluster with every kind within 20 um. All 16 engines are the same layout, so
a spare sits at the same place in each of them.

An ECO picks the spares nearest to the logic it changes from the view, takes
their pins off the cluster's tie net (``spare_c017_low``) and connects them
to the nets of the change. Only metal changes, and no cell is added, moved
or resized. The spare flop is clocked by the ungated ``clk`` tree and is on
no scan chain. A flop taken into use must also be linked into a chain
through its ``SI`` and ``SE``, or the generator of the chain definition
(Ripple-FPE test hand-off) stops on it.

``make spare-view`` writes the view from the final DEF, and
``make check-spare-view`` compares it with the routed block.

.. include:: grade.rst

Limits of the views
-------------------

* The SRAM macros' timing views are typical-only. Their arcs carry a 10%
  derate where cells carry 5%, in the block's own timing and in its Liberty
  views, and the SS and FF views use the same macro timing.
* Peak power and drop rest on the specification's power for each enabled
  SRAM, since the macros' views carry no power of their own, so both are
  estimates. SRAM power in the idle window is not modelled at all.
* Activity comes from simulation without cell delays, so glitch power is
  not counted.
* The ASAP7 kit has no antenna rules, so no antenna check was made and the
  LEF carries no antenna data for the pins.
