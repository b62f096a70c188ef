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
