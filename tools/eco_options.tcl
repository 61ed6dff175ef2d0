# The layout tool's own options that the ECO stage gives its repairs and its extraction

# Repairs move no cell that is already placed.
set eco_setup_options {-skip_cell_moves}

# Hold repair pads only the ends under the margin. By default it also keeps slack in hand at
# ends that meet it, which on the damaged copy of the ECO stage's run record took 1,956
# buffers where 42 served.
set eco_hold_options {-skip_cell_moves -hold_missed_only}

# An extraction that meets an open or a short keeps no parasitics unless it is told to.
set eco_faulty_extraction {-allow_connection_faults}
