# ----------------------------------------------------------------------
# images.mk : layout and clock-tree pictures of the final layout
# ----------------------------------------------------------------------

# The caption names the run, for example IMAGE_CAPTION="run 09".
IMAGE_CAPTION ?= $(DESIGN)
export IMAGE_CAPTION

CLOCK_PICTURE := $(BUILD_DIR)/clock_trees.png
SUPPLY_PICTURE := $(BUILD_DIR)/supply_corner.png

.PHONY: images

# The layout picture comes from the finish rule of the Makefile.
images: $(BUILD_DIR)/final.png $(CLOCK_PICTURE) $(SUPPLY_PICTURE)
	cp $(BUILD_DIR)/final.png runs/$(SIGNOFF_NAME)_layout.png
	cp $(CLOCK_PICTURE) runs/$(SIGNOFF_NAME)_clock_trees.png
	cp $(SUPPLY_PICTURE) runs/$(SIGNOFF_NAME)_supply_corner.png

$(CLOCK_PICTURE): $(FINAL_DB) flow/image.tcl flow/clock_image.tcl
	@mkdir -p $(LOG_DIR)
	LAYOUT_DEF=$(BUILD_DIR)/final.def CLOCK_IMAGE=$@ $(call run_viewer,flow/image.tcl,$(LOG_DIR)/clock_image.log)

# M8, V8 and M9 over the PLL and the southwest corner of the core
SUPPLY_WINDOW ?= 0 0 60 50

$(SUPPLY_PICTURE): $(FINAL_DB) flow/supply_image.py
	@mkdir -p $(LOG_DIR)
	env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/supply_image.py -rd def_file=$(BUILD_DIR)/final.def \
	  -rd out=$@ -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(MACRO_LEFS))" \
	  -rd window="$(SUPPLY_WINDOW)" -rd caption="$(IMAGE_CAPTION)" > $(LOG_DIR)/supply_image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/supply_image.log; exit 1; }
