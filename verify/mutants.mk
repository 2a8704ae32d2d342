# Proofs on the mutants that the sign-off's mutant check left alive

MUTANTS := $(BUILD)/verify/mutants
MUTANT_HARNESS := verify/mutants/macro_operation.sv
MUTANT_BUDGET_S := 900

.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-hash mutant-proof-hash-bad mutant-witness mutant-witness-bad mutant-witness-top mutant-witness-top-bad

# Prove each surviving mutant equal to the original at the ports of the smallest unit that holds it
mutant-proofs:
	@status=0; \
	$(call mutant_proof,hash_bits,tests/cases/mutant_hash_bits.patch,trace_lane,$(MUTANTS)/hash_bits,$(MUTANT_HARNESS),$(MUTANT_BUDGET_S),scan_en test_mode,$(HASH_BITS_RELATION)) \
		|| status=1; \
	$(call mutant_proof,gap_fits,tests/cases/mutant_gap_fits.patch,lane_input,$(MUTANTS)/gap_fits,$(MUTANT_HARNESS),$(MUTANT_BUDGET_S),test_mode) \
		|| status=1; \
	if [ $$status -eq 0 ]; then echo "PASS mutant-proofs: both mutants are equivalent"; \
	else echo "FAIL mutant-proofs: a mutant is not proven equivalent, see above"; fi; \
	exit $$status

# Run the proof on a mutant that drops every record, which must end with a counterexample
mutant-proofs-bad:
	@mkdir -p $(MUTANTS); \
	$(call mutant_proof,gap_fits_zero,tests/cases/mutant_gap_fits_zero.patch,lane_input,$(MUTANTS)/gap_fits_zero,$(MUTANT_HARNESS),$(MUTANT_BUDGET_S),test_mode) \
		> $(MUTANTS)/gap_fits_zero.txt 2>&1; \
	status=$$?; cat $(MUTANTS)/gap_fits_zero.txt; \
	if [ $$status -eq 1 ] && grep -q "^mutant_proof gap_fits_zero:   difference at" $(MUTANTS)/gap_fits_zero.txt; then \
		echo "PASS mutant-proofs-bad: the proof refused gap_fits stuck at 0 with a counterexample"; \
	else echo "FAIL mutant-proofs-bad: the proof missed gap_fits stuck at 0 (exit $$status)"; exit 1; fi

# Prove the hash_bits mutant alone, through the original's netlist and the relation that the proof checks
mutant-proof-hash:
	@$(call mutant_proof,hash_bits,tests/cases/mutant_hash_bits.patch,trace_lane,$(MUTANTS)/hash_bits,$(MUTANT_HARNESS),$(MUTANT_BUDGET_S),scan_en test_mode,$(HASH_BITS_RELATION))

# Run the same proof, relation included, on the lane with gap_fits stuck at 0, which must end with a counterexample
mutant-proof-hash-bad:
	@mkdir -p $(MUTANTS); \
	$(call mutant_proof,hash_bad,tests/cases/mutant_gap_fits_zero.patch,trace_lane,$(MUTANTS)/hash_bad,$(MUTANT_HARNESS),$(MUTANT_BUDGET_S),scan_en test_mode,$(HASH_BITS_RELATION)) \
		> $(MUTANTS)/hash_bad.txt 2>&1; \
	status=$$?; cat $(MUTANTS)/hash_bad.txt; \
	if [ $$status -eq 1 ] && grep -q "^mutant_proof hash_bad:   difference at" $(MUTANTS)/hash_bad.txt; then \
		echo "PASS mutant-proof-hash-bad: the proof with the relation refused gap_fits stuck at 0 with a counterexample"; \
	else echo "FAIL mutant-proof-hash-bad: the proof with the relation missed gap_fits stuck at 0 (exit $$status)"; exit 1; fi

# Run the lane's witness on the original and a mutant, and compare their outputs: $(call mutant_witness,name,patch)
mutant_witness = mkdir -p $(MUTANTS)/witness_$(1); \
	rm -rf $(MUTANTS)/witness_$(1)/rtl; cp -r rtl $(MUTANTS)/witness_$(1)/rtl; \
	patch -p1 -s -d $(MUTANTS)/witness_$(1) < $(2) || { echo "FAIL $(2) does not apply to rtl/"; exit 1; }; \
	for design in original mutant; do \
		if [ $$design = original ]; then sources=rtl; else sources=$(MUTANTS)/witness_$(1)/rtl; fi; \
		echo "mutant-witness $(1): building the $$design"; \
		verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module gap_lane_tb \
			--Mdir $(MUTANTS)/witness_$(1)/$$design -j 4 $$sources/common/*.sv $$sources/lane/*.sv \
			tb/trace_tb_pkg.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sg13g2_slgcp_1.sv verify/mutants/gap_lane_tb.sv \
			> $(MUTANTS)/witness_$(1)/$$design.build.log 2>&1 \
			|| { tail -20 $(MUTANTS)/witness_$(1)/$$design.build.log; exit 1; }; \
		$(MUTANTS)/witness_$(1)/$$design/Vgap_lane_tb > $(MUTANTS)/witness_$(1)/$$design.log 2>&1; \
		grep "^gap_lane:" $(MUTANTS)/witness_$(1)/$$design.log | sed "s/^/mutant-witness $(1) $$design: /"; \
	done; \
	python3 verify/mutants/compare_records.py $(MUTANTS)/witness_$(1)/original.log $(MUTANTS)/witness_$(1)/mutant.log

# Show that gap_fits stuck at 1 changes the lane's outputs behind a restart that waits through a long gap
mutant-witness:
	@$(call mutant_witness,gap_fits,tests/cases/mutant_gap_fits.patch)

# Run the witness on the hash_bits mutant, which must give the same outputs as the original
mutant-witness-bad:
	@mkdir -p $(MUTANTS); \
	( $(call mutant_witness,hash_bits,tests/cases/mutant_hash_bits.patch) ) > $(MUTANTS)/witness_hash_bits.txt 2>&1; \
	status=$$?; cat $(MUTANTS)/witness_hash_bits.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL no difference" $(MUTANTS)/witness_hash_bits.txt; then \
		echo "PASS mutant-witness-bad: the witness found no difference where the outputs agree"; \
	else echo "FAIL mutant-witness-bad: the witness reported a difference or did not run (exit $$status)"; exit 1; fi

# Run the top's witness on the original and a mutant, and compare what AHB-Lite reads: $(call mutant_witness_top,name,patch)
mutant_witness_top = mkdir -p $(MUTANTS)/top_$(1); \
	rm -rf $(MUTANTS)/top_$(1)/rtl; cp -r rtl $(MUTANTS)/top_$(1)/rtl; \
	patch -p1 -s -d $(MUTANTS)/top_$(1) < $(2) || { echo "FAIL $(2) does not apply to rtl/"; exit 1; }; \
	for design in original mutant; do \
		if [ $$design = original ]; then sources=rtl; else sources=$(MUTANTS)/top_$(1)/rtl; fi; \
		echo "mutant-witness-top $(1): building the $$design"; \
		verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module gap_top_tb \
			--Mdir $(MUTANTS)/top_$(1)/$$design -j 4 $$sources/common/*.sv $$sources/lane/*.sv $$sources/top/*.sv \
			tb/trace_tb_pkg.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sg13g2_slgcp_1.sv verify/mutants/gap_top_tb.sv \
			> $(MUTANTS)/top_$(1)/$$design.build.log 2>&1 \
			|| { tail -20 $(MUTANTS)/top_$(1)/$$design.build.log; exit 1; }; \
		$(MUTANTS)/top_$(1)/$$design/Vgap_top_tb > $(MUTANTS)/top_$(1)/$$design.log 2>&1; \
		grep "^gap_top:" $(MUTANTS)/top_$(1)/$$design.log | sed "s/^/mutant-witness-top $(1) $$design: /"; \
	done; \
	python3 verify/mutants/compare_reads.py $(MUTANTS)/top_$(1)/original.log $(MUTANTS)/top_$(1)/mutant.log

# Show that gap_fits stuck at 1 in lane 1 alone changes the buffer that AHB-Lite reads
mutant-witness-top:
	@$(call mutant_witness_top,gap_fits_lane1,tests/cases/mutant_gap_fits_lane1.patch)

# Run the top's witness with the hash_bits mutant in place of gap_fits, which must read the same
mutant-witness-top-bad:
	@mkdir -p $(MUTANTS); \
	( $(call mutant_witness_top,hash_bits,tests/cases/mutant_hash_bits.patch) ) > $(MUTANTS)/top_hash_bits.txt 2>&1; \
	status=$$?; cat $(MUTANTS)/top_hash_bits.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL no difference" $(MUTANTS)/top_hash_bits.txt; then \
		echo "PASS mutant-witness-top-bad: the top's witness found no difference without the gap_fits mutant"; \
	else echo "FAIL mutant-witness-top-bad: the top's witness reported a difference or did not run (exit $$status)"; exit 1; fi
