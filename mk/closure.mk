# Hold buffers of the final layout by class, and hold slack by class and corner, before
# repair (the tree as built) and on the final layout's extracted parasitics
HOLD_REPORT = $(REPORTS_DIR)/hold.rpt
HOLD_ENV = HOLD_SDC=$(FUNC_SDC) HOLD_PARASITICS=flow/parasitics.tcl PLATFORM_DIR=$(ASAP7) SCAN_EN_FREE=1 HOLD_MARGIN=5

.PHONY: hold-report
hold-report: $(FLOW_RESULTS)/6_final.gds $(MACRO_VIEWS)
	@mkdir -p $(REPORTS_DIR)
	HOLD_DB=$(FLOW_RESULTS)/6_final.odb $(LAYOUT_EXE) -exit -no_init -threads 2 scripts/hold_buffers.tcl > $(REPORTS_DIR)/hold_buffers.log 2>&1
	for corner in SS TT FF; do \
	  HOLD_DB=$(FLOW_RESULTS)/4_1_cts_unrepaired.odb HOLD_LIBS="$(call kit_libs,$${corner}) $(MACRO_VIEWS)" HOLD_CORNER=$$corner \
	    $(HOLD_ENV) $(LAYOUT_EXE) -exit -no_init -threads 2 scripts/hold_endpoints.tcl > $(REPORTS_DIR)/hold_unrepaired_$$corner.log 2>&1 & \
	  HOLD_DB=$(FLOW_RESULTS)/6_final.odb HOLD_SPEF=$(FLOW_RESULTS)/6_final.spef HOLD_LIBS="$(call kit_libs,$${corner}) $(MACRO_VIEWS)" \
	    HOLD_CORNER=$$corner $(HOLD_ENV) $(LAYOUT_EXE) -exit -no_init -threads 2 scripts/hold_endpoints.tcl > $(REPORTS_DIR)/hold_final_$$corner.log 2>&1 & \
	done; wait
	{ echo "Hold buffers of $(FLOW_RESULTS)/6_final.odb by the class of path they repair"; \
	  grep '^hold_buffers:' $(REPORTS_DIR)/hold_buffers.log; \
	  for corner in SS TT FF; do echo; echo "Endpoints by class at $$corner, the tree as built before repair, placement estimates, ps"; \
	    grep '^hold_endpoints' $(REPORTS_DIR)/hold_unrepaired_$$corner.log; done; \
	  for corner in SS TT FF; do echo; echo "Endpoints by class at $$corner, final layout, extracted parasitics, ps"; \
	    grep '^hold_endpoints' $(REPORTS_DIR)/hold_final_$$corner.log; done; } > $(HOLD_REPORT)
	test $$(grep -c '^hold_endpoints' $(HOLD_REPORT)) -ge 36 || { echo "hold-report: a corner's report is missing"; exit 1; }
	grep -q '^hold_buffers: total' $(HOLD_REPORT) || { echo "hold-report: no buffer count"; exit 1; }
	cat $(HOLD_REPORT)

# Setup slack of every endpoint at SS by unit and kind of path, and the worst paths' clock
# arrivals with and without the derates, on the global route's estimate by default
PROFILE_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
PROFILE_SOURCE ?= grt
PROFILE_OUT := $(REPORTS_DIR)/setup_profile

.PHONY: setup-profile
setup-profile: $(MACRO_VIEWS)
	@mkdir -p $(REPORTS_DIR)
	@test -s $(PROFILE_DB) || { echo "setup-profile: FAILED, no database $(PROFILE_DB)"; exit 1; }
	PROFILE_DB=$(PROFILE_DB) PROFILE_SOURCE=$(PROFILE_SOURCE) PROFILE_LIBS="$(SLOW_LIBS)" PROFILE_SDC=$(FUNC_SDC) \
	  PROFILE_PARASITICS=flow/parasitics.tcl PLATFORM_DIR=$(ASAP7) PROFILE_OUT=$(PROFILE_OUT).txt PROFILE_WORST=20 \
	  $(LAYOUT_EXE) -exit -no_init -threads 4 scripts/setup_profile.tcl > $(PROFILE_OUT).log 2>&1 || \
	  { tail -20 $(PROFILE_OUT).log; exit 1; }
	python3 scripts/setup_profile_report.py $(PROFILE_OUT).txt -o $(PROFILE_OUT).rst
	cat $(PROFILE_OUT).rst
