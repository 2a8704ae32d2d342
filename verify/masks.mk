# Mask comparison of the ECO's top with release 1.1's

MASKS := $(BUILD)/masks
MASKS_CASES := $(MASKS)/cases
MASKS_SMALL := $(MASKS)/small
MASKS_REFERENCE ?= $(TOP)/6_final.gds
MASKS_ECO ?= $(BUILD)/trace_compressor_eco/6_final.gds
MASKS_CHECK = $(PYTHON_EXE) verify/masks/compare_masks.py --threads $(THREADS)
MASK_CASES = $(PYTHON_EXE) tests/cases/mask_cases.py

# The top takes about 4 minutes, and a small case under a second
MASKS_TIMEOUT_S := 1800
MASKS_SMALL_TIMEOUT_S := 60

.PHONY: masks masks-bad masks-bad-moved masks-bad-nwell masks-good-metal3 masks-small-cases masks-bad-small \
	masks-bad-small-moved masks-good-small-metal masks-bad-small-top masks-bad-small-read masks-bad-small-kit \
	masks-bad-small-timeout

# Compare both tops as they stand in build/, which these targets never rebuild
masks:
	@$(call keep_output,$(MASKS_CHECK) --reference $(MASKS_REFERENCE) --candidate $(MASKS_ECO) \
		--timeout $(MASKS_TIMEOUT_S),$(MASKS)/masks.rpt)

# Copies of release 1.1's top that the check must refuse, and one that it must pass
masks-bad: masks-bad-moved masks-bad-nwell masks-good-metal3

# Run the check on a copy of the reference: $(call masks_case,case,output name)
masks_case = $(call keep_output,$(MASKS_CHECK) --reference $(MASKS_REFERENCE) --candidate $(MASKS_CASES)/$(1).gds \
	--timeout $(MASKS_TIMEOUT_S),$(MASKS)/$(2).txt)

# One scan flip-flop moved east by a site
masks-bad-moved:
	@mkdir -p $(MASKS_CASES); $(MASK_CASES) moved --gds $(MASKS_REFERENCE) --out $(MASKS_CASES)/moved.gds
	@$(call masks_case,moved,moved) || true
	@$(call expect_failure,$(MASKS)/moved.txt,6,'^FAIL 1/0 Activ.drawing differs' '^FAIL 5/0 GatPoly.drawing differs' \
		'^FAIL 6/0 Cont.drawing differs' '^masks: .*8/0 Metal1.drawing: differs$(comma) allowed',a standard cell moved by one site)

# One NWell square added to the top cell
masks-bad-nwell:
	@mkdir -p $(MASKS_CASES); $(MASK_CASES) shape --layer NWell.drawing --gds $(MASKS_REFERENCE) --out $(MASKS_CASES)/nwell.gds
	@$(call masks_case,nwell,nwell) || true
	@$(call expect_failure,$(MASKS)/nwell.txt,2,'^FAIL 31/0 NWell.drawing differs' \
		'^FAIL [0-9]+ layers compared$(comma) 1 differ$(comma) 1 outside',an NWell square added to the top cell)

# One Metal3 square added to the top cell, which must pass with Metal3 listed
masks-good-metal3:
	@mkdir -p $(MASKS_CASES); $(MASK_CASES) shape --layer Metal3.drawing --gds $(MASKS_REFERENCE) --out $(MASKS_CASES)/metal3.gds
	@if $(call masks_case,metal3,metal3) && grep -q '^masks: .*30/0 Metal3.drawing: differs, allowed: 4.000 um2' $(MASKS)/metal3.txt \
		&& grep -Eq '^PASS [0-9]+ layers compared, 1 differ, 0 outside' $(MASKS)/metal3.txt; then \
		echo "PASS the check passed a Metal3 square added to the top cell and listed Metal3"; \
	else echo "FAIL the check refused a Metal3 square or did not list Metal3"; exit 1; fi

# Small layouts of a few cells for CI, which does not build the top
masks-small-cases:
	@$(MASK_CASES) small --out $(MASKS_SMALL)

# Run the check on two small layouts: $(call masks_small,reference,candidate,output name,options)
masks_small = $(call keep_output,$(MASKS_CHECK) --reference $(MASKS_SMALL)/$(1).gds --candidate $(MASKS_SMALL)/$(2).gds \
	--timeout $(MASKS_SMALL_TIMEOUT_S) $(4),$(MASKS)/small_$(3).txt)

masks-bad-small: masks-bad-small-moved masks-good-small-metal masks-bad-small-top masks-bad-small-read \
	masks-bad-small-kit masks-bad-small-timeout

# One gate moved east by a site
masks-bad-small-moved: masks-small-cases
	@$(call masks_small,reference,moved,moved) || true
	@$(call expect_failure,$(MASKS)/small_moved.txt,7,'^FAIL 1/0 Activ.drawing differs' '^FAIL 31/0 NWell.drawing differs' \
		'^FAIL 63/0 TEXT.drawing differs outside the allowed layers: 2 texts' '^FAIL 14 layers compared$(comma) 9 differ$(comma) 6 outside',a small gate moved by one site)

# One via added and a Metal2 strap moved, which must pass with those layers listed
masks-good-small-metal: masks-small-cases
	@if $(call masks_small,reference,metal,metal) && grep -q '^masks: .*19/0 Via1.drawing: differs, allowed' $(MASKS)/small_metal.txt \
		&& grep -q '^PASS 14 layers compared, 5 differ, 0 outside' $(MASKS)/small_metal.txt; then \
		echo "PASS the check passed a small metal change and listed Via1"; \
	else echo "FAIL the check refused a small metal change or did not list Via1"; exit 1; fi

# Top cell renamed
masks-bad-small-top: masks-small-cases
	@$(call masks_small,reference,top,top) || true
	@$(call expect_failure,$(MASKS)/small_top.txt,1,'^FAIL top cells differ: masks_small and masks_small_renamed',a renamed top cell)

# Layout cut off at half its length
masks-bad-small-read: masks-small-cases
	@$(call masks_small,reference,truncated,read) || true
	@$(call expect_failure,$(MASKS)/small_read.txt,2,'^FAIL candidate: cannot read',a truncated layout)

# Layer file without the vias
masks-bad-small-kit: masks-small-cases
	@$(call masks_small,reference,reference,kit,--kit-layers $(MASKS_SMALL)/no_vias.lyp) || true
	@$(call expect_failure,$(MASKS)/small_kit.txt,7,'^FAIL kit layers: Via1.drawing is not in' \
		'^FAIL 6 allowed layers not found',a layer file without the vias)

# No time at all
masks-bad-small-timeout: masks-small-cases
	@$(call keep_output,$(MASKS_CHECK) --reference $(MASKS_SMALL)/reference.gds --candidate $(MASKS_SMALL)/metal.gds \
		--timeout 0,$(MASKS)/small_timeout.txt) || true
	@$(call expect_failure,$(MASKS)/small_timeout.txt,1,'^FAIL time-out',a comparison that runs out of time)
