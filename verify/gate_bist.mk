# Gate-level memory BIST

GATE_BIST := $(BUILD)/verify/gate_bist
GATE_BIST_CASE := tests/cases/gate_bist_history_stuck.f
GATE_BIST_PERIOD := 7.518
GATE_BIST_PERIOD_150 := 6.666

.PHONY: gate-bist gate-bist-150 gate-bist-bad gate-bist-bad-period

# Run the march on the lane's and the top's routed netlists: $(call gate_bist,folder,period ns[,fault case])
# The period and the fault go to the testbench in one argument file, since the hook passes a single file on.
gate_bist = mkdir -p $(1); status=0; \
	{ echo "+period_ns=$(2)"; $(if $(3),cat $(3);) } > $(1)/arguments.f; \
	sh tools/hooks/gate_bist.sh $(LANE)/6_final.v $(TOP)/6_final.v $(1) $(1)/arguments.f || status=$$?; \
	python3 verify/gate_bist/check_run.py $(1)/gate_bist.log $$status --period $(2) $(if $(3),--fault $(3)) \
		| tee $(1)/summary.txt; \
	grep -q "^PASS gate bist" $(1)/summary.txt

# Run the march on the routed netlists, all 16 macros passing in under 6,000 cycles
gate-bist: lane-final top-final
	@$(call gate_bist,$(GATE_BIST)/march,$(GATE_BIST_PERIOD))

# The same at 150 MHz
gate-bist-150: lane-final top-final
	@$(call gate_bist,$(GATE_BIST)/march_150,$(GATE_BIST_PERIOD_150))

# Run it with a stuck bit in one macro, which must fail that macro alone
gate-bist-bad: lane-final top-final
	@$(call gate_bist,$(GATE_BIST)/fault,$(GATE_BIST_PERIOD),$(GATE_BIST_CASE))

# Judge the log of the 133 MHz march as a 150 MHz run, which must refuse its period
gate-bist-bad-period: gate-bist
	@mkdir -p $(GATE_BIST)/period; \
	python3 verify/gate_bist/check_run.py $(GATE_BIST)/march/gate_bist.log 0 --period $(GATE_BIST_PERIOD_150) \
		> $(GATE_BIST)/period/summary.txt; \
	status=$$?; cat $(GATE_BIST)/period/summary.txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(GATE_BIST)/period/summary.txt) -eq 2 ] \
		&& grep -q '^FAIL clock period $(GATE_BIST_PERIOD) ns, asked for $(GATE_BIST_PERIOD_150) ns' $(GATE_BIST)/period/summary.txt; then \
		echo "PASS the check refused a march run at $(GATE_BIST_PERIOD) ns for $(GATE_BIST_PERIOD_150) ns"; \
	else echo "FAIL the check missed a march run at another period (exit $$status)"; exit 1; fi
