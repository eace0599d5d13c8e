# Generated tables of the integration notes

HANDOFF := $(BUILD)/handoff

# Slice port budgets as the routed top meets them
# The stage inputs are named for the second expansion, since the Makefile
# sets them after this file is read.
$(HANDOFF)/port_budgets.rst: $(TOP)/routed.odb $(SLICE)/attn_slice.lef $(SLICE)/attn_slice_SS.lib \
  $$(call stamp,flow/port_budgets.tcl $$(FLOW_COMMON) $$(LEVEL_INPUTS_yorkton_attn) $$(LEVEL_INPUTS_attn_slice))
	mkdir -p $(@D)
	$(call pnr_stage,yorkton_attn,port_budgets,port_budgets,OUT=$@ SHIFT_SDC_FILE=$(SHIFT_SDC_yorkton_attn) \
	  SLICE_SDC_FILE=$(SDC_attn_slice) SLICE_SHIFT_SDC_FILE=$(SHIFT_SDC_attn_slice) \
	  LAYOUT_COMMIT=$$(git rev-parse --short HEAD))

port-budgets: $(HANDOFF)/port_budgets.rst

# The table in the documents is a copy, committed with the notes.
port-budget-doc: $(HANDOFF)/port_budgets.rst
	cp $< doc/port_budgets.rst

.PHONY: port-budgets port-budget-doc
