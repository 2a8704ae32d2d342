# Failing paths by class at 150 MHz, on the sign-off's extraction

GRADE := $(BUILD)/verify/grade
GRADE_LIBS := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)
GRADE_LANE_SPEF := $(BUILD)/signoff/trace_lane_150/parasitics/slow_1p08V_125C.spef
GRADE_TOP_SPEF := $(BUILD)/signoff/trace_compressor_150/parasitics/slow_1p08V_125C.spef
GRADE_LANE_SDC := constraints/trace_lane/func_150.sdc
GRADE_TOP_SDC := constraints/trace_compressor/func_150.sdc

.PHONY: path-classes path-classes-bad

# Sort every endpoint's worst path at the slow corner into the plan's classes, with the inputs in CLASSES_*:
# $(call path_classes,name)
path_classes = export CLASSES_DESIGN=$(1) CLASSES_REPORT=$(GRADE)/$(1).rpt CLASSES_PATHS=$(GRADE)/$(1).paths; \
	rm -f $(GRADE)/$(1).rpt; $(call layout,verify/grade/path_classes.tcl,$(GRADE),$(GRADE),$(GRADE)/$(1).log) && \
	grep -q "^end$$" $(GRADE)/$(1).rpt && cat $(GRADE)/$(1).rpt

# Each level alone and the top with its lanes flat, in func at 150 MHz, after the whole sign-off runs at 150 MHz
path-classes: lane-final top-final
	@mkdir -p $(GRADE)
	@export CLASSES_LIBS="$(GRADE_LIBS)" CLASSES_SDC=$(GRADE_LANE_SDC) CLASSES_DB=$(LANE)/6_final.odb \
		CLASSES_SPEF=$(GRADE_LANE_SPEF); $(call path_classes,lane)
	@export CLASSES_LIBS="$(GRADE_LIBS) $(LANE)/trace_lane_slow.lib" CLASSES_SDC=$(GRADE_TOP_SDC) \
		CLASSES_DB=$(TOP)/6_final.odb CLASSES_SPEF=$(GRADE_TOP_SPEF); $(call path_classes,top)
	@export CLASSES_LIBS="$(GRADE_LIBS)" CLASSES_SDC=$(GRADE_TOP_SDC) CLASSES_NETLIST=$(TOP)/6_final.v \
		CLASSES_LANE_NETLIST=$(LANE)/6_final.v CLASSES_SPEF=$(GRADE_TOP_SPEF) CLASSES_LANE_SPEF=$(GRADE_LANE_SPEF); \
		$(call path_classes,flat)

# A lane whose extraction is missing, which must fail without a report
path-classes-bad: lane-final
	@mkdir -p $(GRADE); \
	if ( export CLASSES_LIBS="$(GRADE_LIBS)" CLASSES_SDC=$(GRADE_LANE_SDC) CLASSES_DB=$(LANE)/6_final.odb \
		CLASSES_SPEF=$(GRADE)/no_such.spef; $(call path_classes,missing) ) > $(GRADE)/missing.txt 2>&1; then \
		echo "FAIL the path classes ran without the lane's extraction"; exit 1; \
	elif [ -e $(GRADE)/missing.rpt ]; then echo "FAIL the path classes left a report without the extraction"; exit 1; \
	else echo "PASS the path classes refused a missing extraction: $$(grep -m1 ERROR $(GRADE)/missing.log)"; fi
