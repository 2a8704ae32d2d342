# Hand-off views and the documents generated from the routed levels

HANDOFF := $(BUILD)/handoff
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_RUN = sh tools/hooks/handoff.sh
HANDOFF_VIEWS = python3 flow/handoff/views.py --run "$(HANDOFF_RUN)" --threads $(THREADS)

.PHONY: handoff handoff-bad handoff-bad-build handoff-bad-top-view top-pins top-pins-bad lane-pins lane-pins-bad

# Hold an abstract's outline and pins to a reference: $(call compare_pins,abstract,report[,reference])
# The top's reference is release 1.2's top, the lane's is release 1.3's lane.
LEF_COMPARE := python3 flow/handoff/lef_compare.py
TOP_PINS_REFERENCE := flow/handoff/release12_pins.lef
LANE_PINS_REFERENCE := flow/handoff/release13_lane_pins.lef
compare_pins = { mkdir -p $(dir $(2)); $(LEF_COMPARE) --pins --reference $(or $(3),$(TOP_PINS_REFERENCE)) --lef $(1) > $(2); \
	pins=$$?; cat $(2); [ $$pins -eq 0 ] && grep -q "^lef pins: \([0-9]*\) of \1 reference pins compared" $(2) && \
	grep -q "^lef compare: [1-9][0-9]* passed, 0 failed$$" $(2); }

# Write every view of both levels from their final databases, check the abstracts and timing views, and list them,
# then hold the top's abstract to release 1.2's pins and the lane's to release 1.3's
handoff: lane-views top-final top-views
	@status=0; \
	$(HANDOFF_VIEWS) --build $(BUILD) --out $(HANDOFF) || status=1; \
	$(call compare_pins,$(HANDOFF)/trace_compressor/trace_compressor.lef,$(HANDOFF)/top_pins.txt) || status=1; \
	$(call compare_pins,$(HANDOFF)/trace_lane/trace_lane.lef,$(HANDOFF)/lane_pins.txt,$(LANE_PINS_REFERENCE)) || status=1; \
	exit $$status

# Hold the top's abstract to release 1.2's pins
top-pins: top-views
	@$(call compare_pins,$(TOP)/trace_compressor.lef,$(BUILD)/top_pins/top_pins.txt)

# Hold the lane's abstract to release 1.3's pins
lane-pins: lane-views
	@$(call compare_pins,$(LANE)/trace_lane.lef,$(BUILD)/lane_pins/lane_pins.txt,$(LANE_PINS_REFERENCE))

handoff-bad: handoff-bad-build handoff-bad-top-view

# A lane database that cannot be read and a top that was never built, which must fail every view with a reason
handoff-bad-build:
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/build; cp -r tests/cases/handoff_broken/. $(HANDOFF_BAD)/build/; \
	$(HANDOFF_VIEWS) --build $(HANDOFF_BAD)/build --out $(HANDOFF_BAD)/views > $(HANDOFF_BAD)/views.txt 2>&1; \
	status=$$?; cat $(HANDOFF_BAD)/views.txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(HANDOFF_BAD)/views.txt) -eq 28 ] && \
		grep -q "^FAIL trace_lane/trace_lane_func.sdc: exit [1-9].*ERROR" $(HANDOFF_BAD)/views.txt && \
		grep -q "^FAIL trace_lane/trace_lane_func_150.sdc: exit [1-9].*ERROR" $(HANDOFF_BAD)/views.txt && \
		grep -q "^FAIL trace_compressor/trace_compressor_bist_150.sdc: exit [1-9]" $(HANDOFF_BAD)/views.txt && \
		grep -q "^FAIL trace_compressor/trace_compressor.gds: the flow has not written" $(HANDOFF_BAD)/views.txt && \
		grep -q "^FAIL trace_compressor/trace_compressor_fast.lib: the flow has not written" $(HANDOFF_BAD)/views.txt; then \
		echo "PASS the hand-off refused all 28 views of a broken build, with the router's message"; \
	else echo "FAIL the hand-off missed a view that it could not write (exit $$status)"; exit 1; fi

# A top whose fast timing view has the slow corner's minimum period, as the router writes it with both corners loaded,
# which the view checks must refuse while they pass its other views
HANDOFF_TOP_VIEW_BAD := tests/cases/handoff_top_view_bad
handoff-bad-top-view:
	@mkdir -p $(BUILD); python3 flow/handoff/view_checks.py --level trace_compressor --views $(HANDOFF_TOP_VIEW_BAD) \
		--results $(HANDOFF_TOP_VIEW_BAD) --sdc $(HANDOFF_TOP_VIEW_BAD)/func.sdc > $(BUILD)/handoff-bad-top-view.txt; \
	status=$$?; cat $(BUILD)/handoff-bad-top-view.txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(BUILD)/handoff-bad-top-view.txt) -eq 1 ] && \
		[ $$(grep -c "^PASS" $(BUILD)/handoff-bad-top-view.txt) -eq 3 ] && \
		grep -q "^FAIL trace_compressor/trace_compressor_fast.lib: minimum period [0-9.]* ns, not below the typ view's" \
		$(BUILD)/handoff-bad-top-view.txt; then \
		echo "PASS the view checks refused a fast view with the slow corner's minimum period"; \
	else echo "FAIL the view checks missed a fast view with the slow corner's minimum period (exit $$status)"; exit 1; fi

# Release 1.2's pins with obstructions over the die, which the comparison must pass, and with pin irq moved 2 um along
# its edge, which it must refuse at that pin alone
TOP_PINS_BAD := $(BUILD)/top_pins_bad
top-pins-bad:
	@mkdir -p $(TOP_PINS_BAD); \
	python3 tests/cases/lef_pin_moved.py --lef $(TOP_PINS_REFERENCE) --pin irq \
		--obstructed $(TOP_PINS_BAD)/obstructed.lef --moved $(TOP_PINS_BAD)/moved.lef || exit 1; \
	$(call compare_pins,$(TOP_PINS_BAD)/obstructed.lef,$(TOP_PINS_BAD)/obstructed.txt); obstructed=$$?; \
	$(call compare_pins,$(TOP_PINS_BAD)/moved.lef,$(TOP_PINS_BAD)/moved.txt); moved=$$?; \
	if [ $$obstructed -eq 0 ] && grep -q "^INFO lef obstructions of trace_compressor: [1-9][0-9]* statements, .* differ" \
		$(TOP_PINS_BAD)/obstructed.txt && \
		[ $$moved -ne 0 ] && [ $$(grep -c "^FAIL" $(TOP_PINS_BAD)/moved.txt) -eq 1 ] && \
		grep -q "^FAIL lef pin irq of trace_compressor: port shapes differ, 1 missing" $(TOP_PINS_BAD)/moved.txt; then \
		echo "PASS the pin comparison passed release 1.2's pins under obstructions and refused pin irq moved by 2 um"; \
	else echo "FAIL the pin comparison missed a case (exit $$obstructed with obstructions, $$moved with irq moved)"; \
		exit 1; fi

# Release 1.3's lane pins with obstructions, which the comparison must pass, and with pin lane_idle moved 2 um along
# its edge, which it must refuse at that pin alone
LANE_PINS_BAD := $(BUILD)/lane_pins_bad
lane-pins-bad:
	@mkdir -p $(LANE_PINS_BAD); \
	python3 tests/cases/lef_pin_moved.py --lef $(LANE_PINS_REFERENCE) --pin lane_idle \
		--obstructed $(LANE_PINS_BAD)/obstructed.lef --moved $(LANE_PINS_BAD)/moved.lef || exit 1; \
	$(call compare_pins,$(LANE_PINS_BAD)/obstructed.lef,$(LANE_PINS_BAD)/obstructed.txt,$(LANE_PINS_REFERENCE)); obstructed=$$?; \
	$(call compare_pins,$(LANE_PINS_BAD)/moved.lef,$(LANE_PINS_BAD)/moved.txt,$(LANE_PINS_REFERENCE)); moved=$$?; \
	if [ $$obstructed -eq 0 ] && grep -q "^INFO lef obstructions of trace_lane: [1-9][0-9]* statements, .* differ" \
		$(LANE_PINS_BAD)/obstructed.txt && \
		[ $$moved -ne 0 ] && [ $$(grep -c "^FAIL" $(LANE_PINS_BAD)/moved.txt) -eq 1 ] && \
		grep -q "^FAIL lef pin lane_idle of trace_lane: port shapes differ, 1 missing" $(LANE_PINS_BAD)/moved.txt; then \
		echo "PASS the pin comparison passed release 1.3's lane pins under obstructions and refused pin lane_idle moved by 2 um"; \
	else echo "FAIL the pin comparison missed a case (exit $$obstructed with obstructions, $$moved with lane_idle moved)"; \
		exit 1; fi

SCAN_MAP = python3 verify/scan/scan_map.py
SCAN_MAP_BAD := $(BUILD)/verify/scan_map

.PHONY: scan-map scan-map-bad scan-map-bad-cut scan-map-bad-netlist

# Trace every chain of both routed levels and write the scan port map
scan-map: lane-final top-final
	$(SCAN_MAP) --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v --out doc/scan_map.rst

# Netlists that the map must refuse, writing nothing
scan-map-bad: scan-map-bad-cut scan-map-bad-netlist
scan-map-bad-cut: top-final
	@mkdir -p $(SCAN_MAP_BAD); rm -f $(SCAN_MAP_BAD)/cut.rst; \
	$(SCAN_MAP) --lane-netlist tests/cases/scan_map_cut_chain.v --top-netlist $(TOP)/6_final.v \
		--out $(SCAN_MAP_BAD)/cut.rst > $(SCAN_MAP_BAD)/cut.txt; status=$$?; cat $(SCAN_MAP_BAD)/cut.txt; \
	if [ $$status -eq 1 ] && [ ! -e $(SCAN_MAP_BAD)/cut.rst ] && \
		grep -q "^FAIL trace_lane chain 3: cannot trace: chain3_second.SCD is tied to 0" $(SCAN_MAP_BAD)/cut.txt && \
		grep -q "^FAIL trace_compressor chain 27: cannot trace: u_lane3 chain 3" $(SCAN_MAP_BAD)/cut.txt && \
		grep -q "^FAIL trace_lane: 1 scan flip-flops on no chain, first chain3_first" $(SCAN_MAP_BAD)/cut.txt; then \
		echo "PASS the scan map refused a lane chain cut at its second flip-flop"; \
	else echo "FAIL the scan map missed a cut chain (exit $$status)"; exit 1; fi
scan-map-bad-netlist:
	@mkdir -p $(SCAN_MAP_BAD); rm -f $(SCAN_MAP_BAD)/truncated.rst; \
	$(SCAN_MAP) --lane-netlist tests/cases/scan_truncated.v --top-netlist tests/cases/scan_truncated.v \
		--out $(SCAN_MAP_BAD)/truncated.rst > $(SCAN_MAP_BAD)/truncated.txt; status=$$?; \
	cat $(SCAN_MAP_BAD)/truncated.txt; \
	if [ $$status -eq 1 ] && [ ! -e $(SCAN_MAP_BAD)/truncated.rst ] && \
		grep -q "^FAIL netlist: .*text ends" $(SCAN_MAP_BAD)/truncated.txt; then \
		echo "PASS the scan map refused a netlist that ends early"; \
	else echo "FAIL the scan map missed a netlist that ends early (exit $$status)"; exit 1; fi

BUDGET_SLACK = python3 flow/handoff/budget_slack.py --run "$(HANDOFF_RUN)" --threads $(THREADS)
BUDGET_SLACK_OUT := $(BUILD)/budget_slack

.PHONY: budget-slack budget-slack-bad

# Time every port of both routed levels against its budget, and write the figures into the budgets document
budget-slack: lane-views top-final
	$(BUDGET_SLACK) --build $(BUILD) --out $(BUDGET_SLACK_OUT)

# A report with a line that the reader does not know, which must fail and leave the document as it was
budget-slack-bad:
	@mkdir -p $(BUDGET_SLACK_OUT)/bad; cp doc/budgets.rst $(BUDGET_SLACK_OUT)/bad/budgets.rst; \
	$(BUDGET_SLACK) --build $(BUILD) --out tests/cases/budget_slack_bad --collect --doc $(BUDGET_SLACK_OUT)/bad/budgets.rst \
		> $(BUDGET_SLACK_OUT)/bad.txt; status=$$?; cat $(BUDGET_SLACK_OUT)/bad.txt; \
	if [ $$status -eq 1 ] && cmp -s doc/budgets.rst $(BUDGET_SLACK_OUT)/bad/budgets.rst && \
		grep -q "^FAIL budget slack: .*trace_lane_func.txt: unparsed line: slack rec_ready input 1 slow setup" \
		$(BUDGET_SLACK_OUT)/bad.txt; then \
		echo "PASS the budget slack refused a report line without its slack"; \
	else echo "FAIL the budget slack missed a report line without its slack (exit $$status)"; exit 1; fi

LAYOUT_FIGURES = python3 flow/handoff/layout_figures.py --run "$(HANDOFF_RUN)" --threads $(THREADS)
LAYOUT_FIGURES_OUT := $(BUILD)/layout_figures

.PHONY: layout-figures layout-figures-bad handoff-docs

# Measure the routed top and write the layout table of the integration guide
layout-figures: lane-views top-final
	$(LAYOUT_FIGURES) --build $(BUILD) --out $(LAYOUT_FIGURES_OUT)

# A clock report cut off before its fast corner, which must fail and leave the guide as it was
layout-figures-bad:
	@mkdir -p $(LAYOUT_FIGURES_OUT)/bad; cp doc/integration.rst $(LAYOUT_FIGURES_OUT)/bad/integration.rst; \
	$(LAYOUT_FIGURES) --build $(BUILD) --out tests/cases/layout_figures_bad --collect \
		--doc $(LAYOUT_FIGURES_OUT)/bad/integration.rst > $(LAYOUT_FIGURES_OUT)/bad.txt; status=$$?; \
	cat $(LAYOUT_FIGURES_OUT)/bad.txt; \
	if [ $$status -eq 1 ] && cmp -s doc/integration.rst $(LAYOUT_FIGURES_OUT)/bad/integration.rst && \
		grep -q "^FAIL layout figures: .*trace_compressor_clock.txt: not a whole clock report" $(LAYOUT_FIGURES_OUT)/bad.txt; then \
		echo "PASS the layout figures refused a clock report cut off early"; \
	else echo "FAIL the layout figures missed a clock report cut off early (exit $$status)"; exit 1; fi

# Every document that is written from the routed levels
handoff-docs: scan-map budget-slack layout-figures
