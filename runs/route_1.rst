route_1: first global and detailed routing at full size
========================================================

We routed the clock-tree database of run cts_3 with the flow's global and
detailed routing steps, signals on M2 to M7, on 8 threads. Both took 35 s
together, the repair at global route included.

Global routing left little overflow, most of it on M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              782955        148739           19.00%             1 /  0 /  4
    M4              922869        200448           21.72%             1 /  0 / 16
    M6              963686        179117           18.59%             2 /  0 / 83
    Total          6426039       1462226           22.75%             4 /  0 / 103

Detailed routing converged from 386 markers to none in its later rounds and
left 0 violations, with 836,470 um of signal wire, none of it on M8 or M9.
The grid's via stacks and the macros' M5 straps therefore route clean at
full size, as they did on the trial netlist after the M5 offset of run
place_1. The floorplan check passes all 20 placed checks on the routed
database, with the lanes at 62.4% and 64.1%.

At global route, with the estimated parasitics of the routed guides::

    worst slack max -238.10
    tns max -305762.13

The setup misses are those of run place_1, in the pipelines' arithmetic.
Design area is 39,024 um2 (71% of the core) after routing.

Not checked: where the 103 overflowed GCells lie, extracted parasitics, hold
at FF after routing, the drop on the grid, and the DRC and LVS decks.
