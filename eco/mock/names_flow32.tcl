# Names with bus brackets, given without the DEF's escapes: a scan input taken off its net
# and put back on it, which keeps the function and reroutes the net
eco_disconnect {u_nbr.g_pipe[1].slot_hot[15]$_DFF_P_} SI
eco_connect {u_nbr.g_pipe[1].slot_hot[15]$_DFF_P_} SI {_0001_}
