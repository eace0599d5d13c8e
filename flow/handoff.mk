# Hand-off views: both levels' layouts, abstracts, timing views, netlists,
# parasitics and constraints as timed, with the bank path report

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := attn_slice yorkton_attn
SLICE_COPIES := u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7
MODE_SDC_func_attn_slice := $(SDC_attn_slice)
MODE_SDC_shift_attn_slice := $(SHIFT_SDC_attn_slice)
MODE_SDC_func_yorkton_attn := $(SDC_yorkton_attn)
MODE_SDC_shift_yorkton_attn := $(SHIFT_SDC_yorkton_attn)

# Top abstract: the LEF, then one session for each corner's timing view
$(TOP)/yorkton_attn.lef: $(TOP)/routed.odb $(call stamp,flow/abstract.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_yorkton_attn))
	$(call pnr_stage,yorkton_attn,abstract,abstract_lef,VIEW=lef)

$(TOP)/yorkton_attn_%.lib: $(TOP)/routed.odb $(SLICE)/attn_slice_%.lib \
  $(call stamp,flow/abstract.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_yorkton_attn))
	$(call pnr_stage,yorkton_attn,abstract,abstract_$*,VIEW=$*)

# Constraints as timed, one mode and corner a session
define timed_sdc_rule
$(BUILD)/$(1)/timed/$(1).$(2).$(3).sdc: $(BUILD)/$(1)/routed.odb $$(call stamp,flow/timed_sdc.tcl $(FLOW_COMMON) $$(LEVEL_INPUTS_$(1)))
	mkdir -p $(BUILD)/$(1)/timed
	$$(call pnr_stage,$(1),timed_sdc,timed_sdc_$(2)_$(3),CORNER=$(3) MODE_SDC=$(MODE_SDC_$(2)_$(1)) OUT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call timed_sdc_rule,$(level),$(mode),$(corner))))))

timed_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/timed/$(1).$(mode).$(corner).sdc))

# Each level's views under its own name
# The slice copies are one hardened layout, mirrored or not, so every copy
# takes the same extraction under its instance's name.
HANDOFF_VIEWS_attn_slice = $(SLICE)/final.gds $(SLICE)/attn_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/attn_slice_$(corner).lib) \
  $(SLICE)/routed.v $(SLICE)/routed.spef $(call timed_sdcs,attn_slice)
HANDOFF_VIEWS_yorkton_attn = $(TOP)/final.gds $(TOP)/yorkton_attn.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/yorkton_attn_$(corner).lib) \
  $(TOP)/routed.v $(TOP)/routed.spef $(SLICE)/routed.spef $(call timed_sdcs,yorkton_attn)

$(HANDOFF)/attn_slice/MANIFEST.txt: $(HANDOFF_VIEWS_attn_slice) $(call stamp,scripts/handoff.py)
	python3 scripts/handoff.py collect attn_slice $(HANDOFF)/attn_slice \
	  $(SLICE)/final.gds=attn_slice.gds $(SLICE)/attn_slice.lef=attn_slice.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/attn_slice_$(corner).lib=attn_slice_$(corner).lib) \
	  $(SLICE)/routed.v=attn_slice.v $(SLICE)/routed.spef=attn_slice.spef \
	  $(foreach sdc,$(call timed_sdcs,attn_slice),$(sdc)=$(notdir $(sdc)))

$(HANDOFF)/yorkton_attn/MANIFEST.txt: $(HANDOFF_VIEWS_yorkton_attn) $(call stamp,scripts/handoff.py)
	python3 scripts/handoff.py collect yorkton_attn $(HANDOFF)/yorkton_attn \
	  $(TOP)/final.gds=yorkton_attn.gds $(TOP)/yorkton_attn.lef=yorkton_attn.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/yorkton_attn_$(corner).lib=yorkton_attn_$(corner).lib) \
	  $(TOP)/routed.v=yorkton_attn.v $(TOP)/routed.spef=yorkton_attn.spef \
	  $(foreach copy,$(SLICE_COPIES),$(SLICE)/routed.spef=$(copy).spef) \
	  $(foreach sdc,$(call timed_sdcs,yorkton_attn),$(sdc)=$(notdir $(sdc)))

$(HANDOFF)/bank_paths.txt: $(FLAT_DIR)/bank_paths.txt
	mkdir -p $(HANDOFF)
	cp $< $@

# The views must hold what the cluster expects: eight slice instances in
# the top's GDS, each level's macro and cell names, a SPEF for each copy.
$(HANDOFF)/check.log: $(HANDOFF)/attn_slice/MANIFEST.txt $(HANDOFF)/yorkton_attn/MANIFEST.txt $(HANDOFF)/bank_paths.txt
	python3 scripts/handoff.py check $(HANDOFF) > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

# The check must fail on views with a slice instance or a copy's SPEF missing.
$(HANDOFF)/check_fails.log: $(HANDOFF)/check.log $(call stamp,scripts/handoff.py)
	python3 scripts/handoff.py faults $(HANDOFF) > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

handoff: $(HANDOFF)/check.log $(HANDOFF)/check_fails.log $(HANDOFF)/port_budgets.rst

.PHONY: handoff
