# Mask comparison of a metal-only change

MASKS := $(BUILD)/masks
MASKS_SMALL := $(MASKS)/small
MASKS_CHECK = $(PYTHON_EXE) verify/masks/compare_masks.py --threads $(THREADS)
MASK_CASES = $(PYTHON_EXE) tests/cases/mask_cases.py

# A small case takes under a second
MASKS_SMALL_TIMEOUT_S := 60

.PHONY: masks-small-cases masks-bad-small masks-bad-small-moved masks-good-small-metal masks-bad-small-top \
	masks-bad-small-read masks-bad-small-kit masks-bad-small-timeout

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
