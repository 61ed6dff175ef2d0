# Metal-only ECO on a released routed layout

ECO_NAME ?= metal
ECO_BASE_DEF ?= $(FLOW_RESULTS)/6_final.def
ECO_BASE_SDC ?= $(dir $(ECO_BASE_DEF))6_final.sdc
ECO_BASE_NETLIST ?= $(dir $(ECO_BASE_DEF))6_final.v
ECO_BASE_GDS ?=
ECO_CHANGES ?=
ECO_METAL_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_METAL_THREADS := 4

# The stage's report, eco_metal.rpt, is written last: a folder without it holds a failed run.

# settings of the flow that the stage repeats, as the flow itself assigns them
ECO_METAL_FLOW_VARS := TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES \
  PLATFORM_DIR KLAYOUT_TECH_FILE GDSOAS_FILES GDS_ALLOW_EMPTY

# M8, M9 and the vias to them carry the supply alone, and V0 lies in the cells.
ECO_METAL_FROZEN := V0,V7,M8,V8,M9

ECO_METAL_ENV = ECO_TOOL_OPTIONS=$(CURDIR)/tools/eco_metal_options.tcl LAYOUT_MESSAGES=$(CURDIR)/tools/layout_messages.tcl

# Checks of a final DEF: the changed nets' wiring and the rules, which also write the
# netlist and SPEF, then cells, ports, special nets and held nets against the base. Both
# run, so that a failing DEF shows every fault.
define ECO_METAL_CHECKS
@. $(ECO_METAL_DIR)/flow.sh && ECO_DEF=$(abspath $(ECO_METAL_DIR))/6_final.def \
  ECO_CHANGED=$(abspath $(ECO_METAL_DIR))/changed_nets.txt ECO_BASE_DRC=$(abspath $(ECO_METAL_DIR))/base_drc.rpt \
  ECO_DRC=$(abspath $(ECO_METAL_DIR))/6_final_drc.rpt ECO_NETLIST=$(abspath $(ECO_METAL_DIR))/6_final.v \
  ECO_SPEF=$(abspath $(ECO_METAL_DIR))/6_final.spef ECO_LIBS="$(SLOW_LIBS)" $(ECO_METAL_ENV) \
  $(DEF_CMD) -threads $(ECO_METAL_THREADS) flow/eco_metal_outputs.tcl > $(ECO_METAL_DIR)/outputs.log 2>&1; layout=$$?; \
  grep '^eco_metal: ' $(ECO_METAL_DIR)/outputs.log || tail -20 $(ECO_METAL_DIR)/outputs.log; \
  if grep -E '$(ECO_METAL_LOG_FAULTS)' $(ECO_METAL_DIR)/outputs.log; then \
    echo "eco-metal: FAILED, the rule check reports the faults above"; layout=1; fi; \
  python3 scripts/eco_metal_compare.py --base $(ECO_BASE_DEF) --result $(ECO_METAL_DIR)/6_final.def \
    --changed $(ECO_METAL_DIR)/changed_nets.txt --report $(ECO_METAL_DIR)/compare.rpt \
    $(if $(wildcard $(ECO_BASE_NETLIST)),--base-netlist $(ECO_BASE_NETLIST) --netlist $(ECO_METAL_DIR)/6_final.v); \
  compare=$$?; test $$layout -eq 0 -a $$compare -eq 0
endef

.PHONY: eco-metal eco-metal-check eco-metal-gds-diff
eco-metal:
	@test -n "$(ECO_CHANGES)" || { echo "eco-metal: FAILED, give the change list as ECO_CHANGES"; exit 1; }
	@for file in $(ECO_CHANGES) $(ECO_BASE_DEF) $(ECO_BASE_SDC); do \
	  test -s $$file || { echo "eco-metal: FAILED, no file $$file"; exit 1; }; done
	rm -rf $(ECO_METAL_DIR)
	mkdir -p $(ECO_METAL_DIR)
	@echo $$(date +%s) > $(ECO_METAL_DIR)/started
	@$(ORFS) $(addprefix print-,$(ECO_METAL_FLOW_VARS)) | \
	  sed -n 's/^\([A-Z_]*\): *\(.*\)$$/export \1="\2"/p' > $(ECO_METAL_DIR)/flow.sh
	test $$(grep -c . $(ECO_METAL_DIR)/flow.sh) -eq $(words $(ECO_METAL_FLOW_VARS))

# change list, held wires and the route of the changed nets
	. $(ECO_METAL_DIR)/flow.sh && ECO_BASE_DEF=$(abspath $(ECO_BASE_DEF)) ECO_CHANGES=$(abspath $(ECO_CHANGES)) \
	  ECO_DIR=$(abspath $(ECO_METAL_DIR)) $(ECO_METAL_ENV) $(DEF_CMD) -threads $(ECO_METAL_THREADS) flow/eco_metal.tcl \
	  > $(ECO_METAL_DIR)/route.log 2>&1; status=$$?; \
	  grep '^eco_metal: ' $(ECO_METAL_DIR)/route.log || tail -20 $(ECO_METAL_DIR)/route.log; test $$status -eq 0

# their wiring into the patched DEF
	python3 scripts/eco_metal_splice.py --patched $(ECO_METAL_DIR)/patched.def --scratch $(ECO_METAL_DIR)/scratch.def \
	  --changed $(ECO_METAL_DIR)/changed_nets.txt --output $(ECO_METAL_DIR)/6_final.def

	$(ECO_METAL_CHECKS)
	cp $(ECO_BASE_SDC) $(ECO_METAL_DIR)/6_final.sdc

# GDS with the cells, as the flow's final stage merges it. KLayout finds the LEFs of the
# .lyt relative to the DEF's folder, so the .lyt is written for this folder.
	. $(ECO_METAL_DIR)/flow.sh && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$KLAYOUT_TECH_FILE \
	  --output $(ECO_METAL_DIR)/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --reference-dir $(ECO_METAL_DIR) --map-files $(wildcard $(ASAP7)/*map)
	. $(ECO_METAL_DIR)/flow.sh && klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_METAL_DIR)/6_final.def \
	  -rd in_files="$$GDSOAS_FILES" -rd seal_file= -rd out_file=$(ECO_METAL_DIR)/6_final.gds \
	  -rd tech_file=$(ECO_METAL_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_METAL_DIR)/merge.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/merge.log; exit 1; }
	@! grep -E -m 5 'Invalid via name|not found in LEF|Cannot determine|\[ERROR\]' $(ECO_METAL_DIR)/merge.log || \
	  { echo "eco-metal: FAILED, the GDS merge reports the lines above"; exit 1; }

	{ echo "base $(ECO_BASE_DEF)"; echo "changes $(ECO_CHANGES)"; \
	  grep -h '^eco_metal: ' $(ECO_METAL_DIR)/route.log $(ECO_METAL_DIR)/outputs.log; cat $(ECO_METAL_DIR)/compare.rpt; \
	  echo "stage time $$(( $$(date +%s) - $$(cat $(ECO_METAL_DIR)/started) )) s"; } > $(ECO_METAL_DIR)/eco_metal.rpt
	tail -1 $(ECO_METAL_DIR)/eco_metal.rpt
	$(MAKE) --no-print-directory eco-spef-check ECO_SPEF_DIR=$(ECO_METAL_DIR) ECO_BASE_DEF=$(ECO_BASE_DEF)
	@echo "eco-metal: PASS, $(ECO_METAL_DIR)"

# the checks again on a final DEF already in the folder, such as one edited by hand
eco-metal-check:
	@test -s $(ECO_METAL_DIR)/6_final.def || { echo "eco-metal-check: FAILED, no $(ECO_METAL_DIR)/6_final.def"; exit 1; }
	$(ECO_METAL_CHECKS)

# The metals and vias of the GDS against the base's, apart from the stage (about 5 minutes)
eco-metal-gds-diff:
	@test -s "$(ECO_BASE_GDS)" || { echo "eco-metal-gds-diff: FAILED, give the base's GDS as ECO_BASE_GDS"; exit 1; }
	python3 scripts/eco_metal_gds_diff.py --base $(ECO_BASE_GDS) --result $(ECO_METAL_DIR)/6_final.gds \
	  --tech $(ECO_METAL_DIR)/klayout.lyt --frozen $(ECO_METAL_FROZEN) --threads $(ECO_METAL_THREADS) \
	  --report $(ECO_METAL_DIR)/gds_diff.rpt

# Clock trees, register skew, SRAM clock leads and hold buffers of the ECO's layout and of its
# base, by the project's clock report. Both DEFs are read back and extracted as the stage
# extracts (the kit's rules, the flow's layer values in the Liberty's units), so that the two
# reports differ only by the change.
ECO_CLOCK_DIR := $(ECO_METAL_DIR)/clocks
define eco_clock_report
@mkdir -p $(ECO_CLOCK_DIR)/$(2)
. $(ECO_METAL_DIR)/flow.sh && { for lef in $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS; do echo "read_lef $$lef"; done; \
  echo "read_def $(abspath $(1))"; echo "set_cmd_units -resistance kOhm -capacitance fF -time ps -distance um"; \
  echo "source $(CURDIR)/flow/parasitics.tcl"; \
  echo "define_process_corner -ext_model_index 0 X"; \
  echo "extract_parasitics -ext_model_file $$RCX_RULES"; \
  echo "write_spef $(abspath $(ECO_CLOCK_DIR))/$(2)/6_final.spef"; echo "write_db $(abspath $(ECO_CLOCK_DIR))/$(2)/6_final.odb"; } \
  > $(ECO_CLOCK_DIR)/$(2)/read.tcl
. $(ECO_METAL_DIR)/flow.sh && $(DEF_CMD) $(ECO_CLOCK_DIR)/$(2)/read.tcl > $(ECO_CLOCK_DIR)/$(2)/read.log 2>&1 || { tail -20 $(ECO_CLOCK_DIR)/$(2)/read.log; exit 1; }
CLOCK_DB=$(ECO_CLOCK_DIR)/$(2)/6_final.odb CLOCK_SPEF=$(ECO_CLOCK_DIR)/$(2)/6_final.spef REPORT_DIR=$(ECO_CLOCK_DIR)/$(2) \
  LIBS_SS="$(call kit_libs,SS) $(MACRO_VIEWS)" LIBS_TT="$(call kit_libs,TT) $(MACRO_VIEWS)" \
  LIBS_FF="$(call kit_libs,FF) $(MACRO_VIEWS)" \
  $(LAYOUT_EXE) -exit -no_init scripts/report_clocks.tcl > $(ECO_CLOCK_DIR)/$(2)/report.log 2>&1 || \
  { tail -20 $(ECO_CLOCK_DIR)/$(2)/report.log; exit 1; }
endef

.PHONY: eco-clock-report
eco-clock-report: $(MACRO_VIEWS)
	@test -s $(ECO_METAL_DIR)/eco_metal.rpt || { echo "eco-clock-report: FAILED, no finished stage in $(ECO_METAL_DIR)"; exit 1; }
	rm -rf $(ECO_CLOCK_DIR)
	$(call eco_clock_report,$(ECO_BASE_DEF),base)
	$(call eco_clock_report,$(ECO_METAL_DIR)/6_final.def,eco)
	for side in base eco; do echo "== $$side"; grep -v '^    ' $(ECO_CLOCK_DIR)/$$side/clocks.rpt | grep -E 'Corner|registers|SRAM|Hold'; done \
	  | tee $(ECO_CLOCK_DIR)/summary.txt
