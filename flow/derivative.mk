# ----------------------------------------------------------------------
# derivative.mk : sources and checks of the 256x128 derivative
# ----------------------------------------------------------------------

# The derivative implements release 1.2's RTL, the frozen sources with
# the patches of eco/readback_*, applied to a copy in the build folder,
# but for the carry table and the 256x128 wrapper of rtl_256x128/, which
# the copy takes unchanged. Its design description names the copy. Its
# bench is the locked testbench with the same bench patch; the record
# check reaches the 256x128 macros through the bind of tb_256x128/.
DERIVATIVE_SOURCE_DIR := $(BUILD_DIR)/src
DERIVATIVE_PATCHES    := $(sort $(wildcard eco/readback_*.patch))
DERIVATIVE_SOURCES    := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv rtl_256x128/*.sv))

$(DERIVATIVE_SOURCE_DIR).sum: FORCE
	$(call stamp,$@,$(DERIVATIVE_SOURCES) $(DERIVATIVE_PATCHES) flow/eco_sources.py,$(DERIVATIVE))

$(DERIVATIVE_SOURCE_DIR)/design.json: $(DERIVATIVE_SOURCE_DIR).sum
	python3 flow/eco_sources.py --out $(DERIVATIVE_SOURCE_DIR) --patches $(DERIVATIVE_PATCHES) -- $(DERIVATIVE_SOURCES)

.PHONY: derivative-sources
derivative-sources: $(DERIVATIVE_SOURCE_DIR)/design.json

$(BUILD_DIR)/synth.sum: $(DERIVATIVE_SOURCE_DIR)/design.json

# ======================================================================
# Release 1.2.1 layout
# ======================================================================

# The frozen check compares the derivative with release 1.2.1's layout
# of the release outline, which its own make builds in the same run.
.PHONY: release-layout
release-layout:
	env -u RTL_FILES -u SDC_PREFIX -u SDC_FUNC -u FINAL_DB -u MODEL_SPEF_DIR -u REFERENCE_PERIOD_PS \
	  -u MACRO_LEFS -u MACRO_LIBS_SS -u MACRO_LIBS_FF -u TABLE_MACRO \
	  $(MAKE) --no-print-directory DERIVATIVE= ECO=readback OUTLINE=release finish

signoff release: release-layout

# ======================================================================
# Own checks of the derivative
# ======================================================================

# The carry table is proved against release 1.2's with each macro cut
# out; the bench covers the macro itself.
DERIVATIVE_CHECKS := carry-table-proof

# The planted record faults run every bench run on the patched copy. The
# table's model and record check bind come from the derivative's macro
# entry, since the common one names the 256x64 table.
BENCH_MACROS := signoff/kanpur_sst.common.toml signoff/derivative/table_256x128.toml

include tools/carry_table_proof.mk
include scripts/derivative_mutants.mk
include scripts/checks_bench.mk

bench-release-period-rtl: $(DERIVATIVE_SOURCE_DIR)/design.json

# CI builds the derivative through placement with ci-layout, and takes
# the proof and the mutants of the two changed units with it.
ci-layout: carry-table-proof derivative-mutants
