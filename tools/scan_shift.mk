# Scan shift through every chain of each level, simulated by Poppy on the kit's cell models

SIM ?= poppy
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_SHIFT := $(BUILD)/scan_shift
# Poppy keeps a main thread beside its workers, so three workers stay within four cores
SCAN_THREADS ?= 3
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 1800

# Netlists under test, each with the DEF written beside it by the same stage
SCAN_SLICE_NETLIST ?= $(BUILD)/attn_slice/routed.v
SCAN_TOP_NETLIST ?= $(BUILD)/yorkton_attn/routed.v
SCAN_SLICE_DEF ?= $(SCAN_SLICE_NETLIST:.v=.def)
SCAN_TOP_DEF ?= $(SCAN_TOP_NETLIST:.v=.def)

SCAN_LEFS = $(addprefix $(PLATFORM_DIR)/lef/, \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef)
SCAN_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MACRO_MODELS = sim/fakeram_256x128.sv sim/fakeram_256x64.sv
SCAN_BENCH = tb/scan/scan_shift_tb.sv
SCAN_CASE = tests/cases/scan_swapped_link.txt
SCAN_CASE_CHAIN = $(shell awk '$$1 == "chain" { print $$2 }' $(SCAN_CASE))

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# function, so the simulated copy of a netlist takes the RVT names.
define scan_rvt_copy
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# $(call scan_simulate,FOLDER,NETLISTS,EXTRA OPTIONS)
define scan_simulate
	timeout $(SCAN_TIMEOUT_S) $(SIM) sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --top scan_shift_tb $(3) $(SCAN_BENCH) $(2) $(SCAN_MACRO_MODELS) $(SCAN_CELL_MODELS) \
	  -f $(SCAN_SHIFT)/$(1)/run.args +seed=$(SCAN_SEED) +capture=$(SCAN_SHIFT)/$(1)/capture.txt \
	  > $(SCAN_SHIFT)/$(1)/simulation.log 2>&1 || (tail -n 20 $(SCAN_SHIFT)/$(1)/simulation.log; exit 1)
endef

# Snapshots of the netlists and layouts, and the chains traced in each layout
$(SCAN_SHIFT)/attn_slice/chains.json: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_DEF) scripts/scan_chains.py
	rm -rf $(SCAN_SHIFT)/attn_slice
	mkdir -p $(SCAN_SHIFT)/attn_slice
	cp $(SCAN_SLICE_NETLIST) $(SCAN_SHIFT)/attn_slice/netlist.v
	cp $(SCAN_SLICE_DEF) $(SCAN_SHIFT)/attn_slice/layout.def
	python3 scripts/scan_chains.py expect $(SCAN_SHIFT)/attn_slice/layout.def --lef $(SCAN_LEFS) --members \
	  --cycles-file $(SCAN_SHIFT)/attn_slice/run.args --out $@.part > $(SCAN_SHIFT)/attn_slice/trace.log \
	  || (cat $(SCAN_SHIFT)/attn_slice/trace.log; exit 1)
	$(call scan_rvt_copy,$(SCAN_SHIFT)/attn_slice/netlist.v,$(SCAN_SHIFT)/attn_slice/simulated.v)
	mv $@.part $@

$(SCAN_SHIFT)/yorkton_attn/chains.json: $(SCAN_TOP_NETLIST) $(SCAN_TOP_DEF) $(SCAN_SHIFT)/attn_slice/chains.json scripts/scan_chains.py
	rm -rf $(SCAN_SHIFT)/yorkton_attn
	mkdir -p $(SCAN_SHIFT)/yorkton_attn
	cp $(SCAN_TOP_NETLIST) $(SCAN_SHIFT)/yorkton_attn/netlist.v
	cp $(SCAN_TOP_DEF) $(SCAN_SHIFT)/yorkton_attn/layout.def
	python3 scripts/scan_chains.py expect $(SCAN_SHIFT)/yorkton_attn/layout.def --lef $(SCAN_LEFS) \
	  --block attn_slice=$(SCAN_SHIFT)/attn_slice/chains.json \
	  --cycles-file $(SCAN_SHIFT)/yorkton_attn/run.args --out $@.part > $(SCAN_SHIFT)/yorkton_attn/trace.log \
	  || (cat $(SCAN_SHIFT)/yorkton_attn/trace.log; exit 1)
	$(call scan_rvt_copy,$(SCAN_SHIFT)/yorkton_attn/netlist.v,$(SCAN_SHIFT)/yorkton_attn/simulated.v)
	mv $@.part $@

# Shift and check
$(SCAN_SHIFT)/attn_slice.log: $(SCAN_SHIFT)/attn_slice/chains.json $(SCAN_BENCH) $(SCAN_MACRO_MODELS) tools/scan_shift.mk
	$(call scan_simulate,attn_slice,$(SCAN_SHIFT)/attn_slice/simulated.v)
	python3 scripts/scan_chains.py check $< $(SCAN_SHIFT)/attn_slice/capture.txt \
	  --netlist $(SCAN_SHIFT)/attn_slice/netlist.v > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

$(SCAN_SHIFT)/yorkton_attn.log: $(SCAN_SHIFT)/yorkton_attn/chains.json $(SCAN_BENCH) $(SCAN_MACRO_MODELS) tools/scan_shift.mk
	$(call scan_simulate,yorkton_attn,$(SCAN_SHIFT)/yorkton_attn/simulated.v $(SCAN_SHIFT)/attn_slice/simulated.v,+define+SCAN_TOP)
	python3 scripts/scan_chains.py check $< $(SCAN_SHIFT)/yorkton_attn/capture.txt \
	  --netlist $(SCAN_SHIFT)/yorkton_attn/netlist.v $(SCAN_SHIFT)/attn_slice/netlist.v > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

# The check must fail on the slice with one broken link, on that chain alone.
$(SCAN_SHIFT)/swapped_link.log: $(SCAN_SHIFT)/attn_slice/chains.json $(SCAN_CASE) scripts/break_scan_link.py $(SCAN_BENCH) $(SCAN_MACRO_MODELS) tools/scan_shift.mk
	rm -rf $(SCAN_SHIFT)/swapped_link
	mkdir -p $(SCAN_SHIFT)/swapped_link
	cp $(SCAN_SHIFT)/attn_slice/run.args $(SCAN_SHIFT)/swapped_link/run.args
	python3 scripts/break_scan_link.py $(SCAN_CASE) $(SCAN_SHIFT)/attn_slice/netlist.v \
	  $(SCAN_SHIFT)/swapped_link/netlist.v $(SCAN_LEFS) > $@.part
	$(call scan_rvt_copy,$(SCAN_SHIFT)/swapped_link/netlist.v,$(SCAN_SHIFT)/swapped_link/simulated.v)
	$(call scan_simulate,swapped_link,$(SCAN_SHIFT)/swapped_link/simulated.v)
	if python3 scripts/scan_chains.py check $< $(SCAN_SHIFT)/swapped_link/capture.txt \
	  --netlist $(SCAN_SHIFT)/swapped_link/netlist.v >> $@.part; then \
	  cat $@.part; echo "the check passed a broken scan link"; exit 1; fi
	grep -q "^FAIL chain $(SCAN_CASE_CHAIN):" $@.part || (cat $@.part; echo "no miss on chain $(SCAN_CASE_CHAIN)"; exit 1)
	test $$(grep -c "^PASS chain" $@.part) -eq $$(($$(grep -c "^chain" $(SCAN_SHIFT)/attn_slice/trace.log) - 1)) \
	  || (cat $@.part; echo "a chain other than $(SCAN_CASE_CHAIN) missed"; exit 1)
	echo "PASS the check rejects the swapped link on chain $(SCAN_CASE_CHAIN) alone" >> $@.part
	mv $@.part $@
	cat $@

.PHONY: scan-shift-slice scan-shift-top scan-shift-fails
scan-shift-slice: $(SCAN_SHIFT)/attn_slice.log
scan-shift-top: $(SCAN_SHIFT)/yorkton_attn.log
scan-shift-fails: $(SCAN_SHIFT)/swapped_link.log
