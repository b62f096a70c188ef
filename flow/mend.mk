# ----------------------------------------------------------------------
# mend.mk : power-up and scan mend of a routed layout
# ----------------------------------------------------------------------

# Release 1.4.1 mends each delivered layout on its routed database: the
# release and compact outlines after the readback patch, the grade and
# the derivative after their own flows. The mended sources are the
# layout's own patched copy with eco/powerup_* applied on top.
MEND_PATCHES    := $(sort $(wildcard eco/powerup_*.patch))
MEND_SOURCE_DIR := $(BUILD_DIR)/src_mend

ifneq ($(GRADE),)
MEND_FROM_SOURCES := $(GRADE_SOURCES)
MEND_FROM_PATCHES := $(GRADE_PATCHES)
else ifneq ($(DERIVATIVE),)
MEND_FROM_SOURCES := $(DERIVATIVE_SOURCES)
MEND_FROM_PATCHES := $(DERIVATIVE_PATCHES)
else
MEND_FROM_SOURCES := $(BASE_SOURCES)
MEND_FROM_PATCHES := $(ECO_PATCHES)
endif

# ======================================================================
# Mended sources
# ======================================================================

# A grade or derivative names its files in its own design description,
# whose copy points into the mended folder.
$(MEND_SOURCE_DIR).sum: FORCE
	$(call stamp,$@,$(MEND_FROM_SOURCES) $(MEND_FROM_PATCHES) $(MEND_PATCHES) $(DESIGN_JSON) flow/eco_sources.py,$(VARIANT))

$(MEND_SOURCE_DIR)/design.json: $(MEND_SOURCE_DIR).sum
	python3 flow/eco_sources.py --out $(MEND_SOURCE_DIR) --patches $(MEND_FROM_PATCHES) $(MEND_PATCHES) -- $(MEND_FROM_SOURCES)
ifneq ($(VARIANT),)
	sed 's|$(BUILD_DIR)/src/|$(MEND_SOURCE_DIR)/|g' $(DESIGN_JSON) > $@
endif

.PHONY: mend-sources
mend-sources: $(MEND_SOURCE_DIR)/design.json

MEND_RTL := $(patsubst $(BUILD_DIR)/src/%,$(MEND_SOURCE_DIR)/%,$(if $(VARIANT),$(SYNTH_RTL),$(addprefix $(BUILD_DIR)/src/,$(SYNTH_RTL))))

# ======================================================================
# Synthesis of the mended RTL
# ======================================================================

# The mended netlist is the reference of the sign-off equivalence run,
# and the mend copies its cones of the endpoints into the layout.
MEND_DIR       := $(BUILD_DIR)/mend
MEND_ENDPOINTS := eco/powerup_endpoints.txt

$(MEND_DIR)/synth.sum: FORCE $(MEND_SOURCE_DIR)/design.json
	$(call stamp,$@,$(MEND_RTL) $(SDC_FUNC) tools/synth.tcl $(PLL_LIB_SS),$(THREADS) $(CELL_LIBS_SS) $(MACRO_LIBS_SS))

$(MEND_DIR)/synth.v: $(MEND_DIR)/synth.sum
	@mkdir -p $(MEND_DIR)/reports
	BUILD_DIR=$(MEND_DIR) REPORT_DIR=$(MEND_DIR)/reports RTL_FILES="$(MEND_RTL)" \
	  $(call run_synthesis,$(LOG_DIR)/mend_synth.log)

.PHONY: mend-synth
mend-synth: $(MEND_DIR)/synth.v

# ======================================================================
# Mend stage
# ======================================================================

$(MEND_DIR)/plan.tcl: $(MEND_DIR)/synth.v $(MEND_ENDPOINTS) flow/mend_plan.py flow/eco_plan.py
	python3 flow/mend_plan.py --new $< --endpoints $(MEND_ENDPOINTS) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $@.new --report $(REPORT_DIR)/mend_plan.rpt
	mv $@.new $@

MEND_BASE_DB := $(FINAL_DB)

$(BUILD_DIR)/mend.sum: FORCE $(MEND_DIR)/plan.tcl $(MEND_BASE_DB)
	$(call stamp,$@,$(MEND_DIR)/plan.tcl $(MEND_BASE_DB) flow/mend.tcl $(PLL_LIB_FF) $(FLOW_COMMON),$(THREADS) $(FLOW_SETTINGS))

$(BUILD_DIR)/mend.odb: $(BUILD_DIR)/mend.sum
	MEND_BASE_DB=$(MEND_BASE_DB) MEND_PLAN=$(MEND_DIR)/plan.tcl $(call run_router,flow/mend.tcl,$(LOG_DIR)/mend.log)

.PHONY: mend
mend: $(BUILD_DIR)/mend.odb

FINAL_DB := $(BUILD_DIR)/mend.odb

# The scan chains, the four-state run and the sign-off read the mended
# netlist and RTL.
SCAN_DB := $(FINAL_DB)
export RTL_DIR := $(MEND_SOURCE_DIR)/rtl
xstate-check: $(MEND_SOURCE_DIR)/design.json

# The bench at the release reference period runs the mended copy.
BENCH_DESIGN := $(MEND_SOURCE_DIR)/design.json
bench-release-period bench-release-period-rtl: $(MEND_SOURCE_DIR)/design.json

# ======================================================================
# Close view of the mend's cells
# ======================================================================

MEND_PICTURE := $(BUILD_DIR)/mend_cells.png

.PHONY: mend-image
images: mend-image

mend-image: $(MEND_PICTURE)
	cp $(MEND_PICTURE) runs/$(SIGNOFF_NAME)_mend_cells.png

$(MEND_PICTURE): $(FINAL_DB) flow/patch_image.py
	@mkdir -p $(LOG_DIR)
	env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/patch_image.py -rd def_file=$(BUILD_DIR)/final.def \
	  -rd out=$@ -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" \
	  -rd pattern='^mend_(cell|buffer)_' -rd caption="$(IMAGE_CAPTION)" > $(LOG_DIR)/mend_image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/mend_image.log; exit 1; }
