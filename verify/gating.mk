# Clock gating checks

# Lane

GATING_LANE := $(BUILD)/gating-lane
GATING_LANE_CHECKS := verify/gating/lane_checks.sv
GATING_LANE_TESTS := workload latency bist bist_fault reset offsets drain overload enable timing contention flush
GATING_LANE_SLOW_TESTS := bist bist_fault
GATING_LANE_CASE_TESTS := workload
GATING_LANE_ENABLE_MESSAGE := gating check: hash_bits differ from the ungated copy
GATING_LANE_HELD_WRITE_MESSAGE := gating check: skipped difference write at

.PHONY: gating-lane gating-lane-bad

# Build the testbench with the lane's checks bound in: $(call gating_lane_build,folder,file list)
gating_lane_build = mkdir -p $(1); echo "gating-lane: building the testbench in $(1)"; \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --binary --top-module trace_compressor_tb -f $(2) $(GATING_LANE_CHECKS) \
		--x-initial unique --x-assign unique --assert --Mdir $(1)/obj -j 4 > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }

# Run one test, which must pass with every checker reporting and no assertion failing: $(call gating_lane_run,folder,test,period)
gating_lane_run = log=$(1)/$(2)_$(3).log; \
	$(1)/obj/Vtrace_compressor_tb +verilator+seed+1 +test=$(2) +period_ns=$(3) > $$log 2>&1; run=$$?; \
	if [ $$run -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'Assertion failed' $$log \
		&& grep -q 'gating check .*: clear, [1-9]' $$log && grep -q 'gating check .*: read, ' $$log \
		&& grep -q 'gating check .*: counter, [1-9]' $$log && grep -q 'gating check .*: held write, ' $$log; then \
		echo "PASS $(2) at $(3) ns: $$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd, - | sed 's/,/, /g')"; \
	else \
		echo "FAIL $(2) at $(3) ns, exit $$run: $$(grep -m1 'Assertion failed\|BENCH FAIL' $$log || echo 'a checker did not report')"; \
		status=1; \
	fi

# Run every test of the testbench on the gated lane against the ungated copies
gating-lane:
	@$(call gating_lane_build,$(GATING_LANE),tb/files.f); \
	status=0; \
	for test in $(GATING_LANE_TESTS); do \
		$(call gating_lane_run,$(GATING_LANE),$${test},6.666); \
	done; \
	for test in $(GATING_LANE_SLOW_TESTS); do \
		$(call gating_lane_run,$(GATING_LANE),$${test},7.518); \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS gating-lane: every test passed with the gated registers equal to their copies"; \
	else echo "FAIL gating-lane: see the logs in $(GATING_LANE)"; fi; \
	exit $$status

# Run the workload on a copy of the RTL with one case's patch, which must stop at the case's message: $(call gating_lane_bad_case,case,message)
gating_lane_bad_case = folder=$(GATING_LANE)/bad/$(1); case=tests/cases/gating_lane_bad_$(1).patch; \
	echo "gating-lane-bad: applying $$case"; \
	mkdir -p $$folder; rm -rf $$folder/rtl; cp -r rtl $$folder/rtl; \
	patch -p1 -s -d $$folder < $$case || { echo "FAIL $$case does not apply to rtl/"; exit 1; }; \
	sed "s|^rtl/|$$folder/rtl/|" tb/files.f > $$folder/files.f; \
	$(call gating_lane_build,$$folder,$$folder/files.f); \
	for test in $(GATING_LANE_CASE_TESTS); do \
		log=$$folder/$$test.log; \
		echo "gating-lane-bad: running $$test with $$case"; \
		$$folder/obj/Vtrace_compressor_tb +verilator+seed+1 +test=$$test +period_ns=6.666 > $$log 2>&1; run=$$?; \
		if [ $$run -ne 0 ] && grep 'Assertion failed' $$log | grep -qF '$(2)'; then \
			echo "PASS $(1) $$test: $$(grep -m1 'Assertion failed' $$log | sed 's/^.*Assertion failed in //')"; \
		else \
			echo "FAIL $(1) $$test: the run exited $$run without '$(2)'"; status=1; \
		fi; \
	done

# Run the checks on a lane whose valid-bit gates miss the clear and on one that skips a write of a changed word,
# each of which must stop at its own checker's assertion
gating-lane-bad:
	@status=0; \
	$(call gating_lane_bad_case,enable,$(GATING_LANE_ENABLE_MESSAGE)); \
	$(call gating_lane_bad_case,held_write,$(GATING_LANE_HELD_WRITE_MESSAGE)); \
	exit $$status

# Top

TOP_GATING := $(BUILD)/gating-top

.PHONY: gating-top gating-top-bad

# Run every test with the top's gating checks bound in, and the memory tests also at the 133 MHz grade
gating-top:
	@sh verify/gating/top_bench.sh run $(TOP_GATING)

# Break each check with a patch of a copy of the RTL, which must fire that check's assertion
gating-top-bad:
	@sh verify/gating/top_bench.sh bad $(TOP_GATING)-bad
