# ECO stage on the routed database

# The router's output stays as 5_3_fillcell.odb, so that the ECO never reads its own result.
# ECO_INPUT, ECO_DIR, ECO_OUTPUT and ECO_SDC may name copies elsewhere.
ECO_INPUT ?= $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_DIR ?= $(FLOW_RESULTS)
ECO_OUTPUT ?= $(ECO_DIR)/5_4_eco.odb
ECO_SDC ?= $(CURDIR)/$(FUNC_SDC)
ECO_SCRIPT := flow/eco.tcl
ECO_THREADS := 4
ECO_ROUNDS ?= 3

# settings of the flow that the ECO repeats, as the flow itself assigns them
ECO_FLOW_VARS := FILL_CELLS DONT_USE_CELLS HOLD_SLACK_MARGIN ECO_HOLD_MARGIN SETUP_SLACK_MARGIN ECO_SETUP_MARGIN SLEW_MARGIN CAP_MARGIN \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

ECO_ENV = ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_OUTPUT=$(abspath $(ECO_OUTPUT)) \
  ECO_SDC=$(abspath $(ECO_SDC)) SCAN_EN_FREE=1 DONT_USE="$$DONT_USE_CELLS" \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(ASAP7) \
  RCX_RULES=$(ASAP7)/rcx_patterns.rules ECO_ROUNDS=$(ECO_ROUNDS) \
  LAYOUT_MESSAGES=$(CURDIR)/tools/layout_messages.tcl ECO_TOOL_OPTIONS=$(CURDIR)/tools/eco_options.tcl

.PHONY: eco
eco: $(ECO_OUTPUT)

# The stamp hashes the stage's scripts, constraints and settings, so that the ECO is redone on
# a change of their content and not of their dates.
ECO_STAMP := $(ECO_DIR)/5_4_eco_inputs.sha
$(ECO_STAMP): FORCE
	$(call write_stamp,$(ECO_SCRIPT) flow/parasitics.tcl flow/clock_balance.tcl scripts/report_clocks.tcl tools/eco_options.tcl tools/layout_messages.tcl $(ECO_SDC) $(COMMON_SDC) $(FLOW_CONFIG),$(ECO_ROUNDS) $(ECO_THREADS))

$(ECO_OUTPUT): $(ECO_INPUT) $(ECO_STAMP) $(MACRO_VIEWS)
	@mkdir -p $(@D)
	@$(ORFS) $(addprefix print-,$(ECO_FLOW_VARS)) | \
	  sed -n 's/^\([A-Z_]*\): *\(.*\)$$/export \1="\2"/p' > $(basename $@)_flow.sh
	test $$(grep -c . $(basename $@)_flow.sh) -eq $(words $(ECO_FLOW_VARS))
	. $(basename $@)_flow.sh && $(ECO_ENV) $(DEF_CMD) -threads $(ECO_THREADS) $(ECO_SCRIPT) \
	  > $(basename $@).log 2>&1; status=$$?; \
	  grep '^eco: ' $(basename $@).log || tail -20 $(basename $@).log; test $$status -eq 0
