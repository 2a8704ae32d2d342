# Flat timing across both levels

FLAT := $(BUILD)/verify/flat_timing
FLAT_BAD := $(FLAT)/bad
FLAT_RUN := python3 verify/flat_timing/run.py --threads $(THREADS)

.PHONY: flat-timing flat-timing-signoff flat-timing-150 flat-timing-signoff-150 flat-timing-bad flat-timing-bad-setup \
	flat-timing-bad-hold flat-timing-bad-unconstrained flat-timing-bad-annotation flat-timing-bad-report flat-timing-bad-compare \
	flat-timing-bad-grade flat-timing-good-grade

# Each level's own final timing, which every run with both levels sets beside the flat figures
FLAT_LEVELS := lane-final top-final lane-final-timing top-final-timing
FLAT_150_REPORTS := $(foreach level,$(LANE) $(TOP),$(foreach mode,func_150 bist_150 shift,$(level)/reports/final_timing_$(mode).rpt))
FLAT_150_LEVELS := lane-final top-final $(FLAT_150_REPORTS)

# Time a routed top with all four lanes flat: $(call flat_timing,top results,folder,options)
flat_timing = $(FLAT_RUN) --top $(1) --lane $(LANE) --out $(2) $(3)

# Time the top with all four lanes flat, on extracted wires, in every mode at the slow and the fast corner
flat-timing: $(FLAT_LEVELS)
	$(call flat_timing,$(TOP),$(FLAT))

# Run a bad case at the slow corner in func, which must fail with exactly the named lines:
# $(call flat_refuses,case,options,failing lines,pattern of the expected ones,lines matching it)
flat_refuses = @mkdir -p $(FLAT_BAD); \
	$(FLAT_RUN) --corners slow --modes func --out $(FLAT_BAD)/$(1) $(2) > $(FLAT_BAD)/$(1).txt 2>&1; \
	status=$$?; cat $(FLAT_BAD)/$(1).txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(FLAT_BAD)/$(1).txt) -eq $(3) ] && \
		[ $$(grep -Ec '$(4)' $(FLAT_BAD)/$(1).txt) -eq $(5) ]; then \
		echo "PASS flat timing refused the bad case $(1)"; \
	else echo "FAIL flat timing missed the bad case $(1)"; exit 1; fi

flat-timing-bad: flat-timing-bad-setup flat-timing-bad-hold flat-timing-bad-unconstrained flat-timing-bad-annotation \
	flat-timing-bad-report flat-timing-bad-compare flat-timing-bad-grade flat-timing-good-grade

# Clock at 200 MHz, which setup must refuse
flat-timing-bad-setup: $(FLAT_LEVELS)
	$(call flat_refuses,tight_clock,--top $(TOP) --lane $(LANE) --sdc tests/cases/flat_tight_clock.sdc,1,^FAIL slow func setup: -,1)

# Multicycle trace inputs without the hold multiplier, which hold must refuse
flat-timing-bad-hold: $(FLAT_LEVELS)
	$(call flat_refuses,multicycle_without_hold,--top $(TOP) --lane $(LANE) \
		--sdc tests/cases/flat_multicycle_without_hold.sdc,1,^FAIL slow func hold: -.* to u_lane,1)

# Clock of lane 1 stopped, which leaves its registers unconstrained
flat-timing-bad-unconstrained: $(FLAT_LEVELS)
	$(call flat_refuses,lane_clock_stopped,--top $(TOP) --lane $(LANE) \
		--sdc tests/cases/flat_lane_clock_stopped.sdc,1,^FAIL slow func unconstrained: [0-9]+ unconstrained endpoints. [1-9][0-9]* in the lanes. first u_lane1/,1)

# Lane SPEF without its first 100 nets, so that 400 drivers across the four lanes lose their parasitics
flat-timing-bad-annotation: $(FLAT_LEVELS)
	$(call flat_refuses,lane_nets_dropped,--top $(TOP) --lane $(LANE) --drop-lane-nets 100,1,^FAIL slow func annotation: [1-9][0-9]* drivers,1)

# Report with a line missing and a line the parser does not know
flat-timing-bad-report:
	$(call flat_refuses,report,--collect tests/cases/flat_reports_bad,6,^FAIL slow func report: (unparsed line .*clock_skew_ns|no line hold_tns_ns),2)

# Flat figures beside a lane report cut off before its hold line and a top without its report, which the comparison must refuse
FLAT_COMPARE_BAD := tests/cases/flat_compare_bad
flat-timing-bad-compare:
	$(call flat_refuses,compare,--collect $(FLAT_COMPARE_BAD) --top $(FLAT_COMPARE_BAD)/trace_compressor \
		--lane $(FLAT_COMPARE_BAD)/trace_lane,1,^FAIL slow func comparison: lane: .*no line hold_worst_ns; top: no report,1)

# A whole flat report and level reports of the 133 MHz grade, judged at 150 MHz, which must refuse the flat
# report's constraints and find no level report of the grade
FLAT_GRADE_BAD := tests/cases/flat_grade_bad
flat_grade_case = --collect $(FLAT_COMPARE_BAD) --top $(FLAT_GRADE_BAD)/trace_compressor --lane $(FLAT_GRADE_BAD)/trace_lane
FLAT_GRADE_FAILS := ^FAIL slow func (report: timed with .*/func.sdc. not .*/func_150.sdc|comparison: lane: no report \
	.*_func_150.rpt; top: no report .*_func_150.rpt)
flat-timing-bad-grade:
	$(call flat_refuses,grade,$(flat_grade_case) --grade 150,6,$(FLAT_GRADE_FAILS),2)

# The same files at 133 MHz, which must pass
flat-timing-good-grade:
	@mkdir -p $(FLAT_BAD); $(FLAT_RUN) --corners slow --modes func --out $(FLAT_BAD)/grade_133 $(flat_grade_case) \
		> $(FLAT_BAD)/grade_133.txt 2>&1; \
	status=$$?; cat $(FLAT_BAD)/grade_133.txt; \
	if [ $$status -eq 0 ] && grep -q '^func   setup flat .* lane .* top ' $(FLAT_BAD)/grade_133.txt \
		&& grep -q '^flat timing: 4 passed, 0 failed' $(FLAT_BAD)/grade_133.txt; then \
		echo "PASS flat timing passed the case at 133 MHz, beside both level reports"; \
	else echo "FAIL flat timing refused the case at 133 MHz or compared nothing (exit $$status)"; exit 1; fi

# Time the same on each corner's own extraction, as the whole sign-off runs of both levels wrote it
FLAT_SIGNOFF_LANE := $(BUILD)/signoff/trace_lane/parasitics
flat-timing-signoff: lane-final-timing top-final-timing
	$(call flat_timing,$(TOP),$(FLAT)/signoff,--parasitics $(BUILD)/signoff/trace_compressor/parasitics $(FLAT_SIGNOFF_LANE))

# Both at 150 MHz, with func_150.sdc and bist_150.sdc and each level's final timing on the same
flat-timing-150: $(FLAT_150_LEVELS)
	$(call flat_timing,$(TOP),$(FLAT)/150,--grade 150)
flat-timing-signoff-150: $(FLAT_150_LEVELS)
	$(call flat_timing,$(TOP),$(FLAT)/signoff_150,--grade 150 --parasitics $(BUILD)/signoff/trace_compressor_150/parasitics \
		$(BUILD)/signoff/trace_lane_150/parasitics)
