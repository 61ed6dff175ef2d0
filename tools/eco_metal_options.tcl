# The layout tool's own options and report lines for the metal-only ECO stage

# Antenna faults of the rerouted nets are cured with metal alone, since the stage may add
# no cell, and the route is made without timing, which the stage does not load.
set eco_metal_route_options {-bridge_antennas -no_timing}

# sources of a violation in the router's report
set drc_sources {^\s+srcs: (.*)$}
