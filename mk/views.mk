# Hand-off views: their post-processing, their checks against the routed block, the timing
# model against flat timing, the committed small views and the IR excerpt

.PHONY: views-small check-views check-model views-commit ir-excerpt

VIEWS_CHECK_DIR := $(BUILD)/views_check
ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
GRID_SOURCES ?= $(FLOW_RESULTS)/power_sources.toml
VIEW_NETLIST ?= $(VIEWS_DIR)/$(TOP).v
VIEW_SPEF ?= $(VIEWS_DIR)/$(TOP).spef
VIEW_GDS ?= $(VIEWS_DIR)/$(TOP).gds
VIEW_CONSTRAINTS ?= $(VIEWS_DIR)/constraints
TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) $(MACRO_LEFS)

# The floorplan's bump array and die
BUMP_PITCH := 50
BUMP_REACH := 25
BUMP_PAD := 20
DIE_SIZE := 204.228 284.040

SMALL_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_die.sdc $(TOP)_die_shift.sdc $(TOP)_bumps.csv
SMALL_VIEW_SCRIPTS := scripts/bump_map.py scripts/view_post.py scripts/die_sdc.tcl

# Small views from the router's abstract and timing models in $(1), written to $(2), with the
# port list of the netlist $(3). The views rule calls it on the flow's results. The die-level
# constraints come as one file for each mode, since the die times shift in a constraint set of
# its own, and a mode switch would leave the functional file to depend on a variable set first.
define small_views
python3 scripts/bump_map.py $(ROUTED_DEF) --pitch $(BUMP_PITCH) --edge-reach $(BUMP_REACH) --pad $(BUMP_PAD) \
  -o $(2)/$(TOP)_bumps.csv
python3 scripts/view_post.py lef $(1)/$(TOP).lef --bumps $(2)/$(TOP)_bumps.csv --tech $(TECH_LEF) -o $(2)/$(TOP).lef
python3 scripts/view_post.py lib $(1)/$(TOP)_slow.lib --corner SS -o $(2)/$(TOP)_slow.lib
python3 scripts/view_post.py lib $(1)/$(TOP)_fast.lib --corner FF -o $(2)/$(TOP)_fast.lib
tclsh scripts/die_sdc.tcl $(FUNC_SDC) $(3) $(2)/$(TOP)_die.sdc functional
tclsh scripts/die_sdc.tcl $(SHIFT_SDC) $(3) $(2)/$(TOP)_die_shift.sdc shift
endef

# The small views again, from the router's views in SMALL_VIEWS_SOURCE, into a folder of our own
SMALL_VIEWS_SOURCE ?= $(VIEWS_DIR)
views-small: $(ROUTED_DEF) $(VIEW_NETLIST) $(SMALL_VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC)
	@mkdir -p $(VIEWS_CHECK_DIR)/views
	$(call small_views,$(SMALL_VIEWS_SOURCE),$(VIEWS_CHECK_DIR)/views,$(VIEW_NETLIST))

# Views under check: those of make views, unless CHECK_VIEWS_DIR names another folder
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_SLOW_LIB ?= $(CHECK_VIEWS_DIR)/$(TOP)_slow.lib
CHECK_FAST_LIB ?= $(CHECK_VIEWS_DIR)/$(TOP)_fast.lib

# timing model against flat timing, one session a corner and a view
MODEL_DIR ?= $(VIEWS_CHECK_DIR)/model
MODEL_TOLERANCE := 5
MODEL_THREADS := 2
MODEL_FLOP := DFFHQNx1_ASAP7_75t_L
MODEL_CLOCK_STAGES := clk=12,pclk=4
MODEL_CSVS := $(foreach corner,SS FF,$(MODEL_DIR)/model_$(corner).csv $(MODEL_DIR)/flat_$(corner).csv)

$(MODEL_DIR)/wrapper.v: $(VIEW_NETLIST) $(CHECK_VIEWS_DIR)/$(TOP)_die.sdc scripts/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/model_wrapper.py $(VIEW_NETLIST) $(CHECK_VIEWS_DIR)/$(TOP)_die.sdc -o $@ \
	  --spef $(MODEL_DIR)/wrapper.spef --clock-stages $(MODEL_CLOCK_STAGES)

model_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
model_view = $(if $(filter SS,$(1)),$(CHECK_SLOW_LIB),$(CHECK_FAST_LIB))

$(MODEL_DIR)/%.csv: $(MODEL_DIR)/wrapper.v $(CHECK_SLOW_LIB) $(CHECK_FAST_LIB) $(VIEW_NETLIST) $(VIEW_SPEF) \
  $(MACRO_VIEWS) scripts/model_accuracy.tcl scripts/die_timing_load.tcl
	MODEL_VIEW=$(word 1,$(subst _, ,$*)) MODEL_CORNER=$(word 2,$(subst _, ,$*)) \
	  MODEL_LIBS="$(call model_libs,$(word 2,$(subst _, ,$*)))" \
	  MODEL_BLOCK_LIB=$(call model_view,$(word 2,$(subst _, ,$*))) \
	  MODEL_BLOCK_NETLIST=$(VIEW_NETLIST) MODEL_BLOCK_SPEF=$(VIEW_SPEF) \
	  MODEL_WRAPPER=$(MODEL_DIR)/wrapper.v MODEL_WRAPPER_SPEF=$(MODEL_DIR)/wrapper.spef \
	  MODEL_DIE_SDC=$(CHECK_VIEWS_DIR)/$(TOP)_die.sdc MODEL_OUTPUT=$@.new \
	  $(LAYOUT_EXE) -exit -no_init -threads $(MODEL_THREADS) scripts/model_accuracy.tcl > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/$*.log; exit 1; }
	mv $@.new $@

check-model: $(MODEL_CSVS) scripts/model_accuracy.py
	python3 scripts/model_accuracy.py --tolerance $(MODEL_TOLERANCE) \
	  $(foreach corner,SS FF,$(corner):$(MODEL_DIR)/model_$(corner).csv:$(MODEL_DIR)/flat_$(corner).csv)

# Hold inside the block under die-side flat timing at FF, against the block's hold floor: the
# views are written one corner a session, so the fast view's arcs are the fast corner's, and
# this shows what the die's flat timing reads inside the block. FLAT_HOLD_FLOOR gives the floor.
FLAT_HOLD_FLOOR ?= 2
FLAT_HOLD_COUNT := 20
FLAT_HOLD_CSV := $(MODEL_DIR)/flat_hold_FF.csv
.PHONY: check-flat-hold check-flat-hold-bad
$(FLAT_HOLD_CSV): $(MODEL_DIR)/wrapper.v $(CHECK_VIEWS_DIR)/$(TOP)_die.sdc $(VIEW_NETLIST) $(VIEW_SPEF) $(MACRO_VIEWS) \
  scripts/flat_hold.tcl scripts/die_timing_load.tcl
	MODEL_CORNER=FF MODEL_LIBS="$(FAST_LIBS)" MODEL_BLOCK_NETLIST=$(VIEW_NETLIST) MODEL_BLOCK_SPEF=$(VIEW_SPEF) \
	  MODEL_WRAPPER=$(MODEL_DIR)/wrapper.v MODEL_WRAPPER_SPEF=$(MODEL_DIR)/wrapper.spef \
	  MODEL_DIE_SDC=$(CHECK_VIEWS_DIR)/$(TOP)_die.sdc MODEL_OUTPUT=$@.new \
	  FLAT_HOLD_FLOOR=$(FLAT_HOLD_FLOOR) FLAT_HOLD_COUNT=$(FLAT_HOLD_COUNT) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(MODEL_THREADS) scripts/flat_hold.tcl > $(@:.csv=.log) 2>&1; \
	  status=$$?; grep '^flat_hold' $(@:.csv=.log) || tail -20 $(@:.csv=.log); \
	  [ $$status -eq 0 ] && grep -q '^flat_hold: PASS' $(@:.csv=.log)
	mv $@.new $@

check-flat-hold: $(FLAT_HOLD_CSV)

# The same run against a floor far above any hold slack must fail.
check-flat-hold-bad: $(MODEL_DIR)/wrapper.v
	if $(MAKE) --no-print-directory $(MODEL_DIR)/flat_hold_bad.csv FLAT_HOLD_FLOOR=1000 \
	  FLAT_HOLD_CSV=$(MODEL_DIR)/flat_hold_bad.csv; then \
	  echo "check-flat-hold-bad: the run passed a floor of 1000 ps"; exit 1; \
	else \
	  echo "check-flat-hold-bad: the run failed at a floor of 1000 ps, as it must"; \
	fi

# views against the routed block; the Liberty check reads the flat arrivals of check-model
check-views: $(addprefix $(CHECK_VIEWS_DIR)/,$(SMALL_VIEWS)) $(ROUTED_DEF) $(GRID_SOURCES) $(VIEW_GDS) \
  $(MODEL_DIR)/flat_SS.csv $(MODEL_DIR)/flat_FF.csv scripts/check_views.tcl scripts/check_views.py
	VIEW_LEF=$(CHECK_VIEWS_DIR)/$(TOP).lef ROUTED_DEF=$(ROUTED_DEF) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  VIEW_DIE="$(DIE_SIZE)" openroad -exit -no_init -no_splash -threads 4 scripts/check_views.tcl \
	  > $(VIEWS_CHECK_DIR)/check_views_lef.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)|^check_views' \
	  $(VIEWS_CHECK_DIR)/check_views_lef.log || tail -20 $(VIEWS_CHECK_DIR)/check_views_lef.log; \
	python3 scripts/check_views.py --lef $(CHECK_VIEWS_DIR)/$(TOP).lef --def $(ROUTED_DEF) \
	  --tech-lefs $(TECH_LEF) $(CELL_LEFS) --sources signoff/$(TOP).sources.toml \
	  --grid-sources $(GRID_SOURCES) --bumps $(CHECK_VIEWS_DIR)/$(TOP)_bumps.csv \
	  --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --slow-lib $(CHECK_SLOW_LIB) --fast-lib $(CHECK_FAST_LIB) \
	  --kit-slow $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib \
	  --kit-fast $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_FF_nldm_220123.lib \
	  --flat-slow $(MODEL_DIR)/flat_SS.csv --flat-fast $(MODEL_DIR)/flat_FF.csv --flop $(MODEL_FLOP)/D \
	  --derate 1.05 --tolerance $(MODEL_TOLERANCE) --die-sdc $(CHECK_VIEWS_DIR)/$(TOP)_die.sdc \
	  --limits signoff/$(TOP).limits.toml --design design.json --gds $(VIEW_GDS) --netlist $(VIEW_NETLIST) \
	  --copies $(VIEW_GDS)=$(FLOW_RESULTS)/6_final.gds $(VIEW_NETLIST)=$(FLOW_RESULTS)/6_final.v \
	  $(VIEW_SPEF)=$(FLOW_RESULTS)/6_final.spef \
	  $(foreach sdc,$(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC),$(VIEW_CONSTRAINTS)/$(notdir $(sdc))=$(sdc)) || status=1; \
	exit $$status

# Spare-cell view of the final layout, for the die team's ECOs; name the layout run
SPARE_VIEW := views/$(TOP)_spares.csv
SPARE_VIEW_LAYOUT ?= flow-42
.PHONY: spare-view check-spare-view check-spare-view-bad
spare-view: scripts/spare_view.py
	$(call need_file,$(ROUTED_DEF),spare-view)
	python3 scripts/spare_view.py $(ROUTED_DEF) --layout $(SPARE_VIEW_LAYOUT) -o $(SPARE_VIEW)

check-spare-view: scripts/check_spare_view.py
	$(call need_file,$(ROUTED_DEF),check-spare-view)
	python3 scripts/check_spare_view.py $(SPARE_VIEW) $(ROUTED_DEF)

# The check on a copy of the view with the first spare flop one site to the east and the last
# row dropped must fail.
check-spare-view-bad: scripts/check_spare_view.py
	@mkdir -p $(VIEWS_CHECK_DIR)
	awk -F, 'BEGIN { OFS = "," } $$2 == "flop" && !moved { $$4 = sprintf("%.3f", $$4 + 0.054); moved = 1 } { print }' \
	  $(SPARE_VIEW) | sed '$$d' > $(VIEWS_CHECK_DIR)/spares_bad.csv
	if python3 scripts/check_spare_view.py $(VIEWS_CHECK_DIR)/spares_bad.csv $(ROUTED_DEF); then \
	  echo "check-spare-view-bad: the bad copy passed"; exit 1; \
	else \
	  echo "check-spare-view-bad: the bad copy failed, as it must"; \
	fi

# Copy the small views into views/ for a commit, after make views on the signed-off layout
VIEWS_COMMIT_SOURCE ?= $(VIEWS_DIR)
views-commit: $(addprefix $(VIEWS_COMMIT_SOURCE)/,$(SMALL_VIEWS))
	@mkdir -p views
	cp $^ views/

# IR excerpt from the last whole sign-off run; name that run, its layout and commit
IR_RUN ?= signoff-18
IR_LAYOUT ?= flow-32
IR_COMMIT ?= f1634f5
IR_EXCERPT := runs/ir_peak.rst
# Power and drop runs at SS and FF of the same layout (make signoff-corners), and release 1.0's
# worst drop at each corner, from its whole run and its corner runs
IR_CORNER_RUNS ?= SS:power-ss-4:$(BUILD)/signoff_corners/$(TOP)_ss/report.json \
  FF:power-ff-4:$(BUILD)/signoff_corners/$(TOP)_ff/report.json
IR_REFERENCE ?= SS:power-ss-1:1.94:2.23 TT:signoff-13:1.83:2.07 FF:power-ff-1:1.95:2.20
ir-excerpt: scripts/ir_excerpt.py scripts/ir_map.py
	python3 scripts/ir_excerpt.py $(BUILD)/signoff/$(TOP)/ir --report $(BUILD)/signoff/$(TOP)/report.json \
	  --run $(IR_RUN) --layout $(IR_LAYOUT) --commit $(IR_COMMIT) -o $(IR_EXCERPT) \
	  $(addprefix --corner ,$(IR_CORNER_RUNS)) \
	  $(addprefix --reference ,$(IR_REFERENCE))

# Die-level constraints of both modes, each sourced in OpenSTA on a die of two instances of the
# block's slow view, with the port budgets off and on. It reads the committed views unless
# DIE_SDC_DIR names other ones, so that CI can run it without a layout.
DIE_SDC_DIR ?= views
DIE_SDC_CHECK_DIR := $(BUILD)/die_sdc_check
DIE_SDC_INPUTS := scripts/check_die_sdc.tcl tests/die_sdc/fpe_die.v
.PHONY: check-die-sdc check-die-sdc-bad

# one session: mode, die SDC, budgets (0 or 1), log
die_sdc_session = DIE_MODE=$(1) DIE_SDC=$(2) DIE_BUDGETS=$(3) DIE_NETLIST=tests/die_sdc/fpe_die.v \
  DIE_LIBS="$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib $(DIE_SDC_DIR)/$(TOP)_slow.lib" \
  $(STA_EXE) -no_init -no_splash -exit -threads 1 scripts/check_die_sdc.tcl > $(4) 2>&1

check-die-sdc: $(DIE_SDC_INPUTS)
	@mkdir -p $(DIE_SDC_CHECK_DIR)
	@status=0; \
	for entry in functional:$(TOP)_die.sdc shift:$(TOP)_die_shift.sdc; do \
	  mode=$${entry%%:*}; \
	  for budgets in 0 1; do \
	    log=$(DIE_SDC_CHECK_DIR)/$${mode}_$$budgets.log; \
	    $(call die_sdc_session,$$mode,$(DIE_SDC_DIR)/$${entry#*:},$$budgets,$$log) || status=1; \
	    grep '^check_die_sdc' $$log || { tail -5 $$log; status=1; }; \
	    grep -q ': PASS$$' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# The same test on bad inputs, each of which must fail with its reason: the two modes' files
# swapped, and the functional file with a pin that the block does not have.
check-die-sdc-bad: $(DIE_SDC_INPUTS)
	@mkdir -p $(DIE_SDC_CHECK_DIR)
	sed 's/{rst_n presetn}/{rst_n preset_n}/' $(DIE_SDC_DIR)/$(TOP)_die.sdc > $(DIE_SDC_CHECK_DIR)/bad_pin.sdc
	@status=0; \
	for entry in shift:$(DIE_SDC_DIR)/$(TOP)_die.sdc functional:$(DIE_SDC_DIR)/$(TOP)_die_shift.sdc \
	  functional:$(DIE_SDC_CHECK_DIR)/bad_pin.sdc; do \
	  log=$(DIE_SDC_CHECK_DIR)/bad_$$(basename $${entry#*:} .sdc)_$${entry%%:*}.log; \
	  if $(call die_sdc_session,$${entry%%:*},$${entry#*:},1,$$log); then \
	    echo "check-die-sdc-bad: $$entry passed"; status=1; \
	  elif grep ': FAIL ' $$log | head -2 | grep .; then \
	    echo "check-die-sdc-bad: $$entry failed, as it must"; \
	  else \
	    echo "check-die-sdc-bad: $$entry stopped without a verdict"; tail -5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status
