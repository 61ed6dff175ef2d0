# The layout tool's message texts and report lines that the route gate reads

# a name, clock or list in the constraints that matches nothing
set unmatched_message {^\[(WARNING|ERROR) STA-0(101|138|349|351|353|354|361|363|366|471)\]}

# check_setup's head line over its list of unconstrained endpoints
set unconstrained_message {^Warning: There are ([0-9]+) unconstrained endpoints?\.$}

# the detailed router's DRC report: a violation, and the lines under it
set drc_violation {^violation type: }
set drc_detail {^\s+(srcs: |bbox = |comment: )}
