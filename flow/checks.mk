# Floorplan and scan checks of both levels, and the faults that they must catch

CHECK_FLOORPLAN = SLICE_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl
CHECK_INPUTS := $(call stamp,scripts/check_floorplan.tcl flow/unit_plan.tcl flow/attn_slice/config.tcl flow/yorkton_attn/config.tcl)
FAULT_INPUTS := $(CHECK_INPUTS) $(call stamp,scripts/floorplan_faults.py)
CHECK_CASES := $(BUILD)/check_cases

# A routed DEF from another folder can be checked by setting these.
ROUTED_DEF_attn_slice ?= $(SLICE)/routed.def
ROUTED_DEF_yorkton_attn ?= $(TOP)/routed.def
$(SLICE)/routed.def: $(SLICE)/routed.odb
$(TOP)/routed.def: $(TOP)/routed.odb

# Good layouts
$(BUILD)/%/check.log: $(BUILD)/%/placed.odb $(CHECK_INPUTS)
	LEVEL=$* DEF=$(BUILD)/$*/placed.def $(CHECK_FLOORPLAN) > $@.part 2>&1 \
	  || (grep -E "^(PASS|FAIL)|Error" $@.part; exit 1)
	mv $@.part $@
	grep -E "^(PASS|FAIL)" $@

.SECONDEXPANSION:
$(BUILD)/%/check_routed.log: $$(ROUTED_DEF_$$*) $(CHECK_INPUTS)
	LEVEL=$* DEF=$< ROUTED=1 $(CHECK_FLOORPLAN) > $@.part 2>&1 \
	  || (grep -E "^(PASS|FAIL)|Error" $@.part; exit 1)
	mv $@.part $@
	grep -E "^(PASS|FAIL)" $@

# Faults
# Each case breaks one target in a copy of a good DEF, or in its settings,
# and the check must fail with that item's line. A case that shows the
# line keeps its note and FAIL lines in its log and drops the bad DEF.
CHECK_FAULTS_attn_slice := utilization macros_at_end macro_orientation pin_side pin_strip \
  routing_setting signal_pin_layers supply_VDD supply_VSS supply_pins slvt_share \
  scan_swap scan_chain scan_coverage scan_balance clock_gate_test
CHECK_FAULTS_yorkton_attn := outline_ratio keepout_placement keepout_cells keepout_routing \
  keepout_supply slice_count slice_orientation channel_width pins_fill_west pins_res_east \
  pins_reg_north routing_setting signal_pin_layers supply_VDD supply_VSS supply_pins slvt_share \
  scan_swap scan_chain scan_coverage scan_balance scan_chain_ends clock_gate_test

# FAIL lines that each case needs, where they differ from the fault's name
EXPECT_macro_orientation := macro_orientation_[^:]+
EXPECT_slice_orientation := slice_orientation_[^:]+
EXPECT_scan_chain := scan_chain_[0-9]+
EXPECT_attn_slice_routed_wires := routed_nets signal_wire_layers
EXPECT_yorkton_attn_routed_wires := routed_nets signal_wire_layers keepout_wires
EXPECT_attn_slice_unrouted := $(EXPECT_attn_slice_routed_wires)
EXPECT_yorkton_attn_unrouted := $(EXPECT_yorkton_attn_routed_wires)

# $(call fault_case,LEVEL,FAULT,GOOD DEF,EXTRA ENVIRONMENT)
# The unrouted case feeds the good placed DEF to the routed check as it is.
define fault_case
	mkdir -p $(@D)
	$(if $(filter unrouted,$(2)),echo "unrouted: placed DEF checked as routed",python3 scripts/floorplan_faults.py $(2) $(3) $(@:.log=.def)) > $@.part
	if LEVEL=$(1) DEF=$(if $(filter unrouted,$(2)),$(3),$(@:.log=.def)) $(4) \
	  $(if $(filter routing_setting,$(2)),FAILURE_TEST_SETTINGS=$(@:.log=.tcl)) \
	  $(CHECK_FLOORPLAN) > $(@:.log=.out) 2>&1; then \
	  grep -E "^(PASS|FAIL)" $(@:.log=.out); echo "the check passed $(1) with the fault $(2)"; exit 1; fi
	for item in $(foreach item,$(or $(EXPECT_$(1)_$(2)),$(EXPECT_$(2)),$(2)),'$(item)'); do \
	  grep -E "^FAIL ($$item):" $(@:.log=.out) >> $@.part \
	    || { grep -E "^(PASS|FAIL)|Error" $(@:.log=.out); echo "no FAIL $$item for $(1) with the fault $(2)"; exit 1; }; \
	done
	rm -f $(@:.log=.def) $(@:.log=.tcl)
	mv $@.part $@
endef

$(CHECK_CASES)/attn_slice/%.log: $(SLICE)/placed.odb $(FAULT_INPUTS)
	$(call fault_case,attn_slice,$*,$(SLICE)/placed.def)

$(CHECK_CASES)/yorkton_attn/%.log: $(TOP)/placed.odb $(FAULT_INPUTS)
	$(call fault_case,yorkton_attn,$*,$(TOP)/placed.def)

$(CHECK_CASES)/attn_slice/unrouted.log: $(SLICE)/placed.odb $(FAULT_INPUTS)
	$(call fault_case,attn_slice,unrouted,$(SLICE)/placed.def,ROUTED=1)

$(CHECK_CASES)/yorkton_attn/unrouted.log: $(TOP)/placed.odb $(FAULT_INPUTS)
	$(call fault_case,yorkton_attn,unrouted,$(TOP)/placed.def,ROUTED=1)

$(CHECK_CASES)/attn_slice/routed_wires.log: $$(ROUTED_DEF_attn_slice) $(FAULT_INPUTS)
	$(call fault_case,attn_slice,routed_wires,$<,ROUTED=1)

$(CHECK_CASES)/yorkton_attn/routed_wires.log: $$(ROUTED_DEF_yorkton_attn) $(FAULT_INPUTS)
	$(call fault_case,yorkton_attn,routed_wires,$<,ROUTED=1)

PLACED_CHECK_CASES := $(foreach level,attn_slice yorkton_attn,\
  $(patsubst %,$(CHECK_CASES)/$(level)/%.log,$(CHECK_FAULTS_$(level)) unrouted))
ROUTED_CHECK_CASES := $(CHECK_CASES)/attn_slice/routed_wires.log $(CHECK_CASES)/yorkton_attn/routed_wires.log

$(BUILD)/check_fails.log: $(PLACED_CHECK_CASES)
	cat $^ > $@

$(BUILD)/check_fails_routed.log: $(ROUTED_CHECK_CASES)
	cat $^ > $@

# both routed levels
check-routed: $(SLICE)/check_routed.log $(TOP)/check_routed.log

# every fault case, placed and routed
check-fails: $(BUILD)/check_fails.log $(BUILD)/check_fails_routed.log

.PHONY: check-routed check-fails
