# ----------------------------------------------------------------------
# Makefile : synthesis and layout of kanpur_sst
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := place

DESIGN       := kanpur_sst
THREADS      := 8

# The release outline is the default build; OUTLINE=compact builds the
# smaller outline in a folder of its own, under its own sign-off name.
OUTLINE      ?= release
ifeq ($(filter release compact,$(OUTLINE)),)
$(error OUTLINE is release or compact, not $(OUTLINE))
endif
OUT_SUFFIX   := $(if $(filter-out release,$(OUTLINE)),-$(OUTLINE))

# Release 1.2 is the routed block of release 1.1.1 with the functional
# patch eco/readback_*; ECO=none builds and signs off the base alone.
ECO          ?= readback

# GRADE=1280 builds the 1.28 GHz grade: a new implementation of release
# 1.2's function from rtl_1280/, in the release outline, from synthesis
# on, under its own constraints, build folder and sign-off name.
GRADE        ?=
ifneq ($(GRADE),)
ifneq ($(GRADE),1280)
$(error GRADE is empty or 1280, not $(GRADE))
endif
ifneq ($(OUTLINE)$(ECO),releasereadback)
ifneq ($(OUTLINE)$(ECO),releasenone)
$(error GRADE=$(GRADE) is built in the release outline from its own sources, not with OUTLINE=$(OUTLINE) ECO=$(ECO))
endif
endif
override ECO := none
endif

# DERIVATIVE=256x128 builds the derivative whose carry table keeps each
# record in one 256x128 macro: release 1.2's RTL with the carry table and
# SRAM wrapper of rtl_256x128/, in the release outline, at the release
# clocks, under its own constraints, build folder and sign-off name.
DERIVATIVE   ?=
ifneq ($(DERIVATIVE),)
ifneq ($(DERIVATIVE),256x128)
$(error DERIVATIVE is empty or 256x128, not $(DERIVATIVE))
endif
ifneq ($(GRADE),)
$(error GRADE and DERIVATIVE are built one at a time)
endif
ifneq ($(OUTLINE)$(ECO),releasereadback)
ifneq ($(OUTLINE)$(ECO),releasenone)
$(error DERIVATIVE=$(DERIVATIVE) is built in the release outline from its own sources, not with OUTLINE=$(OUTLINE) ECO=$(ECO))
endif
endif
override ECO := none
endif

# The grade and the derivative each build under their own suffix.
VARIANT      := $(GRADE)$(DERIVATIVE)

# Line reference of the chip: 144 MHz, or 160 MHz for the grade
REFERENCE_MHZ       := $(if $(GRADE),160,144)
REFERENCE_PERIOD_PS := $(if $(GRADE),6250,6944)

ECO_SUFFIX   := $(if $(filter-out none,$(ECO)),-$(ECO))
RUN_SUFFIX   := $(OUT_SUFFIX)$(ECO_SUFFIX)$(if $(VARIANT),_$(VARIANT))
BASE_NAME    := $(DESIGN)$(OUT_SUFFIX)$(if $(VARIANT),_$(VARIANT))
SIGNOFF_NAME := $(BASE_NAME)$(ECO_SUFFIX)
SIGNOFF_RUN   = $(SIGNOFF) run signoff/$(DESIGN)$(subst -,_,$(ECO_SUFFIX))$(if $(VARIANT),_$(VARIANT)).toml -D outline=$(OUTLINE)

BASE_DIR     := build/$(BASE_NAME)
BUILD_DIR    := build/$(SIGNOFF_NAME)
REPORT_DIR   := $(BUILD_DIR)/reports
LOG_DIR      := $(BUILD_DIR)/logs

include tools/tools.mk

# ======================================================================
# Kit
# ======================================================================

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cell_libs     = $(foreach vt,$(1),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)

CELL_LIBS_SS := $(call cell_libs,LVT RVT SLVT,SS)
CELL_LIBS_FF := $(call cell_libs,LVT RVT SLVT,FF)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# ======================================================================
# Macros and the PLL
# ======================================================================

PLL_LEF      ?= views/channel_pll.lef
PLL_LIB_SS   ?= views/channel_pll_ss.lib
PLL_LIB_FF   ?= views/channel_pll_ff.lib

# The derivative's carry table uses the 256x128 macro.
TABLE_MACRO  := $(if $(DERIVATIVE),fakeram_256x128,fakeram_256x64)

MACRO_LEFS    := $(LEF_DIR)/$(TABLE_MACRO).lef $(LEF_DIR)/fakeregfile_128x64.lef $(PLL_LEF)
MACRO_LIBS_SS := $(LIB_DIR)/$(TABLE_MACRO).lib $(LIB_DIR)/fakeregfile_128x64.lib $(PLL_LIB_SS)
MACRO_LIBS_FF := $(LIB_DIR)/$(TABLE_MACRO).lib $(LIB_DIR)/fakeregfile_128x64.lib $(PLL_LIB_FF)

# ======================================================================
# Sources and constraints
# ======================================================================

# The design description lists the sources; the PLL stays a black box
# from its Liberty view, so its stub is left out. The grade and the
# derivative have their own.
DESIGN_JSON  := $(if $(VARIANT),design_$(VARIANT).json,design.json)
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_RTL    := $(filter-out %/channel_pll.sv,$(RTL_FILES))

# Each mode's constraints are $(SDC_PREFIX)_MODE.sdc.
SDC_PREFIX   := constraints/$(DESIGN)$(if $(VARIANT),_$(VARIANT))
SDC_FUNC     := $(SDC_PREFIX)_func.sdc
SDC_HELPER_DIR := /opt/signoff

export DESIGN OUTLINE THREADS BUILD_DIR REPORT_DIR PLATFORM_DIR TECH_LEF CELL_LEFS \
       MACRO_LEFS CELL_LIBS_SS MACRO_LIBS_SS CELL_LIBS_FF MACRO_LIBS_FF \
       SDC_PREFIX SDC_FUNC SDC_HELPER_DIR GRADE DERIVATIVE TABLE_MACRO REFERENCE_PERIOD_PS
export RTL_FILES := $(SYNTH_RTL)
export SYNTH_SDC := $(SDC_FUNC)

ifneq ($(ECO),none)
FINAL_DB     := $(BUILD_DIR)/patch.odb
include flow/eco.mk
else
FINAL_DB     := $(BUILD_DIR)/supply.odb
endif
export FINAL_DB
ifneq ($(GRADE),)
include flow/grade.mk
endif
ifneq ($(DERIVATIVE),)
include flow/derivative.mk
endif

# Release 1.4.1 mends every delivered layout: the readback patch's and
# those of the grade and the derivative.
MEND := $(if $(or $(VARIANT),$(filter-out none,$(ECO))),powerup,none)
ifneq ($(MEND),none)
include flow/mend.mk
endif

# ======================================================================
# Content stamps
# ======================================================================

# A stage reruns when the sum over its inputs and settings changes; the
# stamp keeps its date otherwise, so touching a file rebuilds nothing.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1)) $(REPORT_DIR) $(LOG_DIR)
	@{ sha256sum $(2); echo '$(3) $(TOOL_VERSIONS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# A layout stage depends on the flow's common scripts and on the settings
# that make passes to it, not on the text of this file, so an edit to a
# target or a check reruns no stage.
FLOW_COMMON   := flow/setup.tcl flow/settings.tcl tools/tools.mk
FLOW_SETTINGS := $(foreach name,DESIGN OUTLINE GRADE DERIVATIVE TABLE_MACRO REFERENCE_PERIOD_PS PLATFORM_DIR \
                   TECH_LEF CELL_LEFS CELL_LIBS_SS CELL_LIBS_FF MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF \
                   SDC_PREFIX SDC_FUNC SDC_HELPER_DIR,$(name)=$($(name)))

.PHONY: synth floorplan place cts route eco finish supply signoff early ci-flow check-floorplan clean

ifeq ($(ECO),none)

# ======================================================================
# Synthesis
# ======================================================================

synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.sum: FORCE
	$(call stamp,$@,$(SYNTH_RTL) $(SDC_FUNC) tools/synth.tcl $(PLL_LIB_SS),$(THREADS) $(CELL_LIBS_SS) $(MACRO_LIBS_SS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sum
	$(call run_synthesis,$(LOG_DIR)/synth.log)
	@grep -h "FLOW-040" $(LOG_DIR)/synth.log | tail -1 || true

# ======================================================================
# Layout stages
# ======================================================================

# $(call layout_stage,NAME,PREVIOUS_FILE,SCRIPTS)
define layout_stage
$(1): $(BUILD_DIR)/$(1).odb

$(BUILD_DIR)/$(1).sum: FORCE $(2)
	$$(call stamp,$$@,$(2) $(SDC_FUNC) $(PLL_LEF) $(3) $(FLOW_COMMON),$(THREADS) $(FLOW_SETTINGS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sum
	$$(call run_router,flow/$(1).tcl,$(LOG_DIR)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth.v,flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(if $(VARIANT),flow/grade_pins.tcl handoff/kanpur_sst.lef)))
$(eval $(call layout_stage,place,$(BUILD_DIR)/floorplan.odb,flow/place.tcl flow/scan_stitch.tcl))
# The stages from the clock tree on also read the FF libraries.
LATE_STAGE_INPUTS := $(PLL_LIB_FF)

$(eval $(call layout_stage,cts,$(BUILD_DIR)/place.odb,flow/cts.tcl $(LATE_STAGE_INPUTS)))
$(eval $(call layout_stage,route,$(BUILD_DIR)/cts.odb,flow/route.tcl $(LATE_STAGE_INPUTS)))
$(eval $(call layout_stage,eco,$(BUILD_DIR)/route.odb,flow/eco.tcl $(LATE_STAGE_INPUTS)))
$(eval $(call layout_stage,finish,$(BUILD_DIR)/eco.odb,flow/finish.tcl $(LATE_STAGE_INPUTS)))

# The top supply metal is drawn again on the finished database, so the
# stages before it give the layout of release 1.1 unchanged.
$(eval $(call layout_stage,supply,$(BUILD_DIR)/finish.odb,flow/supply.tcl))

# The router writes no picture, so the viewer draws it from the DEF.
place: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/image.tcl
	LAYOUT_DEF=$(BUILD_DIR)/place.def IMAGE=$@ $(call run_viewer,flow/image.tcl,$(LOG_DIR)/place_image.log)

endif

# ======================================================================
# Final layout
# ======================================================================

finish: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

# Cells without a layout in the kit: the SRAM abstracts and the PLL.
GDS_ALLOW_EMPTY := fake.*|channel_pll

$(BUILD_DIR)/final.gds: $(FINAL_DB) flow/merge_gds.py
	$(call run_merge,flow/merge_gds.py -rd def_file=$(BUILD_DIR)/final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) -rd tech_lef=$(TECH_LEF) -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)",$(LOG_DIR)/merge_gds.log)

$(BUILD_DIR)/final.png: $(FINAL_DB) flow/image.tcl
	LAYOUT_DEF=$(BUILD_DIR)/final.def IMAGE=$@ $(call run_viewer,flow/image.tcl,$(LOG_DIR)/final_image.log)

# ======================================================================
# Checks
# ======================================================================

CHECK_DEF ?= $(BUILD_DIR)/place.def

check-floorplan: $(if $(filter $(BUILD_DIR)/place.def,$(CHECK_DEF)),$(BUILD_DIR)/place.odb)
	CHECK_DEF=$(CHECK_DEF) $(call run_viewer,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log)
	@grep -E "^(PASS|FAIL)" $(LOG_DIR)/check_floorplan.log

ifeq ($(ECO),none)
place-gate: $(BUILD_DIR)/place.odb
	$(call run_router,flow/place_gate.tcl,$(LOG_DIR)/place_gate.log)
	@tail -1 $(LOG_DIR)/place_gate.log

ci-flow: place place-gate check-floorplan

early: $(BUILD_DIR)/place.odb
	$(SIGNOFF_RUN) --early $(BUILD_DIR)/place.def
endif

# The whole sign-off run, then every own check; each one runs even when
# an earlier one fails, and the target fails if any of them did.
OWN_CHECKS := check-floorplan clock_tree_check slvt_share utilization_check ir_check \
              vddpll_isolation supply_width_check bump-sites-check xstate-check scan-shift-check \
              $(GRADE_CHECKS) $(DERIVATIVE_CHECKS) $(if $(filter-out none,$(MEND)),powerup-check)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff: finish
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ======================================================================
# Own checks
# ======================================================================

include scripts/checks_sim.mk
include scripts/checks_powerup.mk
include scripts/checks_target.mk
ifeq ($(ECO),none)
include tools/equivalence.mk
endif

# ======================================================================
# Continuous integration
# ======================================================================

.PHONY: ci ci-base ci-compact ci-grade ci-derivative ci-layout function-check

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-check: $(if $(ECO_SUFFIX),eco-sources) $(if $(GRADE),grade-sources) $(if $(DERIVATIVE),derivative-sources) \
                $(if $(filter-out none,$(MEND)),mend-sources)
	$(SIGNOFF_RUN) --only $(FUNCTION_CHECKS) --out build/signoff_function$(RUN_SUFFIX)

ifeq ($(ECO),none)
ci-layout: ci-flow equivalence
	$(SIGNOFF_RUN) --early $(BUILD_DIR)/place.def --out build/signoff_early$(OUT_SUFFIX)$(if $(VARIANT),_$(VARIANT))
else
ci-layout:
	env -u RTL_FILES -u RTL_DIR -u MODEL_SPEF_DIR -u FINAL_DB $(MAKE) --no-print-directory ECO=none ci-layout
endif

# The compact outline is built through placement too, with its own
# floorplan check, equivalence step and early sign-off run.
ci-compact:
	$(MAKE) --no-print-directory OUTLINE=compact ci-layout

# The patch needs the routed base, so CI judges the patched sources and
# the base's flow through placement, with its scan chains.
ci-base:
	env -u RTL_FILES -u RTL_DIR -u MODEL_SPEF_DIR -u FINAL_DB $(MAKE) --no-print-directory ECO=none ci-layout scan-shift-check
	env -u RTL_FILES -u RTL_DIR -u MODEL_SPEF_DIR -u FINAL_DB $(MAKE) --no-print-directory ECO=none OUTLINE=compact ci-layout

# The 1.28 GHz grade builds release 1.2's RTL, whose mutants the release
# configuration runs, so CI runs the grade's bench and coverage at its own
# reference period, and its flow through placement.
ci-grade:
	env -u RTL_FILES -u RTL_DIR -u MODEL_SPEF_DIR -u FINAL_DB $(MAKE) --no-print-directory GRADE=1280 \
	  FUNCTION_CHECKS=design,bench,coverage function-check ci-layout

# The derivative changes the carry table and adds the 256x128 wrapper, so
# CI runs its bench with the record check, its coverage, the mutants of
# those two units and its flow through placement.
ci-derivative:
	env -u RTL_FILES -u RTL_DIR -u MODEL_SPEF_DIR -u FINAL_DB $(MAKE) --no-print-directory DERIVATIVE=256x128 \
	  FUNCTION_CHECKS=design,bench,coverage function-check ci-layout

ci: function-check $(if $(ECO_SUFFIX),readback-mutants) xstate-check powerup-check ci-base ci-grade ci-derivative
include scripts/checks_power.mk
include flow/handoff.mk
include flow/images.mk
