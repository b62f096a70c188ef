# ----------------------------------------------------------------------
# layout.mk : eight-copy test top of the block abstract
# ----------------------------------------------------------------------

CHIP_TOP_DIR     := build/chip_top$(RUN_SUFFIX)
CHIP_TOP_THREADS ?= 3

CHIP_TOP_BLOCK   := $(CHIP_TOP_DIR)/block
CHIP_TOP_LOGS    := $(CHIP_TOP_DIR)/logs
CHIP_TOP_LEF     := $(CHIP_TOP_BLOCK)/abstract/$(DESIGN).lef
CHIP_TOP_DEF     := $(CHIP_TOP_DIR)/top.def
CHIP_TOP_IMAGE   := $(CHIP_TOP_DIR)/eight_copy_top.png

# The flow's own stage targets would land on the copy in that folder.
ifeq ($(abspath $(BUILD_DIR)),$(abspath $(CHIP_TOP_BLOCK)))
$(error BUILD_DIR must not be $(CHIP_TOP_BLOCK), which holds the copy of the final layout)
endif

.PHONY: chip-top-layout
chip-top-layout: $(CHIP_TOP_DEF) $(CHIP_TOP_IMAGE)

$(CHIP_TOP_BLOCK)/final.odb $(CHIP_TOP_LEF) $(CHIP_TOP_DEF) $(CHIP_TOP_IMAGE): THREADS = $(CHIP_TOP_THREADS)

# ======================================================================
# Copy of the final layout
# ======================================================================

# The final layout is read, never made, so no layout stage reruns. The
# copy keeps its date while the final layout is unchanged.
$(CHIP_TOP_BLOCK)/final.odb: FORCE
	@mkdir -p $(@D)
	@cmp -s $(FINAL_DB) $@ || cp $(FINAL_DB) $@

# ======================================================================
# Abstract
# ======================================================================

$(CHIP_TOP_LEF): $(CHIP_TOP_BLOCK)/final.odb flow/write_abstract.tcl flow/abstract_supply.tcl flow/handoff_setup.tcl
	@mkdir -p $(@D) $(CHIP_TOP_LOGS)
	BUILD_DIR=$(CHIP_TOP_BLOCK) FINAL_DB=$(CHIP_TOP_BLOCK)/final.odb HANDOFF_DIR=$(@D) HANDOFF_CORNER=ss \
	  $(call run_router,flow/write_abstract.tcl,$(CHIP_TOP_LOGS)/abstract.log)
	@grep -h "abstract_supply:" $(CHIP_TOP_LOGS)/abstract.log

# ======================================================================
# Second version
# ======================================================================

# The derivative's copies 4 to 7 are release 1.2.1 (timing.mk), placed
# from the abstract of its hand-off under the cell name $(SECOND_CELL),
# with the pads of its own drop model. Both versions are of the release
# outline and share its bump origin.
ifneq ($(DERIVATIVE),)
SECOND_LEF           ?= $(SECOND_HANDOFF_DIR)/$(DESIGN).lef
SECOND_BUMP_ORIGIN   ?= $(BUMP_ORIGIN_release)
CHIP_TOP_SECOND      := $(CHIP_TOP_DIR)/second
CHIP_TOP_SECOND_LEF  := $(CHIP_TOP_SECOND)/$(SECOND_CELL).lef
CHIP_TOP_SECOND_PADS := $(CHIP_TOP_SECOND)/bump_pads.txt
CHIP_TOP_DIFF        := $(CHIP_TOP_SECOND)/abstract_diff.txt

CHIP_TOP_SECOND_ENV := CHIP_TOP_SECOND_COPIES="$(SECOND_COPIES)" CHIP_TOP_SECOND_CELL=$(SECOND_CELL) \
  CHIP_TOP_SECOND_LEF=$(CHIP_TOP_SECOND_LEF) CHIP_TOP_SECOND_PADS=$(CHIP_TOP_SECOND_PADS)

$(CHIP_TOP_SECOND_LEF): $(SECOND_LEF)
	@mkdir -p $(@D)
	sed -e 's/^MACRO $(DESIGN)$$/MACRO $(SECOND_CELL)/' -e 's/^  FOREIGN $(DESIGN) /  FOREIGN $(SECOND_CELL) /' \
	  -e 's/^END $(DESIGN)$$/END $(SECOND_CELL)/' $< > $@.new
	@test "$$(grep -c -e '^MACRO $(SECOND_CELL)$$' -e '^  FOREIGN $(SECOND_CELL) ' -e '^END $(SECOND_CELL)$$' $@.new)" = 3 \
	  || { echo "chip-top: $< has no macro $(DESIGN) to rename"; exit 1; }
	mv $@.new $@

$(CHIP_TOP_SECOND_PADS): $(SECOND_DEF) scripts/bump_sites.py
	@mkdir -p $(@D) $(CHIP_TOP_LOGS)
	python3 scripts/bump_sites.py $(SECOND_DEF) --origin $(SECOND_BUMP_ORIGIN) --pads $@.new \
	  > $(CHIP_TOP_SECOND)/bump_sites.toml 2> $(CHIP_TOP_LOGS)/second_bump_sites.log || { cat $(CHIP_TOP_LOGS)/second_bump_sites.log; exit 1; }
	@grep "^note" $(CHIP_TOP_LOGS)/second_bump_sites.log
	mv $@.new $@

# A difference between the abstracts is allowed; the checks of the top
# judge it.
$(CHIP_TOP_DIFF): $(CHIP_TOP_LEF) $(SECOND_LEF)
	@mkdir -p $(@D)
	@diff $^ > $@ || true
	@if [ -s $@ ]; then \
	  echo "chip-top: the abstracts of the two versions differ in $$(grep -c '^[<>]' $@) lines, listed in $@"; \
	else \
	  echo "chip-top: the abstracts of the two versions are identical"; \
	fi

chip-top-layout: $(CHIP_TOP_DIFF)
endif

# ======================================================================
# Top and picture
# ======================================================================

# Each copy's pads are those of the block's drop model (make bump-sites).
$(CHIP_TOP_DEF): $(CHIP_TOP_LEF) $(BUMP_PADS) scripts/chip_top/layout_top.tcl scripts/chip_top/layout_checks.tcl \
    $(CHIP_TOP_SECOND_LEF) $(CHIP_TOP_SECOND_PADS)
	$(strip $(CHIP_TOP_SECOND_ENV) CHIP_TOP_DIR=$(CHIP_TOP_DIR) CHIP_TOP_LEF=$(CHIP_TOP_LEF) CHIP_TOP_PADS=$(BUMP_PADS) CHIP_TOP_BUMP_ORIGIN="$(BUMP_ORIGIN)") \
	  $(call run_router,scripts/chip_top/layout_top.tcl,$(CHIP_TOP_LOGS)/top.log)
	@grep -h "^layout_top:" $(CHIP_TOP_LOGS)/top.log

$(CHIP_TOP_IMAGE): $(CHIP_TOP_DEF) scripts/chip_top/layout_image.tcl
	$(strip CHIP_TOP_DEF=$(CHIP_TOP_DEF) CHIP_TOP_LEF=$(CHIP_TOP_LEF) $(if $(DERIVATIVE),CHIP_TOP_SECOND_LEF=$(CHIP_TOP_SECOND_LEF)) IMAGE=$@) \
	  $(call run_viewer,scripts/chip_top/layout_image.tcl,$(CHIP_TOP_LOGS)/image.log)
