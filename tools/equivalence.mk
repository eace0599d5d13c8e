# Equivalence of each level's last netlist with its RTL, by eqcheck

# Last netlist of each level; the layout flow points these at its placed netlist
NETLIST_attn_slice ?= $(BUILD)/attn_slice/synth.v
NETLIST_yorkton_attn ?= $(BUILD)/yorkton_attn/synth.v

EQ_WALL_S ?= 3600

comma := ,
space := $(subst x, ,x)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

EQ_LIBS_attn_slice = $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram_256x64.lib
EQ_LIBS_yorkton_attn = $(EQ_CELL_LIBS)
EQ_BOXES_yorkton_attn = --blackbox attn_slice
EQ_CLOCKS_attn_slice = [clk]
EQ_CLOCKS_yorkton_attn = [clk, reg_clk]

# Two unrelated clocks: glitches and crossings are left to the sign-off checks
EQ_CONTROL_yorkton_attn = control_rule: off

# Job layout
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder of eq/ with its inputs in eq/in/.
# Scan is compared in functional mode: scan_en and test_mode are held at 0,
# and scan_out leaves both the reference and a copy of the netlist.
.SECONDEXPANSION:
$(BUILD)/%/eq/verdict.txt: $$(NETLIST_$$*) $(BUILD)/%/synth.v $$(RTL_$$*) tools/equivalence.mk
	rm -rf $(BUILD)/$*/eq
	mkdir -p $(BUILD)/$*/eq/in
	$(SYNTH) ref --top $* $(EQ_BOXES_$*) $(addprefix --lib ,$(EQ_LIBS_$*)) --ignore-assertions \
	  --remove-port scan_out --findings $(BUILD)/$*/eq/in/ref.findings -o $(BUILD)/$*/eq/in/ref.v \
	  $(RTL_$*) > $(BUILD)/$*/eq/ref.log 2>&1 || (tail -n 20 $(BUILD)/$*/eq/ref.log; exit 1)
	perl -0pe 's/(module\s+$*\s*\([^;]*?),\s*scan_out\s*([,)])/$$1$$2/s; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
	  $(NETLIST_$*) > $(BUILD)/$*/eq/in/net.v
	cp -r $(BUILD)/$*/synth/hints $(BUILD)/$*/eq/in/hints
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: $(call yaml_list,$(realpath $(EQ_LIBS_$*)))"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/$*/eq/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(EQ_CLOCKS_$*)"; \
	  $(if $(EQ_CONTROL_$*),echo "$(EQ_CONTROL_$*)";) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(BUILD)/$*/eq/job.yaml
	cd $$(realpath $(BUILD)/$*/eq) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || (tail -n 5 run.log; exit 1)
	grep 'Verdict' $(BUILD)/$*/eq/run.log > $@

.PHONY: eqcheck
eqcheck: $(BUILD)/attn_slice/eq/verdict.txt $(BUILD)/yorkton_attn/eq/verdict.txt

# The name that the rest of the build uses
.PHONY: equivalence
equivalence: eqcheck
