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
# Second version
# ======================================================================

# The derivative's test top mixes it with release 1.2.1 of the release
# outline, which takes the same sites of the bump array: copies 0 to 3
# are the derivative, copies 4 to 7 release 1.2.1. Release 1.2.1's
# products come from its own make (make handoff), and are never made here.
ifneq ($(DERIVATIVE),)
SECOND_BUILD_DIR     ?= build/$(DESIGN)-readback
SECOND_HANDOFF_DIR   ?= $(SECOND_BUILD_DIR)/handoff
SECOND_NETLIST       ?= $(SECOND_BUILD_DIR)/final.v
SECOND_DEF           ?= $(SECOND_BUILD_DIR)/final.def
SECOND_SPEF_DIR      ?= build/signoff_extraction-readback/parasitics
SECOND_PERIOD_PS     ?= 6944
SECOND_MACRO_LIBS_SS ?= $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib $(PLL_LIB_SS)
SECOND_MACRO_LIBS_FF ?= $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib $(PLL_LIB_FF)
SECOND_CELL          ?= $(DESIGN)_release
SECOND_COPIES        := 4 5 6 7

# The two versions share their cell and module name, so the second one
# is timed from copies that carry $(SECOND_CELL) instead.
SECOND_WORK          := $(TIMING_TOP_DIR)/second
SECOND_NETLIST_COPY  := $(SECOND_WORK)/$(SECOND_CELL).v

TIMING_SECOND_ENV := SECOND_COPIES="$(SECOND_COPIES)" SECOND_CELL=$(SECOND_CELL) SECOND_PERIOD_PS=$(SECOND_PERIOD_PS) \
  SECOND_MODEL_DIR=$(SECOND_WORK) SECOND_NETLIST=$(SECOND_NETLIST_COPY) SECOND_HANDOFF_DIR=$(SECOND_HANDOFF_DIR) \
  SECOND_SPEF_DIR=$(SECOND_SPEF_DIR) SECOND_MACRO_LIBS_SS="$(SECOND_MACRO_LIBS_SS)" SECOND_MACRO_LIBS_FF="$(SECOND_MACRO_LIBS_FF)"

$(SECOND_WORK)/%.lib: $(SECOND_HANDOFF_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e 's/^library (\(.*\)) {$$/library (\1_second) {/' -e 's/^  cell ("$(DESIGN)") {$$/  cell ("$(SECOND_CELL)") {/' $< > $@.new
	@test "$$(grep -c -e '^library (.*_second) {$$' -e '^  cell ("$(SECOND_CELL)") {$$' $@.new)" = 2 \
	  || { echo "chip-top: $< has no library and cell $(DESIGN) to rename"; exit 1; }
	mv $@.new $@

$(SECOND_NETLIST_COPY): $(SECOND_NETLIST)
	@mkdir -p $(@D)
	sed -e 's/^module $(DESIGN) (/module $(SECOND_CELL) (/' $< > $@.new
	@test "$$(grep -c '^module ' $@.new)" = 1 && grep -q '^module $(SECOND_CELL) (' $@.new \
	  || { echo "chip-top: $< is not the one module $(DESIGN)"; exit 1; }
	mv $@.new $@

$(SECOND_BUILD_DIR)/% $(SECOND_SPEF_DIR)/%:
	@echo "chip-top: no $@ of the second version; make OUTLINE=release handoff writes it"; exit 1
endif

# $(call second_model,MODE,CORNER)
second_model = $(if $(DERIVATIVE),$(SECOND_WORK)/$(call model_name,$(1),$(2)).lib)

# ======================================================================
# Model view
# ======================================================================

# $(call timing_top_model,MODE,CORNER)
define timing_top_model
$(TIMING_TOP_DIR)/timing_model_$(1)_$(2).json: $(HANDOFF_DIR)/$(call model_name,$(1),$(2)).lib $(call second_model,$(1),$(2)) \
    $(TIMING_TOP_INPUTS)
	@mkdir -p $(TIMING_TOP_DIR) $(LOG_DIR)
	$(strip $(TIMING_SECOND_ENV) TIMING_VIEW=model TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_DIR=$(TIMING_TOP_DIR)) \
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
    $(HANDOFF_DIR)/work/$(call model_name,func,$(FLAT_CORNER))_writer.lib $(TIMING_TOP_INPUTS) \
    $(if $(DERIVATIVE),$(SECOND_NETLIST_COPY) $(SECOND_SPEF_DIR)/$(call corner_upper,$(FLAT_CORNER)).spef \
      $(SECOND_HANDOFF_DIR)/work/$(call model_name,func,$(FLAT_CORNER))_writer.lib)
	@mkdir -p $(TIMING_TOP_DIR) $(LOG_DIR)
	$(strip $(TIMING_SECOND_ENV) TIMING_VIEW=flat TIMING_MODE=$(FLAT_MODE) TIMING_CORNER=$(FLAT_CORNER) TIMING_DIR=$(TIMING_TOP_DIR)) \
	  $(call run_router,scripts/chip_top/timing_top.tcl,$(LOG_DIR)/timing_flat_$(FLAT_MODE)_$(FLAT_CORNER).log)

# ======================================================================
# Comparison
# ======================================================================

TIMING_TOP_RESULTS := \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_TOP_CORNERS),$(TIMING_TOP_DIR)/timing_model_$(mode)_$(corner).json)) \
  $(TIMING_TOP_DIR)/timing_flat_$(FLAT_MODE)_$(FLAT_CORNER).json \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_TOP_CORNERS),$(HANDOFF_DIR)/reports/$(call clocks_name,$(mode),$(corner)).json)) \
  $(if $(DERIVATIVE),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_TOP_CORNERS),\
    $(SECOND_HANDOFF_DIR)/reports/$(call clocks_name,$(mode),$(corner)).json)))

.PHONY: chip-top-timing
chip-top-timing: $(TIMING_TOP_DIR)/timing_top.rpt

$(TIMING_TOP_DIR)/timing_top.rpt: $(TIMING_TOP_RESULTS) scripts/chip_top/timing_compare.py
	python3 scripts/chip_top/timing_compare.py --block $(HANDOFF_DIR)/reports --top $(TIMING_TOP_DIR) \
	  --modes "$(HANDOFF_MODES)" --corners "$(TIMING_TOP_CORNERS)" --flat $(TIMING_TOP_FLAT) --report $@.new$(if $(DERIVATIVE), \
	  --second-block $(SECOND_HANDOFF_DIR)/reports --second-copies "$(SECOND_COPIES)")
	mv $@.new $@
