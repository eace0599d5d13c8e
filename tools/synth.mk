# Synthesis with gatesyn, and the tool commands that other make files share

SYNTH = gatesyn
EQCHECK = eqcheck
SIM = poppy
BUILD ?= build

# RTL of a level, as its design file lists it
rtl_files = $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

RTL_attn_slice := $(call rtl_files,attn_slice)
RTL_yorkton_attn := $(call rtl_files,yorkton_attn)

# The slice's slow-corner timing view, once its layout has written one.
# Without it the top treats the slices as black boxes with guessed pin times.
SLICE_LIB ?=

# Each level's functional constraints and what they source. Where the main
# Makefile defines content stamps, synthesis follows contents, not dates.
synth_inputs = tools/synth.tcl tools/synth.mk constraints/common.sdc constraints/$(1).sdc \
  constraints/$(1).func.sdc designs/$(1).json $(RTL_$(1))
synth_prerequisites = $(if $(value stamp),$(call stamp,$(call synth_inputs,$(1))),$(call synth_inputs,$(1)))

$(BUILD)/attn_slice/synth.v: $(call synth_prerequisites,attn_slice)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl attn_slice $(@D) $(RTL_attn_slice) > $(@D)/synth.log 2>&1 \
	  || (tail -n 30 $(@D)/synth.log; exit 1)

$(BUILD)/yorkton_attn/synth.v: $(call synth_prerequisites,yorkton_attn) $(SLICE_LIB)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl yorkton_attn $(@D) $(if $(SLICE_LIB),-slice_lib $(SLICE_LIB)) $(RTL_yorkton_attn) \
	  > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)

.PHONY: synth
synth: $(BUILD)/attn_slice/synth.v $(BUILD)/yorkton_attn/synth.v

# The design tools that the build calls, for the CI entry point
.PHONY: check-tools
check-tools:
	@for program in $(SYNTH) $(EQCHECK) $(SIM) $(firstword $(PNR)); do \
	  command -v $$program > /dev/null || { echo "missing tool: $$program"; exit 1; }; done
