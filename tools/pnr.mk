# Place and route: laypnr runs each stage script of flow/ in a session of its own

PNR_THREADS ?= 4
PNR = laypnr -no_splash -threads $(PNR_THREADS) -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call pnr_stage,LEVEL,SCRIPT,LOG NAME,EXTRA ENVIRONMENT)
define pnr_stage
	mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SLICE_DIR=$(BUILD)/attn_slice PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=$(SDC_$(1)) PLACE_REPORT_HOOK=tools/pnr_congestion.tcl $(4) \
	  $(PNR) -log $(BUILD)/$(1)/logs/$(3).log flow/$(2).tcl > /dev/null \
	  || (tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1)
endef
