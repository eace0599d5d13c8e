# Simulations of the project's own, run by Poppy in four states

CONTROL_X_FILES = $(filter-out tb/yorkton_ref_pkg.sv tb/yorkton_tb.sv,$(shell cat tb/files.f)) tb/control_x_tb.sv

# No control output unknown after reset; the same run without a reset must fail
$(BUILD)/control_x.log: $(CONTROL_X_FILES) tools/sim.mk
	mkdir -p $(BUILD)
	$(SIM) sim $(CONTROL_X_FILES) --top control_x_tb --seed 1 > $@.part 2>&1 || (tail -n 20 $@.part; exit 1)
	grep "^CONTROL X PASS" $@.part
	if $(SIM) sim $(CONTROL_X_FILES) --top control_x_tb --seed 1 +skip_reset > $(BUILD)/control_x_unreset.log 2>&1; then \
	  echo "the check passed a design that was never reset"; exit 1; fi
	mv $@.part $@

.PHONY: control-x
control-x: $(BUILD)/control_x.log
