# ----------------------------------------------------------------------
# checks_mutants.mk : mutants of the PLL setting readback
# ----------------------------------------------------------------------

# Four threads at most, for the bench builds of the mutants
MUTANT_THREADS      := 4
READBACK_MUTANT_DIR := $(BUILD_DIR)/readback_mutants

.PHONY: readback-mutants

# The mutants apply to the patched copy of the sources.
readback-mutants: $(SOURCE_DIR)/design.json
	THREADS=$(MUTANT_THREADS) SOURCE_ROOT=$(SOURCE_DIR) scripts/readback_mutants.sh $(READBACK_MUTANT_DIR)
