# Physical targets of the routed levels

TARGETS_OUT = $(BUILD)/verify/targets
TARGETS_CHECK = python3 verify/targets/check_targets.py
TARGETS_CASES = tests/cases
comma := ,

.PHONY: targets targets-bad targets-bad-outline targets-bad-channels targets-bad-utilization targets-bad-scan \
	targets-bad-clock-lane targets-bad-clock-top targets-bad-truncated targets-bad-missing

# Measure both routed levels against the targets
targets: lane-final top-final
	$(TARGETS_CHECK) --lane $(LANE) --top $(TOP) --out $(TARGETS_OUT)

# Run the check on a bad case, and pass only when it exits 1 with every expected line:
# $(call targets_bad,case,options,expected lines,what was refused)
targets_bad = @mkdir -p $(TARGETS_OUT)/bad/$(1); \
	$(TARGETS_CHECK) $(2) --out $(TARGETS_OUT)/bad/$(1) > $(TARGETS_OUT)/bad/$(1).txt; \
	status=$$?; cat $(TARGETS_OUT)/bad/$(1).txt; missed=0; \
	for line in $(3); do \
		grep -q "$$line" $(TARGETS_OUT)/bad/$(1).txt || { echo "expected: $$line"; missed=1; }; \
	done; \
	if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then echo "PASS the target check refused $(4)"; \
	else echo "FAIL the target check missed $(4) (exit $$status)"; exit 1; fi

targets-bad: targets-bad-outline targets-bad-channels targets-bad-utilization targets-bad-scan \
	targets-bad-clock-lane targets-bad-clock-top targets-bad-truncated targets-bad-missing

targets-bad-outline:
	$(call targets_bad,outline,--only outline$(comma)channels --top-def $(TARGETS_CASES)/targets_square_top.def \
		--lane-lef $(TARGETS_CASES)/targets_lane.lef,'^FAIL outline: .* aspect 1.00:1' '^PASS channels',a square die)

# The buffer in the west channel must not count as the spine's logic, or u_lane1 would read 5 um
targets-bad-channels:
	$(call targets_bad,channels,--only outline$(comma)channels --top-def $(TARGETS_CASES)/targets_wide_channel_top.def \
		--lane-lef $(TARGETS_CASES)/targets_lane.lef,'^FAIL channels: u_lane1 to spine 60.0' '^PASS outline',a 60 um channel)

targets-bad-utilization:
	$(call targets_bad,utilization,--only utilization$(comma)scan_lane --lane-def $(TARGETS_CASES)/targets_dense_lane.def,\
		'^FAIL lane utilization: 79.3% ' '^PASS scan trace_lane',a lane at 79% utilization)

# The fill in the case must not count, or the utilization would read 62%
targets-bad-scan:
	$(call targets_bad,scan,--only utilization$(comma)scan_lane --lane-def $(TARGETS_CASES)/targets_broken_chain_lane.def,\
		'^FAIL scan trace_lane: 7 of 8 chains complete' \
		'^PASS lane utilization: 56.2% .*(1 tree and 1 repair cells)',a broken scan chain)

targets-bad-clock-lane:
	$(call targets_bad,clock-lane,--only clock_lane --clock-report trace_lane=$(TARGETS_CASES)/targets_clock_skewed.txt,\
		'^FAIL clock trace_lane: .*(trace$(comma) early capture)$(comma) margin -0.154',a trace register clocked 0.4 ns early)

targets-bad-clock-top:
	$(call targets_bad,clock-top,--only clock_top --clock-report trace_lane=$(TARGETS_CASES)/targets_clock_lane.txt \
		--clock-report trace_compressor=$(TARGETS_CASES)/targets_clock_top_late.txt,\
		'^PASS clock trace_lane' \
		'^FAIL clock trace_compressor: .*(u_lane2 control$(comma) late launch)$(comma) margin -0.223',a lane control register \
		at the top clocked 0.45 ns late)

targets-bad-truncated:
	$(call targets_bad,truncated,--only clock_lane --clock-report trace_lane=$(TARGETS_CASES)/targets_clock_truncated.txt,\
		'^FAIL clock trace_lane: not measured: .*no end line',a clock report cut short)

# Folders that do not exist stand for a build that has not run
targets-bad-missing:
	$(call targets_bad,missing,--lane $(TARGETS_OUT)/bad/absent/trace_lane --top $(TARGETS_OUT)/bad/absent/trace_compressor,\
		'^FAIL lane utilization: not measured' '^FAIL outline: not measured' '^FAIL clock trace_lane: not measured' \
		'^FAIL scan trace_compressor: not measured' '^targets: 0 passed$(comma) 7 failed',a build with no layouts)
