# Gate-level memory BIST

GATE_BIST := $(BUILD)/verify/gate_bist
GATE_BIST_CASE := tests/cases/gate_bist_history_stuck.f

.PHONY: gate-bist gate-bist-bad

# Run the march on the routed netlists, all 16 macros passing in under 6,000 cycles
gate-bist: lane-final top-final
	@mkdir -p $(GATE_BIST); status=0; \
	sh tools/hooks/gate_bist.sh $(LANE)/6_final.v $(TOP)/6_final.v $(GATE_BIST)/march || status=$$?; \
	python3 verify/gate_bist/check_run.py $(GATE_BIST)/march/gate_bist.log $$status | tee $(GATE_BIST)/march/summary.txt; \
	grep -q "^PASS gate bist" $(GATE_BIST)/march/summary.txt

# Run it with a stuck bit in one macro, which must fail that macro alone
gate-bist-bad: lane-final top-final
	@mkdir -p $(GATE_BIST); status=0; \
	sh tools/hooks/gate_bist.sh $(LANE)/6_final.v $(TOP)/6_final.v $(GATE_BIST)/fault $(GATE_BIST_CASE) || status=$$?; \
	python3 verify/gate_bist/check_run.py $(GATE_BIST)/fault/gate_bist.log $$status --fault $(GATE_BIST_CASE) \
		| tee $(GATE_BIST)/fault/summary.txt; \
	grep -q "^PASS gate bist" $(GATE_BIST)/fault/summary.txt
