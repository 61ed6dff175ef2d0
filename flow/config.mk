# Layout settings of ripple_fpe for OpenROAD-flow-scripts

LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME     = ripple_fpe
export DESIGN_NICKNAME = ripple_fpe
export PLATFORM        = asap7

# Timing at the slow corner by default
export CORNER ?= WC

# Memories
FPE_MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
export ADDITIONAL_LEFS += $(foreach macro,$(FPE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS ?= $(foreach macro,$(FPE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY ?= fake.*

# Floorplan
# Outline, fixed at RTL freeze (derived in the floorplan description, Outline)
export DIE_AREA  = 0 0 204.228 284.040
export CORE_AREA = 2.160 2.160 202.068 281.880

export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL             = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LAYOUT_DIR)/bumps.tcl

# Parasitic estimates, clock wires and the power layers
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/parasitics.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(LAYOUT_DIR)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL          = $(LAYOUT_DIR)/spares.tcl
export PRE_IO_PLACEMENT_TCL          = $(LAYOUT_DIR)/pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_DENSITY         ?= 0.62
export GPL_TIMING_DRIVEN     ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Clock tree
# The tree builder spends skew on data paths unless bounded. Its bound is set under the
# 30 ps target at SS, since the routed tree spread 7 ps more than the builder's estimate.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 20 -may_skew 0 -useful_skew 0
export PRE_CTS_TCL            = $(LAYOUT_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(LAYOUT_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 0 ps on the estimates. Against extraction they err by under 5 ps at
# the 99th percentile, either way, so the ECO stage after routing repairs the rest on each
# corner's extracted parasitics, as sign-off times them.
export HOLD_SLACK_MARGIN      = 0

# The ECO stage repairs hold to 5.5 ps on its own extraction. It read the ten worst hold ends
# at FF 1.2 to 2.5 ps better than sign-off in run slack-1, and flow-41's worst at least 2.7 ps
# better (4.64 ps against 1.9), so that sign-off keeps about 2 ps.
export ECO_HOLD_MARGIN        = 5.5

# It repairs setup to 12 ps on its own extraction, which reads the worst setup at SS 3.3 to
# 6.3 ps below sign-off (flow-25 8.3 against 14.6 ps, flow-34 11.98 against 15.3 ps), so that
# sign-off keeps the 8 ps floor at 689.7 ps with room for a later ECO, and CI's route gate,
# which fails on any negative slack of this extraction, has 12 ps.
export ECO_SETUP_MARGIN       = 12

# Routing: signals on M1 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
