# Hand-off views and the documents generated from the routed levels

HANDOFF := $(BUILD)/handoff
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_RUN = sh tools/hooks/handoff.sh
HANDOFF_VIEWS = python3 flow/handoff/views.py --run "$(HANDOFF_RUN)" --threads $(THREADS)

.PHONY: handoff handoff-bad

# Write every view of both levels from their final databases, and list them
handoff: lane-views top-final
	@$(HANDOFF_VIEWS) --build $(BUILD) --out $(HANDOFF)

# A lane database that cannot be read and a top that was never built, which must fail every view with a reason
handoff-bad:
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/build; cp -r tests/cases/handoff_broken/. $(HANDOFF_BAD)/build/; \
	$(HANDOFF_VIEWS) --build $(HANDOFF_BAD)/build --out $(HANDOFF_BAD)/views > $(HANDOFF_BAD)/views.txt 2>&1; \
	status=$$?; cat $(HANDOFF_BAD)/views.txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(HANDOFF_BAD)/views.txt) -eq 20 ] && \
		grep -q "^FAIL trace_lane/trace_lane_func.sdc: exit [1-9].*ERROR" $(HANDOFF_BAD)/views.txt && \
		grep -q "^FAIL trace_compressor/trace_compressor.gds: the flow has not written" $(HANDOFF_BAD)/views.txt; then \
		echo "PASS the hand-off refused all 20 views of a broken build, with the router's message"; \
	else echo "FAIL the hand-off missed a view that it could not write (exit $$status)"; exit 1; fi
