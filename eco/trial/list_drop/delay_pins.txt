# Load pins that the derivation gives a spare buffer ahead of, for hold (scripts/eco_derive.py
# --delay-pins): one 'CELL PIN' a line, in the DEF's names.
#
# eco-sign-4 read hold at FF of +1.99 ps, under the +2 ps floor, on the port path from scan_in[5]
# through input1386 and hold12817 to this scan input. The base reads +2.4 ps on it (signoff-20).
# The change moved the mean clock arrival that the port budgets count from, and with it the
# reference register (u_load.jw_data[91] at 0.1520 ns in the base, a fd_delay register at 0.1516
# ns after the change), so the input's hold budget fell by 0.4 ps. A spare buffer on the path
# adds its delay to this port path alone.
g_pipe1.u_pipe1.u_rsqrt.u_correction.fraction_1\[10\]$_DFF_P_ SI
