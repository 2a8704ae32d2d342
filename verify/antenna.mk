# Strict antenna check

ANTENNA := $(BUILD)/verify/antenna
ANTENNA_CASES := $(ANTENNA)/cases
ANTENNA_CHECK = python3 verify/antenna/strict_antenna.py --threads $(THREADS)
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# The top took 30 minutes at 4 threads, and a case takes seconds
ANTENNA_TIMEOUT_S := 7200
ANTENNA_CASE_TIMEOUT_S := 120

.PHONY: antenna-strict antenna-strict-bad antenna-strict-cases antenna-strict-bad-no-diode antenna-strict-bad-metal3-diode \
	antenna-strict-good-metal1-diode antenna-strict-bad-report antenna-strict-bad-categories antenna-strict-bad-run \
	antenna-strict-bad-deck

# Check the merged top, lanes included, with a diode counted only at the layers that join it
antenna-strict: top-final
	@$(call keep_output,$(ANTENNA_CHECK) --gds $(TOP)/6_final.gds --top trace_compressor --out $(ANTENNA)/trace_compressor \
		--timeout $(ANTENNA_TIMEOUT_S),$(ANTENNA)/trace_compressor.txt)

# Cases that the check must refuse, and one that it must pass
antenna-strict-bad: antenna-strict-bad-no-diode antenna-strict-bad-metal3-diode antenna-strict-good-metal1-diode \
	antenna-strict-bad-report antenna-strict-bad-categories antenna-strict-bad-run antenna-strict-bad-deck

# Write the layouts from the kit's cells, and the broken reports
antenna-strict-cases:
	@$(PYTHON_EXE) tests/cases/antenna_cases.py --cells $(CELL_GDS) --out $(ANTENNA_CASES)

# Run the check on a generated layout: $(call antenna_case,case,top cell,output name,options)
antenna_case = $(call keep_output,$(ANTENNA_CHECK) --gds $(ANTENNA_CASES)/$(1).gds --top $(2) --out $(ANTENNA)/$(3) \
	--timeout $(ANTENNA_CASE_TIMEOUT_S) $(4),$(ANTENNA)/$(3).txt)

# Plate without a diode, which the kit's deck refuses as well
antenna-strict-bad-no-diode: antenna-strict-cases
	@$(call antenna_case,no_diode,no_diode,no_diode) || true
	@$(call expect_failure,$(ANTENNA)/no_diode.txt,8,'^FAIL Ant.b_Metal1: 2 markers' '^FAIL Ant.b_TopMetal2: 2 markers',a Metal1 plate without a diode)

# Plate with a diode that only Metal3 joins, which the kit's deck passes
antenna-strict-bad-metal3-diode: antenna-strict-cases
	@$(call antenna_case,metal3_diode,metal3_diode,metal3_diode) || true
	@$(call expect_failure,$(ANTENNA)/metal3_diode.txt,8,'^FAIL Ant.b_Metal1: 2 markers' '^FAIL Ant.b_Metal2: 2 markers',a diode joined only on Metal3)

# Plate with a diode joined on Metal1, which must pass
antenna-strict-good-metal1-diode: antenna-strict-cases
	@if $(call antenna_case,metal1_diode,metal1_diode,metal1_diode); then \
		echo "PASS the check passed a Metal1 plate with a diode on Metal1"; \
	else echo "FAIL the check refused a Metal1 plate with a diode on Metal1"; exit 1; fi

# Report cut off inside its categories
antenna-strict-bad-report: antenna-strict-cases
	@$(call keep_output,$(ANTENNA_CHECK) --report $(ANTENNA_CASES)/truncated.lyrdb,$(ANTENNA)/truncated.txt) || true
	@$(call expect_failure,$(ANTENNA)/truncated.txt,2,'^FAIL report unparsable',a truncated report)

# Report without markers that holds only four of the rule categories
antenna-strict-bad-categories: antenna-strict-cases
	@$(call keep_output,$(ANTENNA_CHECK) --report $(ANTENNA_CASES)/categories_missing.lyrdb,$(ANTENNA)/categories_missing.txt) || true
	@$(call expect_failure,$(ANTENNA)/categories_missing.txt,2,'^FAIL categories missing: Ant.b_Metal2 ',a report with rule categories missing)

# Top cell that the layout does not hold, so that KLayout stops with an error
antenna-strict-bad-run: antenna-strict-cases
	@$(call antenna_case,no_diode,no_such_cell,missing_cell) || true
	@$(call expect_failure,$(ANTENNA)/missing_cell.txt,1,'^FAIL klayout: exit status 1',a run that KLayout ends with an error)

# Strict deck given as the kit's, whose edits then match nothing
antenna-strict-bad-deck: antenna-strict-bad-no-diode
	@$(call antenna_case,no_diode,no_diode,edited_deck,--kit-deck $(ANTENNA)/no_diode/strict_antenna.drc) || true
	@$(call expect_failure,$(ANTENNA)/edited_deck.txt,1,'^FAIL deck: edit .no diode flag. matched 0 times',a kit deck that the edits do not fit)
