# Gate-level sweep of a core reset fall against pclk (tests/resets/), on both engine sizes

RESET_SWEEP_DIR := $(BUILD)/reset_sweep
RESET_SWEEP_PIPES := 2 1
RESET_SWEEP_FIRST := 0
RESET_SWEEP_LAST := 400

# RESET_SWEEP_COMMIT=<commit> sweeps the RTL of that commit, which is copied from git into the
# build folder. RESET_SWEEP_RTL may name any other RTL folder.
RESET_SWEEP_COMMIT ?=
RESET_SWEEP_COMMIT_RTL := $(RESET_SWEEP_DIR)/$(RESET_SWEEP_COMMIT)/rtl
RESET_SWEEP_RTL ?= $(if $(RESET_SWEEP_COMMIT),$(RESET_SWEEP_COMMIT_RTL),rtl)
RESET_SWEEP_OUT := $(RESET_SWEEP_DIR)/$(if $(RESET_SWEEP_COMMIT),$(RESET_SWEEP_COMMIT),$(subst /,_,$(RESET_SWEEP_RTL)))

# synthesis and the simulator's runs, through their hook
RESET_SWEEP_HOOK ?= tools/reset_sweep.sh

# The netlist holds the top level, its reset synchronizers and u_apb. Of the core, fpe_ctrl
# runs as RTL, so that the command crossing's core side is the RTL's own, and the other
# units are idle stand-ins made from their RTL headers.
RESET_SWEEP_BLACK_BOXES := fpe_load fpe_ctrl fpe_pred fpe_pipe fpe_nbr fpe_acc
RESET_SWEEP_IDLE_UNITS := fpe_load fpe_pred fpe_pipe fpe_nbr fpe_acc
RESET_SWEEP_CORE_FILES = $(addprefix $(RESET_SWEEP_RTL)/,fpe_ctrl.sv fpe_sync.sv fpe_clock_gate.sv fpe_gray_follow.sv)

# RVT cells at TT. The flow's dont-use list keeps RVT flops out, since its flops are LVT.
RESET_SWEEP_DONT_USE = $(filter-out DFF*_ASAP7_75t_R,$(DONT_USE))
RESET_SWEEP_LIBS = $(foreach lib,$(call kit_libs,TT),$(if $(findstring _RVT_TT_,$(lib)),$(lib)))
RESET_SWEEP_ENV = SWEEP_LIBS="$(RESET_SWEEP_LIBS)" \
  SWEEP_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  SWEEP_DONT_USE="$(RESET_SWEEP_DONT_USE)" SWEEP_BLACK_BOXES="$(RESET_SWEEP_BLACK_BOXES)" \
  SWEEP_FILES="$(patsubst rtl/%,$(RESET_SWEEP_RTL)/%,$(RTL_FILES))" SWEEP_SDC=$(FUNC_SDC) SWEEP_THREADS=4

.PHONY: reset-sweep

# Every step that fails, every fall outside the allowed outcomes and every fall without an
# outcome fails the target.
reset-sweep:
	@start=$$SECONDS; \
	status=0; \
	if [ -n "$(RESET_SWEEP_COMMIT)" ]; then \
	  rm -rf $(RESET_SWEEP_COMMIT_RTL); \
	  mkdir -p $(RESET_SWEEP_DIR)/$(RESET_SWEEP_COMMIT); \
	  git archive $(RESET_SWEEP_COMMIT) rtl | tar -x -C $(RESET_SWEEP_DIR)/$(RESET_SWEEP_COMMIT) \
	    || { echo "reset-sweep: FAIL, no RTL of $(RESET_SWEEP_COMMIT)"; exit 1; }; \
	fi; \
	test -f $(RESET_SWEEP_RTL)/ripple_fpe.sv || { echo "reset-sweep: FAIL, no RTL in $(RESET_SWEEP_RTL)"; exit 1; }; \
	rm -f $(RESET_SWEEP_OUT)/summary.txt; \
	for pipes in $(RESET_SWEEP_PIPES); do \
	  out=$(RESET_SWEEP_OUT)/pipes$$pipes; \
	  rm -rf $$out; \
	  mkdir -p $$out; \
	  echo "reset-sweep: PIPES=$$pipes, RTL of $(RESET_SWEEP_RTL)"; \
	  python3 scripts/reset_sweep_stubs.py $(RESET_SWEEP_RTL) $$out/idle_units.sv $(RESET_SWEEP_IDLE_UNITS) \
	    || { echo "reset-sweep: PIPES=$$pipes: FAIL, no idle units"; status=1; continue; }; \
	  $(RESET_SWEEP_ENV) SWEEP_PIPES=$$pipes $(RESET_SWEEP_HOOK) synth $$out || { status=1; continue; }; \
	  SWEEP_NETLIST=$$out/ripple_fpe.v SWEEP_SDF=$$out/ripple_fpe.sdf SWEEP_LIBS="$(RESET_SWEEP_LIBS)" \
	    timeout 300 sta -no_init -no_splash -exit scripts/reset_sweep_sdf.tcl > $$out/sdf.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] || [ ! -s $$out/ripple_fpe.sdf ] || grep -q '^Error' $$out/sdf.log; then \
	    grep '^Error' $$out/sdf.log | head -5; \
	    echo "reset-sweep: PIPES=$$pipes: FAIL, no SDF, exit $$code (log $$out/sdf.log)"; \
	    status=1; \
	    continue; \
	  fi; \
	  for sweep_case in A B; do \
	    $(RESET_SWEEP_HOOK) sim $$out $$sweep_case $$out/ripple_fpe.sdf $$out/ripple_fpe.v $$out/idle_units.sv \
	      $(RESET_SWEEP_CORE_FILES) tests/resets/reset_sweep_tb.sv +first=$(RESET_SWEEP_FIRST) +last=$(RESET_SWEEP_LAST) \
	      || status=1; \
	    python3 scripts/reset_sweep_check.py $$out/case_$$sweep_case.log --case $$sweep_case --pipes $$pipes \
	      --first $(RESET_SWEEP_FIRST) --last $(RESET_SWEEP_LAST) > $$out/check_$$sweep_case.txt || status=1; \
	    cat $$out/check_$$sweep_case.txt | tee -a $(RESET_SWEEP_OUT)/summary.txt; \
	  done; \
	done; \
	seconds=$$((SECONDS - start)); \
	echo "reset-sweep: flops take their D at the edge with timing checks off, so metastability is not modelled" \
	  | tee -a $(RESET_SWEEP_OUT)/summary.txt; \
	if [ $$status -eq 0 ]; then \
	  echo "reset-sweep: PASS in $$seconds s" | tee -a $(RESET_SWEEP_OUT)/summary.txt; \
	else \
	  echo "reset-sweep: FAIL after $$seconds s" | tee -a $(RESET_SWEEP_OUT)/summary.txt; \
	fi; \
	exit $$status
