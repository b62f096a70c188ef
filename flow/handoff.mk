# ----------------------------------------------------------------------
# handoff.mk : views of the routed block for chip integration
# ----------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func bypass shift
FINAL_DB        ?= $(BUILD_DIR)/supply.odb

# The models and clock figures are timed on the sign-off extraction of
# the same layout, from a run of that check alone in a folder of its own,
# which later sign-off runs leave in place.
EXTRACTION_DIR  := build/signoff_extraction$(RUN_SUFFIX)
MODEL_SPEF_DIR  ?= $(EXTRACTION_DIR)/parasitics

# ======================================================================
# Sign-off extraction
# ======================================================================

$(foreach corner,SS TT FF,$(MODEL_SPEF_DIR)/$(corner).spef) &: $(FINAL_DB)
	$(SIGNOFF_RUN) --only parasitics --out $(EXTRACTION_DIR)

# The whole sign-off run compares the committed views with these, so
# make signoff builds them first.
signoff: handoff

# ======================================================================
# Typical corner
# ======================================================================

PLL_LIB_TT      ?= views/channel_pll_tt.lib
CELL_LIBS_TT    := $(call cell_libs,LVT RVT SLVT,TT)
MACRO_LIBS_TT   := $(LIB_DIR)/$(TABLE_MACRO).lib $(LIB_DIR)/fakeregfile_128x64.lib $(PLL_LIB_TT)

export HANDOFF_DIR CELL_LIBS_TT MACRO_LIBS_TT MODEL_SPEF_DIR

# ======================================================================
# Names
# ======================================================================

corner_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
signoff_spef = $(MODEL_SPEF_DIR)/$(call corner_upper,$(1)).spef

# $(call model_name,MODE,CORNER): the functional models keep the plain name.
model_name   = $(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2)
# $(call clocks_name,MODE,CORNER)
clocks_name  = clocks_$(if $(filter func,$(1)),,$(1)_)$(2)

MODEL_NAMES  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call model_name,$(mode),$(corner))))
CLOCK_NAMES  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(call clocks_name,$(mode),$(corner))))

# ======================================================================
# Views
# ======================================================================

HANDOFF_COMMON := flow/handoff_setup.tcl flow/handoff.mk
CONSTRAINTS    := $(wildcard constraints/*.sdc constraints/*.tcl)

HANDOFF_VIEWS := \
  $(HANDOFF_DIR)/$(DESIGN).gds \
  $(HANDOFF_DIR)/$(DESIGN).lef \
  $(HANDOFF_DIR)/$(DESIGN).v \
  $(foreach name,$(MODEL_NAMES),$(HANDOFF_DIR)/$(name).lib $(HANDOFF_DIR)/reports/arcs_$(name).rpt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
  $(foreach name,$(CLOCK_NAMES),$(HANDOFF_DIR)/reports/$(name).rpt) \
  $(HANDOFF_DIR)/$(DESIGN)_chip.sdc

.PHONY: handoff handoff-models
handoff: $(HANDOFF_VIEWS)

handoff-models: $(foreach name,$(MODEL_NAMES),$(HANDOFF_DIR)/$(name).lib) \
                $(foreach name,$(CLOCK_NAMES),$(HANDOFF_DIR)/reports/$(name).rpt)

$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(FINAL_DB) flow/write_abstract.tcl flow/abstract_supply.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D) $(LOG_DIR)
	HANDOFF_CORNER=ss $(call run_router,flow/write_abstract.tcl,$(LOG_DIR)/handoff_abstract.log)

# The parasitics handed over are those of the sign-off extraction, which
# the models and the budget registers are timed with. Their date line is
# emptied, so that a rebuild of the same layout gives the same file.
define handoff_spef
$(HANDOFF_DIR)/$(DESIGN)_$(1).spef: $(call signoff_spef,$(1))
	@mkdir -p $$(@D)
	sed -e '1,10s/^\*DATE .*/*DATE ""/' $$< > $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# The budget registers of every mode are chosen at SS.
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(SDC_PREFIX)_%.sdc $(call signoff_spef,ss) flow/handoff_sdc.tcl $(CONSTRAINTS) $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_DIR)/work $(LOG_DIR)
	HANDOFF_CORNER=ss HANDOFF_MODE=$* $(call run_router,flow/handoff_sdc.tcl,$(LOG_DIR)/handoff_sdc_$*.log)

# ======================================================================
# Timing models
# ======================================================================

# Each mode and corner is written in a session of its own. The writer's
# draft and the measured clock arrivals come from one session, and the
# generator adds the arcs that the writer leaves out.
# $(call handoff_model,MODE,CORNER,NAME)
define handoff_model
$(HANDOFF_DIR)/work/$(3)_writer.lib $(HANDOFF_DIR)/work/$(3)_measured.json &: $(FINAL_DB) $(call signoff_spef,$(2)) \
    flow/write_timing_model.tcl $(CONSTRAINTS) $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_DIR)/work $(LOG_DIR)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(call run_router,flow/write_timing_model.tcl,$(LOG_DIR)/handoff_lib_$(3).log)

$(HANDOFF_DIR)/$(3).lib $(HANDOFF_DIR)/reports/arcs_$(3).rpt &: $(HANDOFF_DIR)/work/$(3)_writer.lib \
    $(HANDOFF_DIR)/work/$(3)_measured.json flow/write_model_arcs.py
	@mkdir -p $(HANDOFF_DIR)/reports
	python3 flow/write_model_arcs.py --reference-mhz $(REFERENCE_MHZ) $(HANDOFF_DIR)/work/$(3)_writer.lib $(HANDOFF_DIR)/work/$(3)_measured.json \
	  $(HANDOFF_DIR)/$(3).lib $(HANDOFF_DIR)/reports/arcs_$(3).rpt
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner),$(call model_name,$(mode),$(corner))))))

# ======================================================================
# Clock figures
# ======================================================================

# $(call handoff_clocks,MODE,CORNER,NAME)
define handoff_clocks
$(HANDOFF_DIR)/reports/$(3).rpt $(HANDOFF_DIR)/reports/$(3).json &: $(FINAL_DB) $(call signoff_spef,$(2)) \
    flow/handoff_clocks.tcl $(CONSTRAINTS) $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/work $(LOG_DIR)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(call run_router,flow/handoff_clocks.tcl,$(LOG_DIR)/handoff_$(3).log)
	@cat $(HANDOFF_DIR)/reports/$(3).rpt
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,\
  $(eval $(call handoff_clocks,$(mode),$(corner),$(call clocks_name,$(mode),$(corner))))))

# ======================================================================
# Committed views
# ======================================================================

# The text views that the chip reads stand in handoff/ for the release
# outline, in handoff/compact/ for the compact one and in handoff/1280/
# for the 1.28 GHz grade, and the release run compares each with this
# build. The chip clock template serves all three. It is written by hand
# in handoff/ and only copied into the build.
COMMITTED_DIR   := handoff$(if $(OUT_SUFFIX),/$(OUTLINE))$(if $(VARIANT),/$(VARIANT))
GENERATED_VIEWS := $(DESIGN).lef $(foreach name,$(MODEL_NAMES),$(name).lib) \
                   $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)
BUILD_PRODUCTS  := $(DESIGN).gds $(DESIGN).v $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef)

$(HANDOFF_DIR)/$(DESIGN)_chip.sdc: handoff/$(DESIGN)_chip.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff-views handoff-sums

# Renews the committed views from this build.
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(GENERATED_VIEWS))
	cp $^ $(COMMITTED_DIR)/

# Sizes and SHA-256 of the views that stay build products.
handoff-sums: $(addprefix $(HANDOFF_DIR)/,$(BUILD_PRODUCTS))
	@mkdir -p $(HANDOFF_DIR)/reports
	@cd $(HANDOFF_DIR) && for file in $(BUILD_PRODUCTS); do \
	  printf '%-22s %11d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done | tee reports/build_products.txt

# ======================================================================
# Release run
# ======================================================================

# The release run writes a folder of its own. The planted IR fault damages
# the report of the whole sign-off run in its copy of the project, and a
# release run in the same folder would have emptied it first.
.PHONY: release
release: handoff
	$(SIGNOFF_RUN) --release --out build/signoff_release$(RUN_SUFFIX)

# ======================================================================
# Eight-copy test top
# ======================================================================

include scripts/chip_top/timing.mk
-include scripts/chip_top/layout.mk

# Outside continuous integration.
.PHONY: chip-top
chip-top: chip-top-timing chip-top-layout
