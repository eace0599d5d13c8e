# Yorkton-ATTN build

BUILD ?= build
SDC_attn_slice ?= constraints/attn_slice.func.sdc
SDC_yorkton_attn ?= constraints/yorkton_attn.func.sdc
SHIFT_SDC_attn_slice ?= constraints/attn_slice.shift.sdc
SHIFT_SDC_yorkton_attn ?= constraints/yorkton_attn.shift.sdc

.DEFAULT_GOAL := all

# Content stamps
# A stage is redone when the content of a committed input changes, not its
# date. Each input has a checksum file that is rewritten only when the sum
# differs, and the stages depend on those files.
# The sums are refreshed once, as make reads this file, rather than by a
# forced rule: make can take a forced prerequisite as changed even when its
# file stays as it was, and then redid synthesis and layout in a second make
# run on an unchanged checkout.
STAMPS := $(BUILD)/stamps
STAMPED := $(shell find $(wildcard constraints designs flow formal rtl scripts signoff sim tb tests tools) -type f)
stamp_status := $(shell for file in $(STAMPED); do sum=$(STAMPS)/$$file.sum; mkdir -p $$(dirname $$sum); \
  md5sum $$file | cmp -s - $$sum 2> /dev/null || md5sum $$file > $$sum || echo failed; done)
ifneq ($(stamp_status),)
$(error content stamps could not be written under $(STAMPS))
endif
stamp = $(patsubst %,$(STAMPS)/%.sum,$(1))

-include tools/synth.mk
-include tools/equivalence.mk
-include tools/sim.mk
-include tools/scan_shift.mk
include tools/pnr.mk
-include tools/flat_timing.mk

SLICE := $(BUILD)/attn_slice
TOP := $(BUILD)/yorkton_attn

include flow/gds.mk
include flow/checks.mk
include flow/handoff_doc.mk
include formal/proofs.mk
include flow/handoff.mk
FLOW_COMMON := flow/common.tcl flow/unit_plan.tcl flow/tracks.tcl
LEVEL_INPUTS_attn_slice := flow/attn_slice/config.tcl constraints/common.sdc \
  constraints/attn_slice.sdc $(SDC_attn_slice) $(SHIFT_SDC_attn_slice)
LEVEL_INPUTS_yorkton_attn := flow/yorkton_attn/config.tcl constraints/common.sdc \
  constraints/yorkton_attn.sdc $(SDC_yorkton_attn) $(SHIFT_SDC_yorkton_attn)
# $(call stage_inputs,SCRIPT) in a stage rule: the script, the shared files and the level's own
stage_inputs = $$(call stamp,$(1) $(FLOW_COMMON) $$(LEVEL_INPUTS_$$*))
OPENROAD_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# every result from committed files
all: place route-slice route-top gds abstracts check pictures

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

# the slice through clock tree, global and detailed route and the timing ECO
route-slice: $(SLICE)/routed.odb

# the top likewise
route-top: $(TOP)/routed.odb

# floorplans alone
floorplan: $(SLICE)/floorplan.odb $(TOP)/floorplan.odb

# floorplan and scan targets of both levels, placed and routed, and every
# item seen to fail on a bad input
check: $(SLICE)/check.log $(TOP)/check.log $(SLICE)/check_routed.log $(TOP)/check_routed.log \
  $(BUILD)/check_fails.log $(BUILD)/check_fails_routed.log

# a picture of each level, placed and routed
pictures: $(SLICE)/placed.png $(TOP)/placed.png $(SLICE)/routed.png $(TOP)/routed.png

# Stages
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $(call stage_inputs,flow/floorplan.tcl)
	$(call pnr_stage,$*,floorplan,floorplan)

$(BUILD)/%/taps.odb: $(BUILD)/%/floorplan.odb $(call stage_inputs,flow/taps.tcl)
	$(call pnr_stage,$*,taps,taps)

$(BUILD)/%/pdn.odb: $(BUILD)/%/taps.odb $(call stage_inputs,flow/pdn.tcl)
	$(call pnr_stage,$*,pdn,pdn)

$(BUILD)/%/scan.odb: $(BUILD)/%/pdn.odb $(call stage_inputs,flow/scan_swap.tcl)
	$(call pnr_stage,$*,scan_swap,scan_swap)

$(BUILD)/%/global.odb: $(BUILD)/%/scan.odb $(call stage_inputs,flow/global_place.tcl)
	$(call pnr_stage,$*,global_place,global_place)

$(BUILD)/%/stitched.odb: $(BUILD)/%/global.odb $(call stage_inputs,flow/scan_stitch.tcl)
	$(call pnr_stage,$*,scan_stitch,scan_stitch)

$(BUILD)/%/placed.odb: $(BUILD)/%/stitched.odb $(call stage_inputs,flow/place.tcl)
	$(call pnr_stage,$*,place,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/placed.odb $(call stage_inputs,flow/cts.tcl)
	$(call pnr_stage,$*,cts,cts,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb $(call stage_inputs,flow/grt.tcl)
	$(call pnr_stage,$*,grt,grt,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(BUILD)/%/detailed.odb: $(BUILD)/%/grt.odb $(call stage_inputs,flow/route.tcl)
	$(call pnr_stage,$*,route,route,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(BUILD)/%/routed.odb: $(BUILD)/%/detailed.odb $(call stage_inputs,flow/eco.tcl)
	$(call pnr_stage,$*,eco,eco,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(TOP)/floorplan.odb: $(SLICE)/attn_slice.lef $(SLICE)/attn_slice_SS.lib $(SLICE)/attn_slice_FF.lib \
  $(SLICE)/attn_slice_SS.latency

# Slice abstract: the LEF, then one session for each corner's timing view
$(SLICE)/attn_slice.lef: $(SLICE)/routed.odb $(call stamp,flow/abstract.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_attn_slice))
	$(call pnr_stage,attn_slice,abstract,abstract_lef,VIEW=lef)

$(SLICE)/attn_slice_%.lib: $(SLICE)/routed.odb $(call stamp,flow/abstract.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_attn_slice))
	$(call pnr_stage,attn_slice,abstract,abstract_$*,VIEW=$*)

# Each view's session also writes the registers' mean clock latency.
$(SLICE)/attn_slice_%.latency: $(SLICE)/attn_slice_%.lib
	test -s $@

# Pictures
$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb $(call stamp,flow/picture.tcl)
	STAGE=placed LEVEL=$* BUILD_DIR=$(BUILD)/$* SLICE_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_PICTURE) -log $(BUILD)/$*/logs/picture.log flow/picture.tcl > /dev/null

$(BUILD)/%/routed.png: $(BUILD)/%/routed.odb $(call stamp,flow/picture.tcl)
	STAGE=routed LEVEL=$* BUILD_DIR=$(BUILD)/$* SLICE_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_PICTURE) -log $(BUILD)/$*/logs/picture_routed.log flow/picture.tcl > /dev/null

.PHONY: all synthesize place-slice abstracts place-top place route-slice route-top floorplan check pictures
.SECONDARY:

# Continuous integration, the README's test command
# The function checks of both levels (mutants at the top, whose RTL holds
# every module of the slice too, and line and branch coverage at both), the
# flow at full size through detailed routing and GDS at both levels, the
# early sign-off run on each placed level, equivalence of each routed netlist
# with the RTL, the floorplan and scan checks, the routed slack gate and the
# scan shift simulation of every chain. The parts are independent where make
# allows, so .ci/run calls it with -j.
SIGNOFF = signoff
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
CI := $(BUILD)/ci

ci: ci-function-slice ci-function-top ci-flow ci-early-slice ci-early-top ci-equivalence ci-slack ci-scan control-x

ci-function-slice:
	$(SIGNOFF) run signoff/attn_slice.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CI)/attn_slice.function

ci-function-top:
	$(SIGNOFF) run signoff/yorkton_attn.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/yorkton_attn.function

ci-flow: all

ci-early-slice: ci-flow
	$(SIGNOFF) run signoff/attn_slice.toml --early $(SLICE)/placed.def -j $(SIGNOFF_CORES) --out $(CI)/attn_slice.early

ci-early-top: ci-flow
	$(SIGNOFF) run signoff/yorkton_attn.toml --early $(TOP)/placed.def -j $(SIGNOFF_CORES) --out $(CI)/yorkton_attn.early

ci-equivalence: ci-flow
	$(MAKE) equivalence NETLIST_attn_slice=$(SLICE)/routed.v NETLIST_yorkton_attn=$(TOP)/routed.v

ci-slack: ci-flow
	python3 scripts/check_slack.py attn_slice $(SLICE)/routed_summary.txt signoff/pending
	python3 scripts/check_slack.py yorkton_attn $(TOP)/routed_summary.txt signoff/pending
	if python3 scripts/check_slack.py attn_slice tests/cases/routed_summary_negative.txt /dev/null; then \
	  echo "the slack gate passed a negative slack"; exit 1; fi

ci-scan: ci-flow
	$(MAKE) scan-shift-slice scan-shift-top scan-shift-fails

.PHONY: ci ci-function-slice ci-function-top ci-flow ci-early-slice ci-early-top ci-equivalence ci-slack ci-scan

# Sign-off
# Every level from committed files to GDS, the sign-off command in full at
# each level, and the project's own checks. Outside CI: it takes hours. The
# slice's run stays in its default folder, where the top's levels check reads
# its verdict.
SIGNOFF_OUT := $(BUILD)/signoff

signoff: signoff-slice signoff-top own-checks

signoff-slice: all
	$(SIGNOFF) run signoff/attn_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/attn_slice

signoff-top: all signoff-slice
	$(SIGNOFF) run signoff/yorkton_attn.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/yorkton_attn

own-checks: all ci-slack ci-scan control-x flat-timing bank-paths flat-timing-fails mutant-proofs

# Release: the sign-off command under its release bars at both levels, on
# the build that make signoff made, in folders of their own. The top's
# levels check reads the slice's release verdict, and the record checks
# compare with the figures that make signoff recorded.
RELEASE_OUT := $(BUILD)/release
RELEASE_FLAGS ?=

release: release-slice release-top

release-slice: all
	$(SIGNOFF) run signoff/attn_slice.toml --release -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) --out $(RELEASE_OUT)/attn_slice

release-top: all release-slice
	$(SIGNOFF) run signoff/yorkton_attn.toml --release -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) --out $(RELEASE_OUT)/yorkton_attn

.PHONY: signoff signoff-slice signoff-top own-checks release release-slice release-top

# Sign-off power sources of the top, from its grid
bump-sources: $(TOP)/pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP)/pdn.def signoff/yorkton_attn.sources.toml

.PHONY: bump-sources
