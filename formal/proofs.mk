# Proofs of the slice's surviving mutants (formal/survivors)
# Each job runs its proof and its failing case one after the other on one
# thread; the job fails unless the proof passes and the failing case fails.
SURVIVOR_JOBS := mutant_08 mutant_11 mutant_25 lemma_score lemma_checksum mutant_28

# Control mutant 103, whose proof is not decided yet: outside mutant-proofs
# and own-checks, and listed as a miss until it passes
CONTROL_JOBS := lemma_key_sums mutant_103
FORMAL := $(BUILD)/formal
FORMAL_INPUTS := $(wildcard formal/survivors/*.sv formal/survivors/*.ys) \
  $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/slice/*.sv) \
  tb/cells/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeram_256x64.sv

mutant-proofs: $(SURVIVOR_JOBS:%=$(FORMAL)/%.pass)

control-mutant-proofs: $(CONTROL_JOBS:%=$(FORMAL)/%.pass)

$(FORMAL)/%.pass: $(call stamp,formal/survivors/%.sby $(FORMAL_INPUTS))
	@mkdir -p $(FORMAL)
	rm -f $@
	cd formal/survivors && sby -f -j 1 --sequential --prefix $(abspath $(FORMAL))/$* $*.sby
	touch $@

.PHONY: mutant-proofs control-mutant-proofs
