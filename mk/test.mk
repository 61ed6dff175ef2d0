# Test hand-off: chain definition

TEST_DIR := $(BUILD)/test_handoff
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_DEF_BUILD := $(TEST_DIR)/ripple_fpe_scan.stil
SCAN_DEF_VIEW := views/ripple_fpe_scan.stil

.PHONY: scan-def scan-def-view

# The layout's files are read, never made here, so that none of these targets starts the flow.
need_file = @test -s $(1) || { echo "$(2): FAIL, no file $(1)"; exit 1; }

# chain definition
scan-def:
	$(call need_file,$(SCAN_NETLIST),scan-def)
	@mkdir -p $(TEST_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) -o $(SCAN_DEF_BUILD)

scan-def-view: scan-def
	@mkdir -p $(dir $(SCAN_DEF_VIEW))
	cp $(SCAN_DEF_BUILD) $(SCAN_DEF_VIEW)
