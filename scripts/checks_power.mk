# ----------------------------------------------------------------------
# checks_power.mk : supply bump feed points for sign-off
# ----------------------------------------------------------------------

.PHONY: bump-sites

BUMP_DEF   ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,final.def route.def place.def)))
BUMP_SITES ?= $(BUILD_DIR)/bump_sites.toml

# At the compact width a fifth column of whole pads misses the die by
# about 1 um on each net. The chip's bump grid runs on past the block
# edge, so there a pad may reach half its width past the edge.
BUMP_OVERHANG ?= $(if $(filter compact,$(OUTLINE)),8,0)

# ======================================================================
# Feed points for the [power] table
# ======================================================================

# The lines are written to $(BUMP_SITES) and pasted by hand under [power]
# in the sign-off configuration, so that it stays readable on its own.
bump-sites:
	@test -n "$(BUMP_DEF)" || { echo "FAIL bump-sites: no placed or routed DEF in $(BUILD_DIR)"; exit 1; }
	@python3 scripts/bump_sites.py --overhang $(BUMP_OVERHANG) $(BUMP_DEF) > $(BUMP_SITES).new || { rm -f $(BUMP_SITES).new; exit 1; }
	@mv $(BUMP_SITES).new $(BUMP_SITES)
	@echo "note bump-sites: feed points of $(BUMP_DEF) in $(BUMP_SITES)"
