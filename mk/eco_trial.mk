# Trial of the metal-only ECO flow (eco/trial/list_drop): a change that no specification asks
# for, kept out of make signoff and CI. Its patches are applied to a copy of the project, the
# copy's RTL is synthesized, the gate-level change is derived from that netlist and the
# released routed database, and the metal-only stage applies it.

ECO_TRIAL ?= list_drop
ECO_TRIAL_SOURCE := eco/trial/$(ECO_TRIAL)
ECO_TRIAL_BUILD := $(BUILD)/eco/$(ECO_TRIAL)
ECO_TRIAL_COPY := $(ECO_TRIAL_BUILD)/project
ECO_TRIAL_PATCHES := $(ECO_TRIAL_SOURCE)/spec.patch $(ECO_TRIAL_SOURCE)/rtl.patch $(ECO_TRIAL_SOURCE)/bench.patch

.PHONY: eco-trial-copy eco-trial-synth

# the patched copy, from the committed sources
eco-trial-copy: $(ECO_TRIAL_PATCHES) $(MACRO_VIEWS)
	rm -rf $(ECO_TRIAL_COPY)
	mkdir -p $(ECO_TRIAL_COPY)/build/macros
	git archive HEAD | tar -x -C $(ECO_TRIAL_COPY)
	for patch in $(ECO_TRIAL_PATCHES); do patch -p1 -s -d $(ECO_TRIAL_COPY) < $$patch || exit 1; done
	cp $(MACRO_VIEWS) $(ECO_TRIAL_COPY)/build/macros/

eco-trial-synth: eco-trial-copy
	$(MAKE) --no-print-directory -C $(ECO_TRIAL_COPY) synth
