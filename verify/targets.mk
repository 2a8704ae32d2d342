# Physical targets of the routed levels

TARGETS_OUT = $(BUILD)/verify/targets
TARGETS_CHECK = python3 verify/targets/check_targets.py
TARGETS_CASES = tests/cases
comma := ,

.PHONY: targets targets-bad targets-bad-outline targets-bad-area targets-bad-channels targets-bad-corridors \
	targets-bad-margin targets-good-stack targets-good-turned targets-good-through targets-bad-column \
	targets-bad-utilization targets-bad-scan targets-bad-clock-lane targets-bad-clock-top targets-bad-truncated targets-bad-unclocked targets-bad-missing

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

# Run the check on a good case, and pass only when it exits 0 with every expected line:
# $(call targets_good,case,options,expected lines,what was accepted)
targets_good = @mkdir -p $(TARGETS_OUT)/good/$(1); \
	$(TARGETS_CHECK) $(2) --out $(TARGETS_OUT)/good/$(1) > $(TARGETS_OUT)/good/$(1).txt; \
	status=$$?; cat $(TARGETS_OUT)/good/$(1).txt; missed=0; \
	for line in $(3); do \
		grep -q "$$line" $(TARGETS_OUT)/good/$(1).txt || { echo "expected: $$line"; missed=1; }; \
	done; \
	if [ $$status -eq 0 ] && [ $$missed -eq 0 ]; then echo "PASS the target check accepted $(4)"; \
	else echo "FAIL the target check refused $(4) (exit $$status)"; exit 1; fi

# Run the good floorplans with the bad cases, so that a check which refuses every layout is caught too
targets-bad: targets-bad-outline targets-bad-area targets-bad-channels targets-bad-corridors targets-bad-margin \
	targets-good-stack targets-good-turned targets-good-through targets-bad-column targets-bad-utilization targets-bad-scan targets-bad-clock-lane \
	targets-bad-clock-top targets-bad-truncated targets-bad-unclocked targets-bad-missing

# The square case has no rows, so the channels are not measured there
square_outline := area 4,545,936 um2, limit 5,400,000 um2; aspect 1.00:1
targets-bad-outline:
	$(call targets_bad,outline,--only outline$(comma)channels --top-def $(TARGETS_CASES)/targets_square_top.def \
		--lane-lef $(TARGETS_CASES)/targets_lane.lef,\
		'^FAIL outline: .* $(square_outline).*(aspect out of its band)$$' \
		'^FAIL channels: not measured: no rows',a square die)

# The routed top of release 1.0, trimmed, whose channels pass and whose die is over the area limit of release 1.1
release_outline := 3036.48 x 1886.22 um, area 5,727,469 um2, limit 5,400,000 um2; aspect 1.61:1
targets-bad-area:
	$(call targets_bad,area,--only outline$(comma)channels --top-def $(TARGETS_CASES)/targets_release_top.def \
		--lane-lef $(TARGETS_CASES)/targets_release_lane.lef,\
		'^FAIL outline: $(release_outline).*(area over its limit)$$' '^PASS channels: widest 38.4 um',the outline of \
		release 1.0 at 5.73 mm2)

# Without rows the area open to logic is unknown, so neither a wide channel nor the top's utilization may pass
# unmeasured
targets-bad-channels:
	$(call targets_bad,channels,--only channels$(comma)utilization_top \
		--top-def $(TARGETS_CASES)/targets_wide_channel_top.def --lane-lef $(TARGETS_CASES)/targets_lane.lef,\
		'^FAIL channels: not measured: no rows' \
		'^FAIL top utilization: not measured: no rows',a top without rows)

# The routed top of commit 333e819, with 130 um corridors beside the buffer SRAMs and the port bands above the
# north lanes
targets-bad-corridors:
	$(call targets_bad,corridors,--only channels --top-def $(TARGETS_CASES)/targets_corridors_top.def \
		--lane-lef $(TARGETS_CASES)/targets_top_lane.lef,\
		'^FAIL channels: widest 168.5 um (u_lane3 to logic toward u_lane0)$(comma) limit 40 um' \
		'^  u_lane0 to u_buffer.u_sram3.u_macro: 168.42 um$(comma) no open site between' \
		'^  u_lane0 to north edge: 44.94 um$(comma) no open site between',the corridors beside the SRAM stack)

# The stacked floorplans are sized for an earlier lane and are over the area limit, so only their channels are judged
targets-bad-margin:
	$(call targets_bad,margin,--only channels --top-def $(TARGETS_CASES)/targets_wide_margin_top.def \
		--lane-lef $(TARGETS_CASES)/targets_top_lane.lef,\
		'^FAIL channels: widest 60.0 um (u_lane1 to logic toward u_lane2)$(comma) limit 40 um',a 60 um blockage beside \
		u_lane1)

targets-good-stack:
	$(call targets_good,stack,--only channels --top-def $(TARGETS_CASES)/targets_stack_top.def \
		--lane-lef $(TARGETS_CASES)/targets_top_lane.lef,\
		'^PASS channels: widest 38.4 um' '^  u_buffer.u_sram2.u_macro to u_buffer.u_sram1.u_macro: 24.86 um',SRAMs \
		stacked at the south end and 38 um channels)

# Every SRAM turned, in two columns in the spine. Taken unturned, the SRAMs would overlap the east lanes and leave
# 626,324 um2 of rows open to logic instead of the 677,649 um2 that the generator counts.
targets-good-turned:
	$(call targets_good,turned,--only outline$(comma)channels$(comma)utilization_top \
		--top-def $(TARGETS_CASES)/targets_turned_top.def --lane-lef $(TARGETS_CASES)/targets_turned_lane.lef,\
		'^PASS outline: 2921.76 x 1825.74 um' '^PASS channels: widest 38.4 um' \
		'^  u_buffer.u_sram1.u_macro to u_buffer.u_sram0.u_macro: 22.00 um$(comma) no open site between' \
		'^  u_buffer.u_sram2.u_macro to logic toward u_buffer.u_sram1.u_macro: 10.46 um' \
		'^INFO top utilization: .*(1 tree and 2 repair cells); routed cells 283 um2 in 677649 um2 of rows' \
		'^targets: 2 passed$(comma) 0 failed$(comma) 1 reported',SRAMs turned in two columns in the spine)

# The channels beside the lanes blocked from the south to the north edge, both with ports. Read across the gap
# between the two edges, each would be a strip as wide as the die is tall (1969.38 um).
targets-good-through:
	$(call targets_good,through,--only channels --top-def $(TARGETS_CASES)/targets_through_top.def \
		--lane-lef $(TARGETS_CASES)/targets_top_lane.lef,\
		'^PASS channels: widest 38.4 um' \
		'^  south edge to north edge: 38.40 um$(comma) no open site along the gap.* x 1014.72' \
		'^  south edge to north edge: 38.40 um$(comma) no open site along the gap.* x 2097.12',channels \
		blocked from the south to the north edge)

# The same floorplan with a 60 um column blocked from edge to edge in the spine, with rows open on both sides, which
# only the strip between the two edges measures
targets-bad-column:
	$(call targets_bad,column,--only channels --top-def $(TARGETS_CASES)/targets_through_column_top.def \
		--lane-lef $(TARGETS_CASES)/targets_top_lane.lef,\
		'^FAIL channels: widest 60.5 um (south edge to north edge)$(comma) limit 40 um$(comma) 42 strips$(comma) 1 wider' \
		'^  south edge to north edge: 60.48 um$(comma) no open site along the gap.* x 1092.48',a 60 um \
		column blocked from the south to the north edge)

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

# A register other than a spare flip-flop that no clock reaches
targets-bad-unclocked:
	$(call targets_bad,unclocked,--only clock_lane --clock-report trace_lane=$(TARGETS_CASES)/targets_clock_unclocked.txt,\
		'^FAIL clock trace_lane: not measured: .*register u_core.state_reg\[9\]/CLK has no clock arrival',a register \
		without a clock)

targets-bad-truncated:
	$(call targets_bad,truncated,--only clock_lane --clock-report trace_lane=$(TARGETS_CASES)/targets_clock_truncated.txt,\
		'^FAIL clock trace_lane: not measured: .*no end line',a clock report cut short)

# Folders that do not exist stand for a build that has not run
targets-bad-missing:
	$(call targets_bad,missing,--lane $(TARGETS_OUT)/bad/absent/trace_lane --top $(TARGETS_OUT)/bad/absent/trace_compressor,\
		'^FAIL lane utilization: not measured' '^FAIL top utilization: not measured' '^FAIL outline: not measured' \
		'^FAIL clock trace_lane: not measured' '^FAIL scan trace_compressor: not measured' \
		'^targets: 0 passed$(comma) 8 failed$(comma) 0 reported',a build with no layouts)
