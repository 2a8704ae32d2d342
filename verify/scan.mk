# Scan shift and reset checks

SCAN_RESULTS = $(BUILD)/verify/scan
RESET_RESULTS = $(BUILD)/verify/reset
SCAN_SHIFT = python3 verify/scan/scan_shift.py --simulator "sh tools/hooks/scan_sim.sh"
RESET_X = python3 verify/reset/reset_x.py --simulator "sh tools/hooks/reset_sim.sh"
comma := ,

# Run a check, showing its lines as they come and keeping them with its status: $(call keep_output,command,file)
keep_output = mkdir -p $(dir $(2)); { $(1); echo $$? > $(2).status; } 2>&1 | tee $(2); [ "$$(cat $(2).status)" = 0 ]

# Pass only when a check failed with the given number of FAIL lines and every pattern: $(call expect_failure,file,count,patterns,case)
expect_failure = status=$$(cat $(1).status 2>/dev/null || echo missing); \
	ok=1; [ "$$status" = 1 ] || ok=0; \
	count=$$(grep -c "^FAIL" $(1) 2>/dev/null); [ "$${count:-0}" -eq $(2) ] || ok=0; \
	for pattern in $(3); do grep -Eq "$$pattern" $(1) || { echo "missing: $$pattern"; ok=0; }; done; \
	if [ $$ok = 1 ]; then echo "PASS the check refused $(4)"; else echo "FAIL the check missed $(4) (exit $$status)"; exit 1; fi

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad scan-shift-bad-enable scan-shift-bad-open \
	scan-shift-bad-cut scan-shift-bad-join scan-shift-bad-netlist scan-shift-bad-chains \
	reset-x reset-x-lane reset-x-top reset-x-rtl reset-x-bad reset-x-bad-reset \
	reset-x-bad-value reset-x-bad-output reset-x-bad-run reset-x-bad-register

# Shift through every chain of a routed top with four lanes: $(call scan_shift_top,top results,results name,options)
scan_shift_top = $(call keep_output,$(SCAN_SHIFT) top --lane-netlist $(LANE)/6_final.v --top-netlist $(1)/6_final.v \
	--out $(SCAN_RESULTS)/$(2) $(3),$(SCAN_RESULTS)/$(2).txt)

# Shift through every chain of both routed levels
scan-shift: scan-shift-lane scan-shift-top
scan-shift-lane: lane-final
	@$(call keep_output,$(SCAN_SHIFT) lane --lane-netlist $(LANE)/6_final.v --out $(SCAN_RESULTS)/lane,$(SCAN_RESULTS)/lane.txt)
scan-shift-top: lane-final top-final
	@$(call scan_shift_top,$(TOP),top)

# Broken chains that the check must refuse
scan-shift-bad: scan-shift-bad-enable scan-shift-bad-open scan-shift-bad-cut scan-shift-bad-join scan-shift-bad-netlist \
	scan-shift-bad-chains
scan-shift-bad-enable: lane-final
	@$(call keep_output,$(SCAN_SHIFT) lane --lane-netlist $(LANE)/6_final.v --mutate enable-low:5 \
		--out $(SCAN_RESULTS)/bad_enable,$(SCAN_RESULTS)/bad_enable.txt) || true
	@$(call expect_failure,$(SCAN_RESULTS)/bad_enable.txt,1,'^FAIL chain 5 .*bits differ',lane chain 5 with one scan enable tied low)
scan-shift-bad-open: lane-final
	@$(call keep_output,$(SCAN_SHIFT) lane --lane-netlist $(LANE)/6_final.v --mutate enable-open:2 \
		--out $(SCAN_RESULTS)/bad_open,$(SCAN_RESULTS)/bad_open.txt) || true
	@$(call expect_failure,$(SCAN_RESULTS)/bad_open.txt,1,'^FAIL chain 2 .*X at scan_out',lane chain 2 with one scan enable left open)
scan-shift-bad-cut: lane-final
	@$(call keep_output,$(SCAN_SHIFT) lane --lane-netlist $(LANE)/6_final.v --mutate data-cut:3 \
		--out $(SCAN_RESULTS)/bad_cut,$(SCAN_RESULTS)/bad_cut.txt) || true
	@$(call expect_failure,$(SCAN_RESULTS)/bad_cut.txt,3,'^FAIL chain 3 .*cannot trace' \
		'^FAIL chains of trace_lane 7 of 8' '^FAIL scan flip-flops off every chain',lane chain 3 cut at one scan-data pin)
scan-shift-bad-join: lane-final top-final
	@$(call scan_shift_top,$(TOP),bad_join,--mutate join:32$(comma)0) || true
	@$(call expect_failure,$(SCAN_RESULTS)/bad_join.txt,4,'^FAIL chain 32 .*starts at scan_in\[0\].*over 500.*passes through u_lane0' \
		'^FAIL chain 0 .*shares scan_in\[0\]' '^FAIL chains of trace_compressor alone 7 of 8' \
		'^FAIL chains 39 of 40',top chain 32 joined behind chain 0)
scan-shift-bad-netlist:
	@$(call keep_output,$(SCAN_SHIFT) lane --lane-netlist tests/cases/scan_truncated.v \
		--out $(SCAN_RESULTS)/bad_netlist,$(SCAN_RESULTS)/bad_netlist.txt) || true
	@$(call expect_failure,$(SCAN_RESULTS)/bad_netlist.txt,1,'^FAIL netlist: .*text ends',a netlist that ends early)

# The same join set against the unbroken chains, which the comparison must refuse beside the other four lines
scan-shift-bad-chains: lane-final top-final
	@$(call scan_shift_top,$(TOP),bad_chains,--mutate join:32$(comma)0 --same-chains $(TOP)/6_final.v) || true
	@$(call expect_failure,$(SCAN_RESULTS)/bad_chains.txt,5,'^FAIL chains as in .*chain 32 starts at scan_in\[0\]' \
		'^FAIL chain 32 ' '^FAIL chains 39 of 40',top chain 32 joined behind chain 0 against the chains it had)

# Release reset from an all-X state at a routed top with four lanes: $(call reset_x_top,top results,results name,options)
reset_x_top = $(call keep_output,$(RESET_X) top --lane-netlist $(LANE)/6_final.v --top-netlist $(1)/6_final.v \
	--out $(RESET_RESULTS)/$(2) $(3),$(RESET_RESULTS)/$(2).txt)

# Release reset from an all-X state at both routed levels, and read both interrupt registers at the top
reset-x: reset-x-lane reset-x-top
reset-x-lane: lane-final
	@$(call keep_output,$(RESET_X) lane --lane-netlist $(LANE)/6_final.v --out $(RESET_RESULTS)/lane,$(RESET_RESULTS)/lane.txt)
reset-x-top: lane-final top-final
	@$(call reset_x_top,$(TOP),top)

# The same on the RTL of both levels
reset-x-rtl:
	@$(call keep_output,$(RESET_X) lane --rtl --out $(RESET_RESULTS)/rtl_lane,$(RESET_RESULTS)/rtl_lane.txt)
	@$(call keep_output,$(RESET_X) top --rtl --out $(RESET_RESULTS)/rtl_top,$(RESET_RESULTS)/rtl_top.txt)

# Reset faults that the check must refuse
reset-x-bad: reset-x-bad-reset reset-x-bad-value reset-x-bad-output reset-x-bad-run reset-x-bad-register
reset-x-bad-reset: lane-final
	@$(call keep_output,$(RESET_X) lane --lane-netlist $(LANE)/6_final.v --mutate 'reset:bist_fail[0]' \
		--out $(RESET_RESULTS)/bad_reset,$(RESET_RESULTS)/bad_reset.txt) || true
	@$(call expect_failure,$(RESET_RESULTS)/bad_reset.txt,1,'^FAIL control bist_fail X or Z',a bist_fail flip-flop without reset)
reset-x-bad-value:
	@$(call keep_output,$(RESET_X) lane --lane-netlist tests/cases/reset_idle_low.v \
		--out $(RESET_RESULTS)/bad_value,$(RESET_RESULTS)/bad_value.txt) || true
	@$(call expect_failure,$(RESET_RESULTS)/bad_value.txt,1,'^FAIL control lane_idle .*not 1',lane_idle at 0 after reset)
reset-x-bad-output:
	@$(call keep_output,$(RESET_X) lane --lane-netlist tests/cases/reset_extra_output.v \
		--out $(RESET_RESULTS)/bad_output,$(RESET_RESULTS)/bad_output.txt) || true
	@$(call expect_failure,$(RESET_RESULTS)/bad_output.txt,1,'^FAIL outputs unclassified lane_spare',an output that is neither control nor data)
reset-x-bad-run:
	@$(call keep_output,$(RESET_X) lane --lane-netlist tests/cases/reset_unknown_cell.v \
		--out $(RESET_RESULTS)/bad_run,$(RESET_RESULTS)/bad_run.txt) || true
	@$(call expect_failure,$(RESET_RESULTS)/bad_run.txt,1,'^FAIL simulation .*exited',a netlist that the simulator cannot build)

# An enable bit of IRQ_ENABLE without reset, which irq hides while the status bits are 0 and only the read shows
reset-x-bad-register: lane-final top-final
	@$(call reset_x_top,$(TOP),bad_register,--mutate 'reset:\u_ahb.irq_enable[1]') || true
	@$(call expect_failure,$(RESET_RESULTS)/bad_register.txt,1,'^FAIL register IRQ_ENABLE .*X or Z in bit 1',an IRQ_ENABLE \
		flip-flop without reset)
