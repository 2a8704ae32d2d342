# Timing ECO stages

.PHONY: eco lane-eco top-eco

# Lane timing ECO on the routed lane, which the final stage reads
lane-eco: $(LANE)/5_eco.odb
$(LANE)/eco.stamp: $(LANE)/5_route.odb FORCE
	$(call stamp,$(LANE)/5_route.def flow/trace_lane/setup.tcl flow/trace_lane/eco.tcl flow/common/eco.tcl \
		$(FLOW_COMMON) $(LANE_SDC))
$(LANE)/5_eco.odb: $(LANE)/eco.stamp
	$(call layout,flow/trace_lane/eco.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/5_eco.log)
$(LANE)/5_eco.def: $(LANE)/5_eco.odb
$(LANE)/6_final.odb: $(LANE)/5_eco.odb

# Top timing ECO on the routed top, with the routed lane's views
top-eco: $(TOP)/5_eco.odb
$(TOP)/eco.stamp: $(TOP)/5_route.odb FORCE
	$(call stamp,$(TOP)/5_route.def $(LANE)/trace_lane_slow.lib $(LANE)/trace_lane_fast.lib \
		flow/trace_compressor/setup.tcl flow/trace_compressor/eco.tcl flow/common/eco.tcl $(FLOW_COMMON) $(TOP_SDC))
$(TOP)/5_eco.odb: $(TOP)/eco.stamp
	$(call layout,flow/trace_compressor/eco.tcl,$(TOP),$(TOP)/reports,$(TOP)/logs/5_eco.log)
$(TOP)/5_eco.def: $(TOP)/5_eco.odb
$(TOP)/6_final.odb: $(TOP)/5_eco.odb

eco: lane-eco top-eco
