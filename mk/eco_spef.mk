# SPEF of a metal-only ECO against its base's, on the nets that the ECO left alone

# ECO_SPEF_DIR is the ECO's folder, build/eco/NAME by default.
ECO_SPEF_DIR ?= $(ECO_METAL_DIR)
ECO_BASE_SPEF ?= $(dir $(ECO_BASE_DEF))6_final.spef
ECO_SPEF_REPORT ?= $(ECO_SPEF_DIR)/spef_compare.rpt

.PHONY: eco-spef-check eco-spef-test

# The verdict line also goes into the stage's report, in place of any earlier one, so a
# report whose last line is a failed SPEF check belongs to a failed stage.
eco-spef-check:
	@for file in $(ECO_BASE_SPEF) $(ECO_BASE_DEF) $(ECO_SPEF_DIR)/6_final.spef $(ECO_SPEF_DIR)/6_final.def \
	  $(ECO_SPEF_DIR)/changed_nets.txt; do \
	  test -s $$file || { echo "eco-spef-check: FAILED, no file $$file"; exit 1; }; done
	python3 scripts/eco_spef_compare.py --base-spef $(ECO_BASE_SPEF) --eco-spef $(ECO_SPEF_DIR)/6_final.spef \
	  --base-def $(ECO_BASE_DEF) --eco-def $(ECO_SPEF_DIR)/6_final.def --changed $(ECO_SPEF_DIR)/changed_nets.txt \
	  --tech-lef $(TECH_LEF) --report $(ECO_SPEF_REPORT); status=$$?; \
	  if test -f $(ECO_SPEF_DIR)/eco_metal.rpt; then \
	    sed -i '/^spef check: /d' $(ECO_SPEF_DIR)/eco_metal.rpt; \
	    echo "spef check: $$(tail -1 $(ECO_SPEF_REPORT))" >> $(ECO_SPEF_DIR)/eco_metal.rpt; fi; \
	  exit $$status

# The check on small fixtures. The pair as written must pass, and each bad input must fail
# with its own message. The fixtures are rebuilt first and must match the committed ones.
SPEF_FIXTURES := tests/eco_spef
SPEF_TEST_DIR := $(BUILD)/eco_spef_test
SPEF_TEST_ARGS = --base-spef $(SPEF_FIXTURES)/base.spef --base-def $(SPEF_FIXTURES)/base.def \
  --eco-def $(SPEF_FIXTURES)/eco.def --changed $(SPEF_FIXTURES)/changed_nets.txt --tech-lef $(TECH_LEF) \
  --min-nets 4 --min-share 0.5

# case name, arguments, and the expected text of the verdict (empty for a pass)
define spef_case
python3 scripts/eco_spef_compare.py $(SPEF_TEST_ARGS) $(2) > $(SPEF_TEST_DIR)/$(1).log; status=$$?; \
if if test -z '$(3)'; then test $$status -eq 0; \
  else test $$status -eq 1 && grep -qF -- '$(3)' $(SPEF_TEST_DIR)/$(1).log; fi; \
then echo "eco-spef-test: $(1) gave the expected verdict"; \
else echo "eco-spef-test: $(1) did not give the expected verdict"; cat $(SPEF_TEST_DIR)/$(1).log; \
  failures=$$((failures + 1)); fi
endef

SPEF_QUARTER_VERDICT := differ in resistance by more than 1.0%$(comma) worst clknet_4_3_0_clk by 75.0%

eco-spef-test:
	rm -rf $(SPEF_TEST_DIR)
	mkdir -p $(SPEF_TEST_DIR)
	python3 $(SPEF_FIXTURES)/make_fixtures.py $(SPEF_TEST_DIR)/fixtures
	diff -r -x '*.py' -x __pycache__ $(SPEF_FIXTURES) $(SPEF_TEST_DIR)/fixtures
	@failures=0; \
	$(call spef_case,good,--eco-spef $(SPEF_FIXTURES)/eco.spef,); \
	$(call spef_case,quarter,--eco-spef $(SPEF_FIXTURES)/eco_quarter.spef,$(SPEF_QUARTER_VERDICT)); \
	$(call spef_case,unit,--eco-spef $(SPEF_FIXTURES)/eco_unit.spef,unit not known: *R_UNIT 1 MOHM); \
	$(call spef_case,garbled,--eco-spef $(SPEF_FIXTURES)/eco_garbled.spef,line not understood: 1 *3:Y); \
	$(call spef_case,missing,--eco-spef $(SPEF_FIXTURES)/no_such.spef,cannot read $(SPEF_FIXTURES)/no_such.spef); \
	$(call spef_case,few,--eco-spef $(SPEF_FIXTURES)/eco.spef --min-nets 6,5 nets compared$(comma) fewer than 6); \
	echo "eco-spef-test: $$((6 - failures)) passed, $$failures failed"; test $$failures -eq 0
