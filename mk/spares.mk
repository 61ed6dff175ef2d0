# Spare cells: reach, content and ties on the placed layout

SPARE_LEFS = $(foreach vt,$(VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) $(MACRO_LEFS)
SPARE_DEF ?= $(FLOW_RESULTS)/3_place.def
SPARE_REPORTS := $(BUILD)/reports/spares

.PHONY: check-spares check-spares-bad

check-spares: $(SPARE_DEF)
	@mkdir -p $(SPARE_REPORTS)
	python3 scripts/check_spares.py $< $(SPARE_LEFS) --report $(SPARE_REPORTS)/clusters.tsv \
	  --sole $(SPARE_REPORTS)/sole.tsv

# The check on a copy of the layout without the cluster that is alone in reach of the most
# cells must fail.
check-spares-bad: check-spares
	cluster=$$(sort -k2,2nr $(SPARE_REPORTS)/sole.tsv | head -1 | cut -f1); \
	test -n "$$cluster" || { echo "check-spares-bad: no cluster is alone in reach of a cell"; exit 1; }; \
	grep -v -E "^ *- spare_$${cluster}_" $(SPARE_DEF) > $(SPARE_REPORTS)/without_$$cluster.def; \
	if python3 scripts/check_spares.py $(SPARE_REPORTS)/without_$$cluster.def $(SPARE_LEFS); then \
	  echo "check-spares-bad: the layout without $$cluster passed"; exit 1; \
	else \
	  echo "check-spares-bad: the layout without $$cluster failed, as it must"; \
	fi
