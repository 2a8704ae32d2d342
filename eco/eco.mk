# Drop interrupt change, applied as patches to a copy of the sources

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_COMMON) $(RTL_LANE) $(RTL_TOP))

.PHONY: eco-sources eco-synth bench-trace_compressor_eco eco-patch-bad

# Apply every patch in name order to a copy of rtl/ and tb/, stopping at the first that needs fuzz or is refused
eco_apply = for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch to $(1)"; \
		patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(1) < $$patch || { echo "FAIL $$patch does not apply to $(1)"; exit 1; }; \
	done

# Patched sources, redone when a patch or a source changes
eco-sources: $(ECO)/patched.txt
$(ECO)/sources.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk)
$(ECO)/patched.txt: $(ECO)/sources.stamp
	@rm -rf $@ $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	@$(call eco_apply,$(ECO_SRC))
	@sha256sum $(ECO_PATCHES) > $@

# Synthesis of the patched top, as top-synth does for the original
eco-synth: $(ECO_TOP)/1_synth.v
$(ECO_TOP)/synth.stamp: $(ECO)/patched.txt FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(TOP_SDC))
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.stamp
	$(call synthesize,trace_compressor,$(ECO_TOP)/synth,$(ECO_RTL_FILES),trace_lane,,constraints/trace_compressor/func.sdc,$(SRAM_LIB))
	cp $(ECO_TOP)/synth/synth.v $@
	cp $(ECO_TOP)/synth/counts.rpt $(ECO_TOP)/counts.rpt
	cat $(ECO_TOP)/counts.rpt

# Design, testbench, coverage and mutant checks of the patched top
bench-trace_compressor_eco: $(ECO)/patched.txt
	signoff run signoff/trace_compressor_eco.toml --only design,bench,coverage,mutants -j $(THREADS) \
		--out $(BUILD)/signoff/trace_compressor_eco.bench

# Apply the patches to sources whose irq line has moved on, which must be refused
ECO_BAD := $(ECO)/bad
ECO_BAD_CASE := tests/cases/eco_ahb_slave_changed.patch
eco-patch-bad:
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/src && cp -r rtl tb $(ECO_BAD)/src/; \
	patch -p1 -s --no-backup-if-mismatch --fuzz=0 -d $(ECO_BAD)/src < $(ECO_BAD_CASE) \
		|| { echo "FAIL eco-patch-bad: $(ECO_BAD_CASE) does not apply to rtl/"; exit 1; }; \
	( $(call eco_apply,$(ECO_BAD)/src) ) > $(ECO_BAD)/apply.txt 2>&1; \
	status=$$?; cat $(ECO_BAD)/apply.txt; \
	if [ $$status -ne 0 ] && grep -q "^Hunk #[0-9]* FAILED" $(ECO_BAD)/apply.txt; then \
		echo "PASS eco-patch-bad: the patches were refused on the changed ahb_slave.sv"; \
	else echo "FAIL eco-patch-bad: the patches applied to the changed ahb_slave.sv (exit $$status)"; exit 1; fi
