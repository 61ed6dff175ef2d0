# Tools of the flow and their settings, included by the top Makefile

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# kit
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64

# The first Vt gives the flops and the clock tree's buffers.
VTS := LVT RVT SLVT
PRIMARY_VT := $(firstword $(VTS))
vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(VTS),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Run-time macro views without internal power or leakage, derived by the Makefile
MACRO_VIEWS_DIR := $(BUILD)/macros
MACRO_VIEWS := $(foreach macro,$(MACROS),$(MACRO_VIEWS_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)

SLOW_LIBS := $(call kit_libs,SS) $(MACRO_VIEWS)
FAST_LIBS := $(call kit_libs,FF) $(MACRO_VIEWS)

# Cells that synthesis and repair leave alone: the platform's own list, every clock gate
# but the size that the RTL uses, flops without a scan twin (DFFHQx4, falling-edge, set and
# reset), latches, and the flops of the Vts after the first.
OTHER_VT_TAGS := $(foreach vt,$(wordlist 2,$(words $(VTS)),$(VTS)),$(call vt_tag,$(vt)))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  $(foreach tag,$(OTHER_VT_TAGS),DFF*_ASAP7_75t_$(tag))
CLOCK_GATE := ICGx1_ASAP7_75t_R

# synthesis
SYNTH_THREADS := 4

# At medium effort the pipelines' estimate missed the clock, and the build then relaxed every
# path of the clock; high effort met it (runs/synthesis_effort.rst).
SYNTH_EFFORT := high
SYNTH_KEEP_MODULES := fpe_load fpe_apb fpe_ctrl fpe_pred fpe_pipe fpe_nbr fpe_acc
SYNTH_ENV = SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(call kit_libs,SS) $(MACRO_VIEWS)" \
  SYNTH_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
  SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" \
  SYNTH_PARAMETERS="$(if $(PIPES),PIPES=$(PIPES))" SYNTH_SDC=$(FUNC_SDC) SCAN_EN_FREE=1
SYNTH_CMD = $(SYNTH_ENV) $(SYNTH_EXE) tools/synth.tcl
SYNTH_SUMMARY = grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log; \
  awk -f tools/unit_counts.awk $(SYNTH_DIR)/cells.rpt $(SYNTH_DIR)/$(TOP).v | tee $(SYNTH_DIR)/units.txt

# layout flow, on the make command line so that the platform's defaults give way
LAYOUT_CORES := 8
ORFS_ARGS = DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  ASAP7_USE_VT="$(VTS)" CORNER=WC CORNERS="slow fast" \
  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" ADDITIONAL_LIBS="$(MACRO_VIEWS)" \
  DONT_USE_CELLS="$(DONT_USE)" GDS_ALLOW_EMPTY="fake.*" \
  SKIP_CTS_REPAIR_TIMING=1 FLOW_SDC_FILE=$(CURDIR)/$(FUNC_SDC) SCAN_EN_FREE=1 \
  REPAIR_OPTIONS_TCL=$(CURDIR)/tools/layout_repair.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/layout_repair.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# a stage's database as DEF, which other readers than the router's own take
DEF_CMD = $(LAYOUT_EXE) -exit -no_init

EQUIV_TOOL_FILES := tools/eqcheck_job.yaml tools/flow.mk

# Equivalence. eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Only exit 0 passes. A netlist with scan is compared
# with scan_en held low and without the scan outputs, which the RTL ties low.
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(call kit_libs,SS) $(addprefix in/,$(notdir $(MACRO_VIEWS)))))
define EQUIV_RECIPE
rm -f $@
rm -rf $(@D)/in
mkdir -p $(@D)/in
$(SYNTH_EXE) ref --top $(TOP) $(if $(PIPES),-G PIPES=$(PIPES)) $(addprefix --lib ,$(call kit_libs,SS) $(MACRO_VIEWS)) \
  $(if $(EQUIV_SCAN),--remove-port scan_out) --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(RTL_FILES)
$(if $(EQUIV_SCAN),awk -f tools/drop_scan_out.awk,cat) $(EQUIV_NETLIST) > $(@D)/in/net.v
cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
cp $(MACRO_VIEWS) $(@D)/in/
sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" tools/eqcheck_job.yaml > $(@D)/job.yaml
$(if $(EQUIV_SCAN),echo 'constants: {scan_en: 0}' >> $(@D)/job.yaml)
cd "$$(realpath $(@D))" && ( time $(EQUIV_EXE) --config job.yaml ) > eqcheck.log 2>&1; \
  status=$$?; tail -20 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
touch $@
endef

# Faults that the router's rule check of the metal-only ECO reports only in its log: metal
# within the spacing of a net's non-default rule
ECO_METAL_LOG_FAULTS := DRT-9801
