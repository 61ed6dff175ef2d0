# Records of the layout and of sign-off: unit picture, congestion map, path excerpts

RECORDS_DIR := $(BUILD)/records
UNITS_DEF ?= $(FLOW_RESULTS)/3_place.def
UNITS_PICTURE := runs/ripple_fpe_units.png
GRT_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
GRT_LOG ?= $(FLOW_DIR)/logs/asap7/$(TOP)/base/5_1_grt.log
CONGESTION_PICTURE := runs/ripple_fpe_congestion.png
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_RUN ?= sign-off run signoff-32 of commit e3609bd (layout flow-42)
PATH_EXCERPTS := runs/signoff_paths.rst

.PHONY: picture-units picture-congestion path-excerpts

# The layout's files are read and never made here, so none of these targets starts the flow.
records_need = @test -s $(1) || { echo "$(2): FAIL, no file $(1)"; exit 1; }

# Placement by unit. Highlights work only in the GUI, which runs offscreen and always exits
# with status 0, so the picture is drawn in the build folder and taken only if it is there.
picture-units:
	$(call records_need,$(UNITS_DEF),picture-units)
	@mkdir -p $(RECORDS_DIR)
	rm -f $(RECORDS_DIR)/units.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(UNITS_DEF) PICTURE_PNG=$(RECORDS_DIR)/units.png PICTURE_WIDTH=1100 \
	  TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF="$(foreach vt,$(VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)" \
	  ADDITIONAL_LEFS="$(MACRO_LEFS)" timeout 600 openroad -gui -no_init -no_splash -threads 4 flow/picture_units.tcl
	@test -s $(RECORDS_DIR)/units.png || { echo "picture-units: FAIL, no picture drawn"; exit 1; }
	cp $(RECORDS_DIR)/units.png $(UNITS_PICTURE)

# congestion at global route, from the GCell usage in the flow's own database
picture-congestion:
	$(call records_need,$(GRT_DB),picture-congestion)
	$(call records_need,$(GRT_LOG),picture-congestion)
	LAYOUT_EXE=$(LAYOUT_EXE) tools/gcell_usage.sh $(GRT_DB) $(GRT_LOG) $(RECORDS_DIR)/gcell_usage.tsv
	python3 scripts/congestion_map.py $(RECORDS_DIR)/gcell_usage.tsv $(CONGESTION_PICTURE)

# worst setup and hold paths of a sign-off output folder
path-excerpts:
	python3 scripts/path_excerpts.py $(SIGNOFF_OUT) $(PATH_EXCERPTS) --run "$(SIGNOFF_RUN)"
	python3 -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={'halt_level': 2})" $(PATH_EXCERPTS)
