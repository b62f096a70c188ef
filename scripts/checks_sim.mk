# ----------------------------------------------------------------------
# checks_sim.mk : reset X check and scan shift simulation
# ----------------------------------------------------------------------

CHECKS_SIM_DIR := $(BUILD_DIR)/checks_sim

.PHONY: xstate-check scan-shift-check

# ======================================================================
# Unknown outputs after reset
# ======================================================================

xstate-check:
	SIMULATOR="$(SIMULATOR)" scripts/xstate_check $(CHECKS_SIM_DIR)/xstate

# ======================================================================
# Scan shift on the placed netlist
# ======================================================================

SCAN_DB ?= $(BUILD_DIR)/place.odb

$(CHECKS_SIM_DIR)/scan/netlist.v: $(SCAN_DB) scripts/scan_shift_netlist.tcl
	@mkdir -p $(dir $@) $(LOG_DIR)
	SCAN_DB=$< SCAN_OUT_DIR=$(dir $@) $(call run_router,scripts/scan_shift_netlist.tcl,$(LOG_DIR)/scan_shift_netlist.log)

# The PLL pins hold their reset setting in scan only in a mended layout.
# The release 1.1.1 base drives them from scan flops, so its shift is
# checked without them.
SCAN_PLL_PINS ?= $(if $(filter none,$(MEND)),free,held)

scan-shift-check: $(CHECKS_SIM_DIR)/scan/netlist.v
	SCAN_PLL_PINS=$(SCAN_PLL_PINS) SIMULATOR="$(SIMULATOR)" scripts/scan_shift $< $(CHECKS_SIM_DIR)/scan/chains.txt $(CHECKS_SIM_DIR)/scan
