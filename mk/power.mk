# Power after the clock tree and after global route

# POWER_RESULTS may name another build's results folder, with POWER_DIR a folder of its own.
POWER_RESULTS ?= $(FLOW_RESULTS)
POWER_DIR ?= $(BUILD)/power_step
POWER_CORNER := TT
POWER_THREADS ?= 4
POWER_LIMITS := signoff/ripple_fpe.limits.toml

.PHONY: power-cts power-grt

# SRAM power per macro, as "name mW" pairs
POWER_MACRO_MW = python3 -c 'import sys, tomllib; \
  figures = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]; \
  print(" ".join("%s %s" % (name, mw) for name, mw in figures.items()))' $(POWER_LIMITS)

# netlist of the stage, its peak-window activity, then power on the stage's own wires
define STAGE_POWER
@mkdir -p $(POWER_DIR)/$(1)
@test -s $(POWER_RESULTS)/$(2).odb || { echo "power-$(1): FAIL, no $(POWER_RESULTS)/$(2).odb"; exit 1; }
echo 'read_db $(POWER_RESULTS)/$(2).odb; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(abspath $(POWER_DIR)/$(1))/$(2).v' \
  > $(POWER_DIR)/$(1)/write_netlist.tcl
$(DEF_CMD) $(POWER_DIR)/$(1)/write_netlist.tcl > $(POWER_DIR)/$(1)/write_netlist.log 2>&1
WINDOW=peak NETLIST=$(abspath $(POWER_DIR)/$(1))/$(2).v ACTIVITY_BUILD=$(abspath $(POWER_DIR)/$(1)) \
  SIM_THREADS=$(POWER_THREADS) tools/workload_activity.sh
macro_mw=$$($(POWER_MACRO_MW)) || { echo "power-$(1): FAIL, no SRAM power in $(POWER_LIMITS)"; exit 1; }; \
  POWER_STAGE=$(1) POWER_DB=$(POWER_RESULTS)/$(2).odb POWER_SDC=$(FUNC_SDC) POWER_SCOPE=ripple_fpe_tb/dut \
  POWER_SAIF=$(POWER_DIR)/$(1)/peak.saif POWER_WINDOW=$(POWER_DIR)/$(1)/window.txt \
  POWER_LIBS="$(call kit_libs,$(POWER_CORNER)) $(MACRO_VIEWS)" POWER_CORNER=$(POWER_CORNER) \
  POWER_MACRO_MW="$$macro_mw" POWER_PARASITICS=flow/parasitics.tcl PLATFORM_DIR=$(ASAP7) \
  POWER_REPORT_DIR=$(POWER_DIR)/$(1) $(LAYOUT_EXE) -exit -no_init -threads $(POWER_THREADS) scripts/stage_power.tcl \
  > $(POWER_DIR)/$(1)/stage_power.log 2>&1; status=$$?; \
  grep -E '^(FAIL|Power at|  internal|  clock |stage_power:|Activity|  (clk|pclk) |Nets:|Wires:)' \
  $(POWER_DIR)/$(1)/stage_power.log; test $$status -eq 0
endef

power-cts: $(MACRO_VIEWS)
	$(call STAGE_POWER,cts,4_cts)

power-grt: $(MACRO_VIEWS)
	$(call STAGE_POWER,grt,5_1_grt)
