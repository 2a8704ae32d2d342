# Strict antenna check

ANTENNA := $(BUILD)/verify/antenna
ANTENNA_CHECK = python3 verify/antenna/strict_antenna.py --threads $(THREADS)

# The top took 30 minutes at 4 threads
ANTENNA_TIMEOUT_S := 7200

.PHONY: antenna-strict

# Check the merged top, lanes included, with a diode counted only at the layers that join it
antenna-strict: top-final
	@$(call keep_output,$(ANTENNA_CHECK) --gds $(TOP)/6_final.gds --top trace_compressor --out $(ANTENNA)/trace_compressor \
		--timeout $(ANTENNA_TIMEOUT_S),$(ANTENNA)/trace_compressor.txt)
