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
