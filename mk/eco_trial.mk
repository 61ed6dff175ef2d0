# Trial of the metal-only ECO flow (eco/trial/list_drop): a change that no specification asks
# for, kept out of make signoff and CI. Its patches are applied to a copy of the project, the
# copy's RTL is synthesized, the gate-level change is derived from that netlist and the
# released routed database, and the metal-only stage applies it.

ECO_TRIAL ?= list_drop
ECO_TRIAL_SOURCE := eco/trial/$(ECO_TRIAL)
ECO_TRIAL_BUILD := $(BUILD)/eco_trial/$(ECO_TRIAL)
ECO_TRIAL_COPY := $(ECO_TRIAL_BUILD)/project
ECO_TRIAL_PATCHES := $(ECO_TRIAL_SOURCE)/spec.patch $(ECO_TRIAL_SOURCE)/rtl.patch $(ECO_TRIAL_SOURCE)/bench.patch
# load pins that get a spare buffer for hold, if the change has such a list
ECO_TRIAL_DELAY_PINS := $(wildcard $(ECO_TRIAL_SOURCE)/delay_pins.txt)

.PHONY: eco-trial eco-trial-copy eco-trial-synth eco-trial-derive eco-trial-stage eco-trial-signoff

# the patched copy, from the committed sources
eco-trial-copy: $(ECO_TRIAL_PATCHES) $(MACRO_VIEWS)
	rm -rf $(ECO_TRIAL_COPY)
	mkdir -p $(ECO_TRIAL_COPY)/build/macros
	git archive HEAD | tar -x -C $(ECO_TRIAL_COPY)
	for patch in $(ECO_TRIAL_PATCHES); do patch -p1 -s -d $(ECO_TRIAL_COPY) < $$patch || exit 1; done
	cp $(MACRO_VIEWS) $(ECO_TRIAL_COPY)/build/macros/

eco-trial-synth: eco-trial-copy
	$(MAKE) --no-print-directory -C $(ECO_TRIAL_COPY) synth

# The gate-level change, on the spares of the released routed database. A metal-only change
# renames no cell, so the reference netlist that sign-off compares the layout with is the
# patched synthesis with each new register named as the spare flop that holds it.
ECO_TRIAL_CHANGES := $(ECO_TRIAL_BUILD)/changes.tcl
eco-trial-derive: eco-trial-synth
	@test -s $(FLOW_RESULTS)/6_final.def || { echo "eco-trial-derive: FAILED, no released layout $(FLOW_RESULTS)/6_final.def"; exit 1; }
	python3 scripts/eco_derive.py --base $(FLOW_RESULTS)/6_final.v --def $(FLOW_RESULTS)/6_final.def \
	  --patched $(ECO_TRIAL_COPY)/build/synth/$(TOP).v --tcl $(ECO_TRIAL_CHANGES) --report $(ECO_TRIAL_BUILD)/changes.txt \
	  $(if $(ECO_TRIAL_DELAY_PINS),--delay-pins $(ECO_TRIAL_DELAY_PINS)) \
	  2>&1 | tee $(ECO_TRIAL_BUILD)/derive.log
	python3 scripts/eco_reference.py $(ECO_TRIAL_COPY)/build/synth/$(TOP).v $(ECO_TRIAL_CHANGES) \
	  -o $(ECO_TRIAL_BUILD)/reference.v

# the metal-only stage, into build/eco/NAME
eco-trial-stage: eco-trial-derive
	$(MAKE) --no-print-directory eco-metal ECO_NAME=$(ECO_TRIAL) ECO_CHANGES=$(ECO_TRIAL_CHANGES)

# the ECO's own sign-off, run in the patched copy
eco-trial-signoff:
	cd $(ECO_TRIAL_COPY) && signoff run $(ECO_TRIAL_SOURCE)/ripple_fpe_$(ECO_TRIAL).toml -j $(SIGNOFF_CORES)

eco-trial: eco-trial-stage
	$(MAKE) --no-print-directory eco-trial-signoff
