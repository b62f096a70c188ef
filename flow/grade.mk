# ----------------------------------------------------------------------
# grade.mk : sources of the 1.28 GHz grade (GRADE=1280)
# ----------------------------------------------------------------------

# The grade implements release 1.2's RTL unchanged: the frozen sources
# with the patches of eco/readback_*, applied to a copy in the build
# folder, which the grade's design description names. Its bench is the
# locked testbench with the same bench patch.
GRADE_SOURCE_DIR := $(BUILD_DIR)/src
GRADE_PATCHES    := $(sort $(wildcard eco/readback_*.patch))
GRADE_SOURCES    := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv))

$(GRADE_SOURCE_DIR).sum: FORCE
	$(call stamp,$@,$(GRADE_SOURCES) $(GRADE_PATCHES) flow/eco_sources.py,$(GRADE))

$(GRADE_SOURCE_DIR)/design.json: $(GRADE_SOURCE_DIR).sum
	python3 flow/eco_sources.py --out $(GRADE_SOURCE_DIR) --patches $(GRADE_PATCHES) -- $(GRADE_SOURCES)

.PHONY: grade-sources
grade-sources: $(GRADE_SOURCE_DIR)/design.json

$(BUILD_DIR)/synth.sum: $(GRADE_SOURCE_DIR)/design.json

# ======================================================================
# Release 1.2.1 layout
# ======================================================================

# The frozen check compares the grade with release 1.2.1's layout of the
# release outline, which its own make builds in the same run.
RELEASE_LAYOUT := build/$(DESIGN)-readback/final.def

.PHONY: release-layout
release-layout:
	env -u RTL_FILES -u SDC_PREFIX -u SDC_FUNC -u FINAL_DB -u MODEL_SPEF_DIR -u REFERENCE_PERIOD_PS \
	  $(MAKE) --no-print-directory GRADE= ECO=readback OUTLINE=release finish

signoff release: release-layout

# ======================================================================
# Own checks of the grade
# ======================================================================

# The grade also runs the bench at the release reference period, on its
# RTL and on its final netlist.
GRADE_CHECKS := bench-release-period

include scripts/checks_bench.mk
