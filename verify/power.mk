# Power breakdown and SRAM access counts

POWER := $(BUILD)/power
POWER_ACCESS_BENCH := $(BUILD)/power-accesses
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_FLOW ?= $(BUILD)
POWER_CONFIGS ?= trace_lane_150 trace_lane trace_compressor_150 trace_compressor
POWER_OPTIONS ?=
POWER_PERIOD_NS ?= 6.666
POWER_ACCESS_HEADER := macro,enabled_cycles,reads,writes,held_writes,unused_reads,bypassed_reads,unconsumed_reads,unmatched_consumes,bist_cycles,candidate0_writes,candidate0_held_writes

.PHONY: power-breakdown power-accesses power-breakdown-bad power-breakdown-bad-missing power-breakdown-bad-line \
	power-breakdown-bad-accesses

# Break down the power of each configuration, next to the access counts where they exist
power-breakdown:
	@python3 verify/power/breakdown.py --out $(POWER) --signoff $(POWER_SIGNOFF) --flow $(POWER_FLOW) $(POWER_OPTIONS) $(POWER_CONFIGS)

# Count the SRAM operations of the workload run with the monitor bound in
power-accesses:
	@mkdir -p $(POWER_ACCESS_BENCH) $(POWER)
	@echo "power-accesses: building the testbench with the access monitor"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module trace_compressor_tb \
		-f tb/files.f verify/power/access_monitor.sv --Mdir $(POWER_ACCESS_BENCH) -j $(THREADS) \
		> $(POWER_ACCESS_BENCH)/build.log 2>&1 || { tail -20 $(POWER_ACCESS_BENCH)/build.log; exit 1; }
	@echo "power-accesses: running test=workload at $(POWER_PERIOD_NS) ns"
	@$(POWER_ACCESS_BENCH)/Vtrace_compressor_tb +verilator+seed+1 +test=workload +period_ns=$(POWER_PERIOD_NS) \
		> $(POWER_ACCESS_BENCH)/run.log 2>&1 || { tail -20 $(POWER_ACCESS_BENCH)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_ACCESS_BENCH)/run.log || { echo "FAIL the workload run did not pass"; exit 1; }
	@{ echo "$(POWER_ACCESS_HEADER)"; sed -n 's/^ACCESS //p' $(POWER_ACCESS_BENCH)/run.log; } > $(POWER)/accesses.csv
	@rows=$$(($$(wc -l < $(POWER)/accesses.csv) - 1)); \
	if [ $$rows -ne 16 ]; then echo "FAIL $$rows macros counted, expected 16"; exit 1; fi
	@awk -F, 'NR > 1 && $$9 != 0 { print "FAIL " $$1 ": " $$9 " consumer edges without a read"; bad = 1 } END { exit bad }' $(POWER)/accesses.csv
	@column -s, -t $(POWER)/accesses.csv
	@echo "PASS access counts in $(POWER)/accesses.csv"

# Run the breakdown on a broken input and expect its message: $(call power_bad,case,options,message,what)
power_bad = mkdir -p $(POWER)/bad; \
	echo "power-breakdown-bad: $(1)"; \
	python3 verify/power/breakdown.py --out $(POWER)/bad --signoff tests/cases/$(1) $(2) trace_lane_150 \
		> $(POWER)/bad/$(1).txt 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^breakdown: ERROR .*$(3)' $(POWER)/bad/$(1).txt; then \
		echo "PASS the breakdown refused $(4): $$(grep -m1 '^breakdown: ERROR' $(POWER)/bad/$(1).txt)"; \
	else \
		echo "FAIL the breakdown missed $(4) (exit $$status)"; cat $(POWER)/bad/$(1).txt; exit 1; \
	fi

power-breakdown-bad: power-breakdown-bad-missing power-breakdown-bad-line power-breakdown-bad-accesses

# A run folder without its instance table
power-breakdown-bad-missing:
	@$(call power_bad,power_missing,--accesses none,power/instances.tsv: missing,a run without instances.tsv)

# An instance table with one garbled line
power-breakdown-bad-line:
	@$(call power_bad,power_line,--accesses none,power/instances.tsv:4: expected 6 tab-separated columns,an instance table with a garbled line)

# Access counts with a word for a number
power-breakdown-bad-accesses:
	@$(call power_bad,power_accesses,--accesses tests/cases/power_accesses/accesses.csv,accesses.csv:3: a count is not an integer,access counts with a garbled row)
