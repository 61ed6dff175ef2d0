# Integration notes and idle power

# These read the final layout, its views and the last sign-off run where they lie, and never
# rebuild them: a missing or unreadable input fails the target.
DOCS_DIR := $(BUILD)/docs
IDLE_DIR := $(DOCS_DIR)/idle
IDLE_CORNER := TT
STA_EXE ?= sta

.PHONY: idle-power integration-notes

# idle power of the final netlist, over the workload run's idle window
idle-power: $(MACRO_VIEWS)
	IDLE_BUILD=$(CURDIR)/$(IDLE_DIR) NETLIST=$(FLOW_RESULTS)/6_final.v tools/idle_activity.sh
	IDLE_NETLIST=$(FLOW_RESULTS)/6_final.v IDLE_SPEF=$(FLOW_RESULTS)/6_final.spef IDLE_SDC=$(FUNC_SDC) \
	  IDLE_SAIF=$(IDLE_DIR)/idle.saif IDLE_WINDOW=$(IDLE_DIR)/window.txt IDLE_SCOPE=ripple_fpe_tb/dut \
	  IDLE_LIBS="$(call kit_libs,$(IDLE_CORNER)) $(MACRO_VIEWS)" IDLE_CORNER=$(IDLE_CORNER) \
	  IDLE_REPORT_DIR=$(IDLE_DIR) $(STA_EXE) -threads 4 -exit -no_init -no_splash scripts/idle_power.tcl \
	  > $(IDLE_DIR)/idle_power.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|idle power|idle_power:|Activity|  (clk|pclk) |Nets:|SRAM)' $(IDLE_DIR)/idle_power.log; test $$status -eq 0

# Generated parts of the integration notes. Name the layout, its commit and the sign-off run
# that the build folder holds, as the runs table names them.
NOTES_LAYOUT ?= flow-42
NOTES_COMMIT ?= e3609bd
NOTES_SIGNOFF ?= signoff-32

integration-notes:
	python3 scripts/integration_figures.py --layout $(NOTES_LAYOUT) --commit $(NOTES_COMMIT) \
	  --signoff $(NOTES_SIGNOFF) --results $(FLOW_RESULTS) --lef $(VIEWS_DIR)/$(TOP).lef \
	  --report $(BUILD)/signoff/$(TOP)/report.json --clocks $(BUILD)/reports/clocks.rpt \
	  --idle $(IDLE_DIR)/idle_power.txt --scan-log $(BUILD)/sim/scan/scan_shift.log \
	  --scan-chains $(BUILD)/sim/scan/chains.txt --out doc/generated --pin-map views/$(TOP)_pins.csv
	cd doc && python3 -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), \
	  source_path=sys.argv[1], settings_overrides={'report_level': 2, 'halt_level': 2})" integration.rst
