# ----------------------------------------------------------------------
# derivative_mutants.mk : mutants of the 256x128 carry table
# ----------------------------------------------------------------------

# Four threads at most, for the bench builds of the mutants
DERIVATIVE_MUTANT_THREADS := 4
DERIVATIVE_MUTANT_DIR     := $(BUILD_DIR)/derivative_mutants

.PHONY: derivative-mutants

# The mutants apply to the patched copy of the sources.
derivative-mutants: $(DERIVATIVE_SOURCE_DIR)/design.json
	THREADS=$(DERIVATIVE_MUTANT_THREADS) SOURCE_ROOT=$(DERIVATIVE_SOURCE_DIR) DESIGN_JSON=$(DESIGN_JSON) \
	  scripts/derivative_mutants.sh $(DERIVATIVE_MUTANT_DIR)
