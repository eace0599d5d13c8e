# Final databases and GDS of each routed level

PYTHON_EXE ?= /opt/eda/bin/python3

KIT_LEF = $(PLATFORM_DIR)/lef
KIT_GDS = $(PLATFORM_DIR)/gds
CELL_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef
CELL_LAYOUTS = $(foreach vt,R L SL,$(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)

GDS_LEFS_attn_slice = $(CELL_LEFS)
GDS_LAYOUTS_attn_slice = $(CELL_LAYOUTS)
GDS_LEFS_yorkton_attn = $(CELL_LEFS) $(SLICE)/attn_slice.lef
GDS_LAYOUTS_yorkton_attn = $(CELL_LAYOUTS) $(SLICE)/final.gds

# The routed database is the final one until an ECO stage follows it.
$(BUILD)/%/final.def: $(BUILD)/%/routed.odb
	cp $(BUILD)/$*/routed.def $@

.SECONDEXPANSION:
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(GDS_LAYOUTS_$$*)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< OUT=$@ LEF_FILES="$(GDS_LEFS_$*)" CELL_GDS="$(GDS_LAYOUTS_$*)" \
	  $(PYTHON_EXE) flow/gds.py > $(BUILD)/$*/logs/gds.log 2>&1 || (tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1)

.PHONY: gds
gds: $(SLICE)/final.gds $(TOP)/final.gds
