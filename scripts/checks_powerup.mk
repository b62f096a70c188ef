# ----------------------------------------------------------------------
# checks_powerup.mk : AXI ports at start-up from random power-up states
# ----------------------------------------------------------------------

POWERUP_DIR           ?= $(BUILD_DIR)/checks_powerup
POWERUP_SEEDS         ?= 2000
POWERUP_JOBS          ?= 4
POWERUP_MACROS        ?= $(or $(BENCH_MACROS),signoff/kanpur_sst.common.toml signoff/table_256x64.toml)

# A final netlist named here runs from the first seeds as well.
POWERUP_NETLIST       ?=
POWERUP_NETLIST_SEEDS ?= 40

.PHONY: powerup-check

# ======================================================================
# Start-up runs on the mended sources
# ======================================================================

# With MEND_PATCHES=eco/powerup_bench.patch the copy holds the RTL before
# the mend under the new testbench, and the check must fail.
ifneq ($(MEND),none)
powerup-check: mend-sources
	scripts/powerup_check $(POWERUP_DIR) --design $(MEND_SOURCE_DIR)/design.json --macros $(POWERUP_MACROS) \
	  --seeds $(POWERUP_SEEDS) --jobs $(POWERUP_JOBS) \
	  $(if $(POWERUP_NETLIST),--netlist $(POWERUP_NETLIST) --netlist-seeds $(POWERUP_NETLIST_SEEDS))
else
powerup-check:
	@echo "FAIL: ECO=none has no mended sources"; exit 1
endif
