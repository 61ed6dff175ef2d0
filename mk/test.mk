# Test hand-off: chain definition, capture test and random-pattern testability

TEST_DIR := $(BUILD)/test_handoff
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_DEF_BUILD := $(TEST_DIR)/ripple_fpe_scan.stil
SCAN_DEF_VIEW := views/ripple_fpe_scan.stil
SCAN_DEF ?= $(SCAN_DEF_BUILD)
CAPTURE_REFERENCE ?= $(CURDIR)/$(SYNTH_DIR)/$(TOP).v
CAPTURE_PATTERNS ?= 8
TESTABILITY_NETLIST ?= $(FLOW_RESULTS)/6_final.v
TESTABILITY_EXCERPT := runs/testability.txt
# Name the layout run and commit of the netlist, as the runs table names them.
TESTABILITY_LAYOUT ?= flow-42
TESTABILITY_COMMIT ?= b1f04b8

.PHONY: scan-def scan-def-view scan-capture scan-capture-bad testability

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

# capture test against the synthesized netlist, through the definition
scan-capture: $(if $(filter $(SCAN_DEF_BUILD),$(SCAN_DEF)),scan-def)
	$(call need_file,$(CAPTURE_REFERENCE),scan-capture)
	NETLIST=$(abspath $(SCAN_NETLIST)) REFERENCE=$(abspath $(CAPTURE_REFERENCE)) DEFINITION=$(abspath $(SCAN_DEF)) \
	  CAPTURE_BUILD=$(abspath $(TEST_DIR))/capture PATTERNS=$(CAPTURE_PATTERNS) tools/scan_capture.sh

# The same test on two bad copies of the netlist, through the good definition: each run must fail.
scan-capture-bad: scan-def
	status=0; \
	for fault in swap shift-held; do \
	  python3 tests/capture/bad_netlist.py $(SCAN_NETLIST) $(SCAN_DEF_BUILD) --fault $$fault -o $(TEST_DIR)/bad_$$fault.v || exit 1; \
	  if NETLIST=$(abspath $(TEST_DIR))/bad_$$fault.v REFERENCE=$(abspath $(CAPTURE_REFERENCE)) \
	    DEFINITION=$(abspath $(SCAN_DEF_BUILD)) CAPTURE_BUILD=$(abspath $(TEST_DIR))/capture_$$fault \
	    PATTERNS=$(CAPTURE_PATTERNS) tools/scan_capture.sh; then \
	    echo "scan-capture-bad: the $$fault netlist passed"; status=1; \
	  else \
	    echo "scan-capture-bad: the $$fault netlist failed, as it must"; \
	  fi; \
	done; \
	exit $$status

# COP over the capture logic, after its own self-check. The cells' functions come from the kit's
# Liberty, and the macros' pins from their own views.
COP_LIBS = $(call kit_libs,TT) $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
# The chain definition of the same netlist tells COP which flops the chains observe.
COP_ENV := OPENBLAS_NUM_THREADS=4 OMP_NUM_THREADS=4
TESTABILITY_DEF := $(TEST_DIR)/testability_scan.stil
testability:
	$(call need_file,$(TESTABILITY_NETLIST),testability)
	@mkdir -p $(TEST_DIR)
	$(COP_ENV) python3 scripts/cop.py --self-check $(COP_LIBS)
	python3 scripts/scan_chains.py $(TESTABILITY_NETLIST) -o $(TESTABILITY_DEF) | tail -1
	$(COP_ENV) python3 scripts/cop.py $(TESTABILITY_NETLIST) $(COP_LIBS) --definition $(TESTABILITY_DEF) \
	  --layout "layout $(TESTABILITY_LAYOUT), commit $(TESTABILITY_COMMIT)" \
	  --report $(TEST_DIR)/testability.rpt --excerpt $(TESTABILITY_EXCERPT)
