# Yorkton-ATTN build

BUILD ?= build
SDC_attn_slice ?= constraints/attn_slice.func.sdc
SDC_yorkton_attn ?= constraints/yorkton_attn.func.sdc
SHIFT_SDC_attn_slice ?= constraints/attn_slice.shift.sdc
SHIFT_SDC_yorkton_attn ?= constraints/yorkton_attn.shift.sdc

.DEFAULT_GOAL := all

-include tools/synth.mk
-include tools/eqcheck.mk
-include tools/sim.mk
include tools/pnr.mk

SLICE := $(BUILD)/attn_slice
TOP := $(BUILD)/yorkton_attn

include flow/gds.mk
FLOW_COMMON := flow/common.tcl flow/unit_plan.tcl flow/tracks.tcl
OPENROAD_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# every result from committed files
all: place route-slice gds abstracts check pictures

# both netlists, from the synthesis include
synthesize: $(SLICE)/synth.v $(TOP)/synth.v

# the slice placed, with scan
place-slice: $(SLICE)/placed.odb

# the slice's LEF and timing views for the top
abstracts: $(SLICE)/attn_slice.lef $(SLICE)/attn_slice_SS.lib $(SLICE)/attn_slice_TT.lib $(SLICE)/attn_slice_FF.lib

# the top placed, with scan
place-top: $(TOP)/placed.odb

# both levels placed
place: place-slice place-top

# the slice through clock tree, global and detailed route
route-slice: $(SLICE)/routed.odb

# the top likewise
route-top: $(TOP)/routed.odb

# floorplans alone
floorplan: $(SLICE)/floorplan.odb $(TOP)/floorplan.odb

# floorplan and scan targets of both levels, and the check seen to fail on a bad input
check: $(SLICE)/check.log $(TOP)/check.log $(BUILD)/check_fails.log

# a picture of each placed level
pictures: $(SLICE)/placed.png $(TOP)/placed.png

# Stages
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/%/config.tcl $(FLOW_COMMON)
	$(call pnr_stage,$*,floorplan,floorplan)

$(BUILD)/%/taps.odb: $(BUILD)/%/floorplan.odb flow/taps.tcl
	$(call pnr_stage,$*,taps,taps)

$(BUILD)/%/pdn.odb: $(BUILD)/%/taps.odb flow/pdn.tcl
	$(call pnr_stage,$*,pdn,pdn)

$(BUILD)/%/scan.odb: $(BUILD)/%/pdn.odb flow/scan_swap.tcl
	$(call pnr_stage,$*,scan_swap,scan_swap)

$(BUILD)/%/global.odb: $(BUILD)/%/scan.odb flow/global_place.tcl
	$(call pnr_stage,$*,global_place,global_place)

$(BUILD)/%/stitched.odb: $(BUILD)/%/global.odb flow/scan_stitch.tcl
	$(call pnr_stage,$*,scan_stitch,scan_stitch)

$(BUILD)/%/placed.odb: $(BUILD)/%/stitched.odb flow/place.tcl
	$(call pnr_stage,$*,place,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/placed.odb flow/cts.tcl
	$(call pnr_stage,$*,cts,cts,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb flow/grt.tcl
	$(call pnr_stage,$*,grt,grt,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(BUILD)/%/routed.odb: $(BUILD)/%/grt.odb flow/route.tcl
	$(call pnr_stage,$*,route,route,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(TOP)/floorplan.odb: $(SLICE)/attn_slice.lef $(SLICE)/attn_slice_SS.lib $(SLICE)/attn_slice_FF.lib

# Slice abstract: the LEF, then one session for each corner's timing view
$(SLICE)/attn_slice.lef: $(SLICE)/routed.odb flow/abstract.tcl
	$(call pnr_stage,attn_slice,abstract,abstract_lef,VIEW=lef)

$(SLICE)/attn_slice_%.lib: $(SLICE)/routed.odb flow/abstract.tcl
	$(call pnr_stage,attn_slice,abstract,abstract_$*,VIEW=$*)

# Pictures
$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* SLICE_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_PICTURE) -log $(BUILD)/$*/logs/picture.log flow/picture.tcl > /dev/null

# Floorplan check
$(BUILD)/%/check.log: $(BUILD)/%/placed.odb scripts/check_floorplan.tcl
	LEVEL=$* DEF=$(BUILD)/$*/placed.def SLICE_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $@.part 2>&1 \
	  || (cat $@.part; exit 1)
	mv $@.part $@
	grep -E "^(PASS|FAIL)" $@

# The check must reject a top whose first fill pin has moved to the east edge.
$(BUILD)/check_fails.log: $(TOP)/placed.odb scripts/check_floorplan.tcl scripts/move_pin.py
	python3 scripts/move_pin.py $(TOP)/placed.def 'fill_data[0]' east $(BUILD)/moved_pin.def
	if LEVEL=yorkton_attn DEF=$(BUILD)/moved_pin.def SLICE_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $@.part 2>&1; then \
	  cat $@.part; echo "the check passed a moved pin"; exit 1; fi
	grep "^FAIL pins_fill_west" $@.part
	mv $@.part $@

.PHONY: all synthesize place-slice abstracts place-top place route-slice route-top floorplan check pictures
.SECONDARY:

# Continuous integration, the README's test command
# The function checks of both levels (mutants at the top, whose RTL holds
# every module of the slice too), the flow at full size as far as it goes,
# the early sign-off run on each placed level, equivalence of each placed
# netlist with the RTL, the floorplan check and the placed slack gate. The
# parts are independent where make allows, so .ci/run calls it with -j.
SIGNOFF = signoff
SIGNOFF_CORES ?= 4
CI := $(BUILD)/ci

ci: ci-function-slice ci-function-top ci-flow ci-early-slice ci-early-top ci-equivalence ci-slack control-x

ci-function-slice:
	$(SIGNOFF) run signoff/attn_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/attn_slice.function

ci-function-top:
	$(SIGNOFF) run signoff/yorkton_attn.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI)/yorkton_attn.function

ci-flow: all

ci-early-slice: ci-flow
	$(SIGNOFF) run signoff/attn_slice.toml --early $(SLICE)/placed.def -j $(SIGNOFF_CORES) --out $(CI)/attn_slice.early

ci-early-top: ci-flow
	$(SIGNOFF) run signoff/yorkton_attn.toml --early $(TOP)/placed.def -j $(SIGNOFF_CORES) --out $(CI)/yorkton_attn.early

ci-equivalence: ci-flow
	$(MAKE) eqcheck NETLIST_attn_slice=$(SLICE)/routed.v NETLIST_yorkton_attn=$(TOP)/placed.v

ci-slack: ci-flow
	python3 scripts/check_slack.py attn_slice $(SLICE)/placed_summary.txt signoff/pending
	python3 scripts/check_slack.py yorkton_attn $(TOP)/placed_summary.txt signoff/pending
	if python3 scripts/check_slack.py attn_slice tests/cases/placed_summary_negative.txt /dev/null; then \
	  echo "the slack gate passed a negative slack"; exit 1; fi

.PHONY: ci ci-function-slice ci-function-top ci-flow ci-early-slice ci-early-top ci-equivalence ci-slack
