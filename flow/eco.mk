# ----------------------------------------------------------------------
# eco.mk : functional patch of the routed release 1.1.1 block
# ----------------------------------------------------------------------

# The RTL and testbench changes stand as patches in eco/, applied to a
# copy of the sources. The frozen sources and scripts build the routed
# database of release 1.1.1 in the base folder, and the patch stage edits
# that database.
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_REWIRE  := eco/$(ECO)_rewire.txt
SOURCE_DIR  := $(BUILD_DIR)/src

ifeq ($(ECO_PATCHES),)
$(error no patches eco/$(ECO)_*.patch)
endif

# ======================================================================
# Patched sources
# ======================================================================

BASE_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv))

$(SOURCE_DIR).sum: FORCE
	$(call stamp,$@,$(BASE_SOURCES) $(ECO_PATCHES) flow/eco_sources.py,$(ECO))

$(SOURCE_DIR)/design.json: $(SOURCE_DIR).sum
	python3 flow/eco_sources.py --out $(SOURCE_DIR) --patches $(ECO_PATCHES) -- $(BASE_SOURCES)

.PHONY: eco-sources
eco-sources: $(SOURCE_DIR)/design.json

ECO_RTL := $(addprefix $(SOURCE_DIR)/,$(SYNTH_RTL))
export RTL_FILES := $(ECO_RTL)

# ======================================================================
# Release 1.1.1 database
# ======================================================================

# The base is built by its own make, from the unchanged sources. Its
# stages keep content stamps, so this reruns nothing once they are made.
# The patched copy's settings stay out of its environment.
.PHONY: base
base:
	env -u RTL_FILES -u RTL_DIR -u MODEL_SPEF_DIR -u FINAL_DB $(MAKE) --no-print-directory ECO=none finish

$(BASE_DIR)/supply.odb $(BASE_DIR)/final.def $(BASE_DIR)/final.v $(BASE_DIR)/synth.v: base

# ======================================================================
# Synthesis of the patched RTL
# ======================================================================

$(BUILD_DIR)/synth.sum: FORCE $(SOURCE_DIR)/design.json
	$(call stamp,$@,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl $(PLL_LIB_SS),$(THREADS) $(CELL_LIBS_SS) $(MACRO_LIBS_SS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sum
	$(call run_synthesis,$(LOG_DIR)/synth.log)

synth: $(BUILD_DIR)/synth.v

# ======================================================================
# Patch stage
# ======================================================================

$(BUILD_DIR)/patch_plan.tcl: $(BUILD_DIR)/synth.v $(BASE_DIR)/final.v $(BASE_DIR)/synth.v $(ECO_REWIRE) flow/eco_plan.py
	python3 flow/eco_plan.py --old $(BASE_DIR)/final.v --new $(BUILD_DIR)/synth.v --base-synth $(BASE_DIR)/synth.v \
	  --rules $(ECO_REWIRE) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $@.new --report $(REPORT_DIR)/patch_plan.rpt
	mv $@.new $@

$(BUILD_DIR)/patch.sum: FORCE $(BUILD_DIR)/patch_plan.tcl $(BASE_DIR)/supply.odb
	$(call stamp,$@,$(BUILD_DIR)/patch_plan.tcl $(BASE_DIR)/supply.odb $(ECO_RTL) flow/patch.tcl $(FLOW_COMMON),$(THREADS) $(FLOW_SETTINGS))

$(BUILD_DIR)/patch.odb: $(BUILD_DIR)/patch.sum
	BASE_DIR=$(BASE_DIR) $(call run_router,flow/patch.tcl,$(LOG_DIR)/patch.log)

.PHONY: patch
patch: $(BUILD_DIR)/patch.odb

# The base's stages are forwarded to its own make.
floorplan place cts route eco supply place-gate ci-flow early equivalence:
	env -u RTL_FILES -u RTL_DIR -u MODEL_SPEF_DIR -u FINAL_DB $(MAKE) --no-print-directory ECO=none $@

# ======================================================================
# Own checks on the patched block
# ======================================================================

# The floorplan and the starting utilization are the base's, and the
# scan chains and the four-state run follow the patched netlist and RTL.
CHECK_DEF       := $(BASE_DIR)/place.def
UTILIZATION_DEF := $(BASE_DIR)/place.def
SCAN_DB         := $(BUILD_DIR)/patch.odb
export RTL_DIR  := $(SOURCE_DIR)/rtl
xstate-check: $(SOURCE_DIR)/design.json

include scripts/checks_mutants.mk

# ======================================================================
# Close view of the new cells
# ======================================================================

PATCH_PICTURE := $(BUILD_DIR)/patch_cells.png
PATCH_CELLS   := ^(eco_cell_|u_ctrl_regs[.](g_setting|setting_))

.PHONY: patch-image
images: patch-image

patch-image: $(PATCH_PICTURE)
	cp $(PATCH_PICTURE) runs/$(SIGNOFF_NAME)_patch_cells.png

$(PATCH_PICTURE): $(FINAL_DB) flow/patch_image.py
	@mkdir -p $(LOG_DIR)
	env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/patch_image.py -rd def_file=$(BUILD_DIR)/final.def \
	  -rd out=$@ -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" \
	  -rd pattern='$(PATCH_CELLS)' -rd caption="$(IMAGE_CAPTION)" > $(LOG_DIR)/patch_image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/patch_image.log; exit 1; }
