# Repair buffers of the routed top, by the repair that made them and the limit that needs them

BUFFERS := $(BUILD)/buffers

.PHONY: repair-buffers

# Sort the top's repair cells by repair, tree and cause, on the final database and its extraction
repair-buffers: top-final
	@mkdir -p $(BUFFERS)
	@export BUFFERS_DB=$(TOP)/6_final.odb BUFFERS_CLOCK_TREE=1 BUFFERS_SPEF=$(TOP)/6_final.spef \
		BUFFERS_GPLACE_DEF=$(TOP)/3_1_gplace.def BUFFERS_POWER=$(BUILD)/signoff/trace_compressor_150/power/instances.tsv \
		BUFFERS_REPORT=$(BUFFERS)/trace_compressor.rpt BUFFERS_TABLE=$(BUFFERS)/trace_compressor.tsv; \
		$(call layout,verify/buffers/repair_buffers.tcl,$(BUFFERS),$(BUFFERS),$(BUFFERS)/repair_buffers.log)
	@cat $(BUFFERS)/trace_compressor.rpt
