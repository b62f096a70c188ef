# ----------------------------------------------------------------------
# images.mk : layout and clock-tree pictures of the final layout
# ----------------------------------------------------------------------

# The caption names the run, for example IMAGE_CAPTION="run 09".
IMAGE_CAPTION ?= $(DESIGN)
export IMAGE_CAPTION

CLOCK_PICTURE := $(BUILD_DIR)/clock_trees.png

.PHONY: images

# The layout picture comes from the finish rule of the Makefile.
images: $(BUILD_DIR)/final.png $(CLOCK_PICTURE)
	cp $(BUILD_DIR)/final.png runs/$(SIGNOFF_NAME)_layout.png
	cp $(CLOCK_PICTURE) runs/$(SIGNOFF_NAME)_clock_trees.png

$(CLOCK_PICTURE): $(BUILD_DIR)/supply.odb flow/image.tcl flow/clock_image.tcl
	@mkdir -p $(LOG_DIR)
	LAYOUT_DEF=$(BUILD_DIR)/final.def CLOCK_IMAGE=$@ $(call run_viewer,flow/image.tcl,$(LOG_DIR)/clock_image.log)
