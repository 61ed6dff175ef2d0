flow-5: SRAM clock pins kept from slowing the register tree
===========================================================

After the tree of ``flow-4`` the core registers arrive from 376.1 to 488.3 ps
at SS (the flow's SPEF), though the tree builder left them 18.9 ps apart
(410.2 to 429.1 ps with placement parasitics, before the hook). Nearly every
register sits behind a clock gate in this RTL (23,596 of 24,131), so being
gated is not what makes one late. The late ones sit below a net on which the
clock-tree hook hung a macro's clock pin. That pin loads a net with 25 fF, as
much as some fifty registers, and the hook judged each try by the macro's lead
alone. On ``flow-4``'s tree the gate of the first pipeline's count updates
shares its leaf with the count file's ``rclk``::

  clknet_leaf_92_clk  driver clkbuf_leaf_92_clk  433.1 ps, 3 loads: u_count.u_macro/rclk
  clknet_5_22__f_clk  driver clkbuf_5_22__f_clk  315.5 ps

Its 32 registers arrive at 487 ps. Sign-off's clock check on ``flow-4``
(``signoff-3``) failed on such a register at a port::

  port_skew/func/SS/clk: 0.092874 ns (at most 0.037035), u_nbr.g_pipe[0].count_wstate[25]$_DFF_P_/CLK at 0.4581, mean 0.3652

Each try of the hook now also measures how much later than the tree gave them
the tapped net's loads see the clock. A pin is hung directly only within 2 ps
of that; otherwise the buffered try of least slowdown plus lead error wins,
out of twelve nets rather than six. All 34 pins now hang through buffers of
their own, and the log gives each one's slowdown::

  cts_post: 34 macro clock pins on the register tree, 34 through buffers of their own, 0 leads outside 30.0 to 100.0 ps at SS, 27 slowing the tree by over 2.0 ps

Tries on ``flow-4``'s placement, at the clock-tree stage with placement
parasitics (spread of the 24,131 core registers, WNS after the hook's repair):

=========================================== =========== ========= ======== ======
Hook                                        Spread (ps) Max (ps)  Leads    WNS
                                                                  outside  (ps)
=========================================== =========== ========= ======== ======
``flow-4``'s, by the lead alone             103.2       513.4     3        16.72
5 ps over each net as found, 6 nets         34.5        444.7     1        12.65
2 ps over each net as found, 6 nets         29.2        439.5     0        12.45
2 ps over each net as found, 12 nets        29.5        439.5     0        13.36
2 ps over the tree's arrivals, 6 nets       38.1        448.2     0        5.07
buffer by the tapped net, not the macro     36.6        447.1     8        4.14
2 ps over the tree's arrivals, 12 nets      28.4        438.5     0        15.15
=========================================== =========== ========= ======== ======

``flow-5`` is ``make final`` with the last of these (5 min, the same netlist
as ``flow-4``), and ``signoff-4`` the same sign-off checks as ``signoff-3``
on it (32 min 47 s). All pass but for the stale rows of ``signoff/pending``::

  clocks port_skew/func/SS/clk: 0.017622 ns (at most 0.037035), u_load.port_data[46]$_DFF_P_/CLK at 0.3825, mean 0.3648; 0 of 227 port registers over
  slack setup/func/SS: 0.018529 ns (at least 0)
  slack hold/func/FF: 0.001585 ns (at least 0)

==================================== ================= =================
\                                    flow-4            flow-5
==================================== ================= =================
registers at SS, flow's SPEF (ps)    376.1 to 488.3    377.7 to 416.8
1st to 99th percentile (ps)          381.4 to 445.8    383.0 to 412.4
sign-off clock skew at SS (ps)       107.0             36.8
sign-off port skew at SS (ps)        92.9, fails       17.6
pins through buffers of their own    16 of 34          34 of 34
leads outside 30 to 100 ps           3                 0
hold cells of the hook's repair      12,228            11,561
flow WNS / hold (ps)                 16.50 / 2.10      11.59 / 2.84
sign-off setup / hold (ps)           22.8 / 1.4        18.5 / 1.6
power, of it clock (mW)              159.6, 20.5       159.3, 20.6
==================================== ================= =================

The tree still misses the plan's 30 ps by 7 ps at sign-off. Most of the
remaining spread is the macros' buffers on upper nets: 27 of the 34 taps
slow their net by more than 2 ps, by 11.3 ps at most.

Not checked: the leads at FF (the hook times SS only), and other seeds of the
placement. Small changes of the hook moved the spread between 28 and 38 ps,
so differences of a few ps between the tries above are not a ranking.
