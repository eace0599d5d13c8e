# Flat timing of the top: the router extracts each routed level and times the top with every slice copy

FLAT_DIR := $(BUILD)/flat
# Each session takes about 3.5 GB, and four run side by side under make -j 4.
FLAT_THREADS ?= 2
FLAT_STA = laypnr -no_splash -threads $(FLAT_THREADS) -exit
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
# Committed inputs go by their content stamps where the Makefile defines them.
flat_sources = $(if $(value stamp),$(call stamp,$(1)),$(1))
FLAT_INPUTS = $(BUILD)/yorkton_attn/routed.spef $(BUILD)/attn_slice/routed.spef \
  $(call flat_sources,scripts/flat_timing.tcl scripts/worst_paths.tcl constraints/yorkton_attn.sdc constraints/common.sdc \
  flow/unit_plan.tcl flow/yorkton_attn/config.tcl flow/attn_slice/config.tcl signoff/pending)

# Extracted parasitics of each routed level
$(BUILD)/%/routed.spef: $(BUILD)/%/routed.odb $(call flat_sources,flow/spef.tcl flow/common.tcl)
	$(call pnr_stage,$*,spef,spef)

# $(call flat_session,MODE,CORNER,SDC,SUMMARY,LOG NAME,EXTRA ENVIRONMENT)
define flat_session
PLATFORM_DIR=$(PLATFORM_DIR) SLICE_DIR=$(BUILD)/attn_slice MODE=$(1) CORNER=$(2) SDC_FILE=$(3) \
  TOP_NETLIST=$(BUILD)/yorkton_attn/routed.v SLICE_NETLIST=$(BUILD)/attn_slice/routed.v \
  TOP_SPEF=$(BUILD)/yorkton_attn/routed.spef SLICE_SPEF=$(BUILD)/attn_slice/routed.spef \
  PENDING=signoff/pending SUMMARY=$(4) $(6) \
  $(FLAT_STA) -log $(FLAT_DIR)/logs/$(5).log scripts/flat_timing.tcl > /dev/null
endef

# $(call flat_keep,RESULTS,LOG NAME): keeps the results of a session that ran to its verdict
# A session that stops short leaves no verdict line, and the rule fails.
define flat_keep
	for result in $(1); do \
	  grep -Eq "^(PASS|OPEN|FAIL) " $$result.part || { tail -n 5 $(FLAT_DIR)/logs/$(2).log; exit 1; }; \
	  mv $$result.part $$result; done
endef

# $(call flat_keep_paths,REPORT,LOG NAME): keeps a whole path report
# The report's last line counts its tables, so a session that stops inside it
# fails the rule as well.
define flat_keep_paths
	grep -q "^tables written " $(1).part || { tail -n 5 $(FLAT_DIR)/logs/$(2).log; exit 1; }
	mv $(1).part $(1)
endef

# Fails on a result without a pass, or with a failure
flat_verdict = status=0; for result in $(1); do \
  grep -Eq "^(PASS|OPEN) " $$result && ! grep -q "^FAIL " $$result || { cat $$result; status=1; }; done; exit $$status

# The functional sessions also trace and time the bank access pipeline. A
# session keeps its results whatever their verdict, so that the bank paths
# and the path report stand apart from the flat timing's own verdict.
$(FLAT_DIR)/func_%.txt $(FLAT_DIR)/bank_paths_%.txt $(FLAT_DIR)/paths_func_%.txt: $(FLAT_INPUTS) \
  $(call flat_sources,constraints/yorkton_attn.func.sdc scripts/bank_paths.tcl)
	mkdir -p $(FLAT_DIR)/logs
	rm -f $(FLAT_DIR)/func_$*.txt.part $(FLAT_DIR)/bank_paths_$*.txt.part $(FLAT_DIR)/paths_func_$*.txt.part
	$(call flat_session,func,$*,constraints/yorkton_attn.func.sdc,$(FLAT_DIR)/func_$*.txt.part,func_$*,\
	  BANK_PATHS=$(FLAT_DIR)/bank_paths_$*.txt.part PATH_REPORT=$(FLAT_DIR)/paths_func_$*.txt.part) || true
	$(call flat_keep_paths,$(FLAT_DIR)/paths_func_$*.txt,func_$*)
	$(call flat_keep,$(FLAT_DIR)/func_$*.txt $(FLAT_DIR)/bank_paths_$*.txt,func_$*)

$(FLAT_DIR)/shift_%.txt $(FLAT_DIR)/paths_shift_%.txt: $(FLAT_INPUTS) $(call flat_sources,constraints/yorkton_attn.shift.sdc)
	mkdir -p $(FLAT_DIR)/logs
	rm -f $(FLAT_DIR)/shift_$*.txt.part $(FLAT_DIR)/paths_shift_$*.txt.part
	$(call flat_session,shift,$*,constraints/yorkton_attn.shift.sdc,$(FLAT_DIR)/shift_$*.txt.part,shift_$*,\
	  PATH_REPORT=$(FLAT_DIR)/paths_shift_$*.txt.part) || true
	$(call flat_keep_paths,$(FLAT_DIR)/paths_shift_$*.txt,shift_$*)
	$(call flat_keep,$(FLAT_DIR)/shift_$*.txt,shift_$*)

$(FLAT_DIR)/bank_paths.txt: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/bank_paths_$(corner).txt)
	cat $^ > $@

# The checks must fail a core clock cut to 600 ps, at the top and on the bank
# paths, and a top whose last slice copy has no parasitics. None may pass
# through the pending list.
$(FLAT_DIR)/fails_clock.txt: $(FLAT_INPUTS) $(call flat_sources,tests/cases/yorkton_attn.tight.sdc scripts/bank_paths.tcl)
	mkdir -p $(FLAT_DIR)/logs
	if $(call flat_session,func,SS,tests/cases/yorkton_attn.tight.sdc,$@.part,fails_clock,PENDING=/dev/null \
	  BANK_PATHS=$(FLAT_DIR)/fails_clock_banks.txt); then \
	  cat $@.part; echo "flat timing passed a 600 ps clock"; exit 1; fi
	grep "^FAIL yorkton_attn.flat_timing.func.SS: negative slack" $@.part
	grep "^FAIL yorkton_attn.bank_paths.SS: negative slack" $(FLAT_DIR)/fails_clock_banks.txt
	mv $@.part $@

FLAT_SEVEN_COPIES := SLICE_COPIES="u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6"

$(FLAT_DIR)/fails_copy.txt: $(FLAT_INPUTS) $(call flat_sources,constraints/yorkton_attn.func.sdc)
	mkdir -p $(FLAT_DIR)/logs
	if $(call flat_session,func,SS,constraints/yorkton_attn.func.sdc,$@.part,fails_copy,PENDING=/dev/null $(FLAT_SEVEN_COPIES)); then \
	  cat $@.part; echo "flat timing passed a slice copy without parasitics"; exit 1; fi
	grep "^FAIL yorkton_attn.flat_timing.func.SS: incomplete parasitics" $@.part
	mv $@.part $@

# Bank 3's crossbar input registers (link bits 864 to 1151) become inverters
# in a copy of the top, so the bank reaches every lane in seven edges.
$(FLAT_DIR)/fails_depth.txt: $(FLAT_INPUTS) $(call flat_sources,constraints/yorkton_attn.func.sdc \
  scripts/bank_paths.tcl scripts/bypass_registers.py)
	mkdir -p $(FLAT_DIR)/logs
	python3 scripts/bypass_registers.py $(BUILD)/yorkton_attn/routed.v $(FLAT_DIR)/bypassed_top.v u_crossbar.link 864 1151
	if $(call flat_session,func,SS,constraints/yorkton_attn.func.sdc,$(FLAT_DIR)/fails_depth_top.txt,fails_depth,\
	  PENDING=/dev/null TOP_NETLIST=$(FLAT_DIR)/bypassed_top.v BANK_PATHS=$@.part); then \
	  cat $@.part; echo "the bank path check passed a bank with seven edges"; exit 1; fi
	grep "^pairs not at 8 edges *8$$" $@.part
	grep "^FAIL yorkton_attn.bank_paths.SS: pipeline depth" $@.part
	mv $@.part $@

FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
FLAT_PATH_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/paths_$(mode)_$(corner).txt))

# all four sessions, functional and shift at SS and FF, with their path reports
flat-timing: $(FLAT_SUMMARIES) $(FLAT_PATH_REPORTS)
	@$(call flat_verdict,$(FLAT_SUMMARIES))

# the bank path tables of the functional sessions
bank-paths: $(FLAT_DIR)/bank_paths.txt
	@$(call flat_verdict,$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/bank_paths_$(corner).txt))

# the checks seen to fail on a tight clock, a missing slice SPEF and a short bank path
flat-timing-fails: $(FLAT_DIR)/fails_clock.txt $(FLAT_DIR)/fails_copy.txt $(FLAT_DIR)/fails_depth.txt

.PHONY: flat-timing bank-paths flat-timing-fails
