# ----------------------------------------------------------------------
# timing.mk : block models timed at the eight-copy test top
# ----------------------------------------------------------------------

TIMING_TOP_DIR     := $(BUILD_DIR)/chip_top/timing
TIMING_TOP_CORNERS := ss ff
TIMING_TOP_FLAT    := func:ss
BLOCK_NETLIST      ?= $(BUILD_DIR)/final.v

export BLOCK_NETLIST

TIMING_TOP_INPUTS := scripts/chip_top/timing_top.tcl handoff/kanpur_sst_chip.sdc scripts/chip_top/timing.mk

# ======================================================================
# Model view
# ======================================================================

# $(call timing_top_model,MODE,CORNER)
define timing_top_model
$(TIMING_TOP_DIR)/timing_model_$(1)_$(2).json: $(HANDOFF_DIR)/$(call model_name,$(1),$(2)).lib $(TIMING_TOP_INPUTS)
	@mkdir -p $(TIMING_TOP_DIR) $(LOG_DIR)
	TIMING_VIEW=model TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_DIR=$(TIMING_TOP_DIR) \
	  $$(call run_router,scripts/chip_top/timing_top.tcl,$(LOG_DIR)/timing_model_$(1)_$(2).log)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_TOP_CORNERS),\
  $(eval $(call timing_top_model,$(mode),$(corner)))))

# ======================================================================
# Flat view
# ======================================================================

# The flat copies read the in-phase PLL view that the functional model
# session of the corner writes.
FLAT_MODE   := $(word 1,$(subst :, ,$(TIMING_TOP_FLAT)))
FLAT_CORNER := $(word 2,$(subst :, ,$(TIMING_TOP_FLAT)))

$(TIMING_TOP_DIR)/timing_flat_$(FLAT_MODE)_$(FLAT_CORNER).json: $(BLOCK_NETLIST) $(call signoff_spef,$(FLAT_CORNER)) \
    $(HANDOFF_DIR)/work/$(call model_name,func,$(FLAT_CORNER))_writer.lib $(TIMING_TOP_INPUTS)
	@mkdir -p $(TIMING_TOP_DIR) $(LOG_DIR)
	TIMING_VIEW=flat TIMING_MODE=$(FLAT_MODE) TIMING_CORNER=$(FLAT_CORNER) TIMING_DIR=$(TIMING_TOP_DIR) \
	  $(call run_router,scripts/chip_top/timing_top.tcl,$(LOG_DIR)/timing_flat_$(FLAT_MODE)_$(FLAT_CORNER).log)

# ======================================================================
# Comparison
# ======================================================================

TIMING_TOP_RESULTS := \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_TOP_CORNERS),$(TIMING_TOP_DIR)/timing_model_$(mode)_$(corner).json)) \
  $(TIMING_TOP_DIR)/timing_flat_$(FLAT_MODE)_$(FLAT_CORNER).json \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_TOP_CORNERS),$(HANDOFF_DIR)/reports/$(call clocks_name,$(mode),$(corner)).json))

.PHONY: chip-top-timing
chip-top-timing: $(TIMING_TOP_DIR)/timing_top.rpt

$(TIMING_TOP_DIR)/timing_top.rpt: $(TIMING_TOP_RESULTS) scripts/chip_top/timing_compare.py
	python3 scripts/chip_top/timing_compare.py --block $(HANDOFF_DIR)/reports --top $(TIMING_TOP_DIR) \
	  --modes "$(HANDOFF_MODES)" --corners "$(TIMING_TOP_CORNERS)" --flat $(TIMING_TOP_FLAT) --report $@.new
	mv $@.new $@
