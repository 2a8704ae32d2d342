# Gate-level memory BIST

GATE_BIST := $(BUILD)/verify/gate_bist
GATE_BIST_CASE := tests/cases/gate_bist_history_stuck.f

.PHONY: gate-bist gate-bist-eco gate-bist-bad

# Run the march on the lane's and a top's routed netlists: $(call gate_bist,top results,folder[,fault case])
gate_bist = mkdir -p $(2); status=0; \
	sh tools/hooks/gate_bist.sh $(LANE)/6_final.v $(1)/6_final.v $(2) $(3) || status=$$?; \
	python3 verify/gate_bist/check_run.py $(2)/gate_bist.log $$status $(if $(3),--fault $(3)) | tee $(2)/summary.txt; \
	grep -q "^PASS gate bist" $(2)/summary.txt

# Run the march on the routed netlists, all 16 macros passing in under 6,000 cycles
gate-bist: lane-final top-final
	@$(call gate_bist,$(TOP),$(GATE_BIST)/march)

# The same on the ECO's top
gate-bist-eco: lane-final $(ECO_TOP)/6_final.v
	@$(call gate_bist,$(ECO_TOP),$(GATE_BIST)/eco)

# Run it with a stuck bit in one macro, which must fail that macro alone
gate-bist-bad: lane-final top-final
	@$(call gate_bist,$(TOP),$(GATE_BIST)/fault,$(GATE_BIST_CASE))
