# ----------------------------------------------------------------------
# checks_target.mk : checks of the targets outside sign-off
# ----------------------------------------------------------------------

.PHONY: clock_tree_check slvt_share utilization_check ir_check vddpll_isolation \
        supply_width_check

SIGNOFF_DIR    = build/signoff/$(SIGNOFF_NAME)
CHECK_LEFS     = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
PYTHON_EXE    ?= python3

# The latest layout of each kind is checked unless one is named.
CLOCK_DEF        ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,final.def eco.def route.def cts.def)))
SLVT_INPUT       ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,final.def eco.def route.def cts.def place.def synth.v)))
UTILIZATION_DEF  ?= $(BUILD_DIR)/place.def
VDDPLL_DEF       ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,final.def eco.def route.def)))
IR_REPORT        ?= $(SIGNOFF_DIR)/report.json
SUPPLY_WIDTH_DEF ?= $(BUILD_DIR)/final.def

# ======================================================================
# Modes and corners of the clock tree check
# ======================================================================

CHECK_MODES    ?= func bypass shift
SDC_BYPASS     ?= $(SDC_PREFIX)_bypass.sdc
SDC_SHIFT      ?= $(SDC_PREFIX)_shift.sdc
PLL_LIB_FF     ?= views/channel_pll_ff.lib
MACRO_LIBS_FF  ?= $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib $(PLL_LIB_FF)

mode_sdc       = $(if $(filter func,$(1)),$(SDC_FUNC),$(if $(filter bypass,$(1)),$(SDC_BYPASS),$(SDC_SHIFT)))
corner_libs    = $(if $(filter slow,$(1)),$(CELL_LIBS_SS) $(MACRO_LIBS_SS),$(CELL_LIBS_FF) $(MACRO_LIBS_FF))

# The sign-off run extracts its parasitics from the final DEF, so they
# are used only with that layout.
corner_spef    = $(if $(filter %/final.def,$(CLOCK_DEF)),$(SIGNOFF_DIR)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef)

# $(call clock_tree_run,MODE,CORNER)
define clock_tree_run
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DEF=$(CLOCK_DEF) CHECK_SDC=$(call mode_sdc,$(1)) \
  CHECK_LIBS="$(call corner_libs,$(2))" CHECK_SPEF=$(call corner_spef,$(2)) CHECK_WORK=$(REPORT_DIR) \
  $(call run_check,scripts/clock_tree_check.tcl,$(LOG_DIR)/clock_tree_$(1)_$(2).log) || status=1; \
grep -E "^(PASS|FAIL|note)" $(LOG_DIR)/clock_tree_$(1)_$(2).log || true; \
grep -qE "^(PASS|FAIL) $(1)/$(2) (clock tree|check)" $(LOG_DIR)/clock_tree_$(1)_$(2).log \
  || { echo "FAIL $(1)/$(2): no verdict, see $(LOG_DIR)/clock_tree_$(1)_$(2).log"; status=1; };
endef

# ======================================================================
# Targets
# ======================================================================

clock_tree_check:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@test -n "$(CLOCK_DEF)" || { echo "FAIL clock_tree_check: no layout with a clock tree in $(BUILD_DIR)"; exit 1; }
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,slow fast,$(call clock_tree_run,$(mode),$(corner)))) \
	if [ $$status -ne 0 ]; then echo "FAIL clock_tree_check"; else echo "PASS clock_tree_check"; fi; \
	exit $$status

slvt_share:
	@test -n "$(SLVT_INPUT)" || { echo "FAIL slvt_share: no netlist or layout in $(BUILD_DIR)"; exit 1; }
	@python3 scripts/slvt_share.py $(SLVT_INPUT)

utilization_check:
	@python3 scripts/utilization_check.py $(UTILIZATION_DEF) $(CHECK_LEFS)

ir_check:
	@python3 scripts/ir_check.py $(IR_REPORT)

vddpll_isolation:
	@mkdir -p $(LOG_DIR)
	@test -n "$(VDDPLL_DEF)" || { echo "FAIL vddpll_isolation: no routed DEF in $(BUILD_DIR)"; exit 1; }
	@status=0; \
	CHECK_DEF=$(VDDPLL_DEF) $(call run_check,scripts/vddpll_isolation.tcl,$(LOG_DIR)/vddpll_isolation.log) || status=1; \
	grep -E "^(PASS|FAIL|note)" $(LOG_DIR)/vddpll_isolation.log || true; \
	grep -qE "^(PASS|FAIL) vddpll_isolation" $(LOG_DIR)/vddpll_isolation.log \
	  || { echo "FAIL vddpll_isolation: no verdict, see $(LOG_DIR)/vddpll_isolation.log"; status=1; }; \
	exit $$status

supply_width_check:
	@test -f "$(SUPPLY_WIDTH_DEF)" || { echo "FAIL supply_width: no final DEF at $(SUPPLY_WIDTH_DEF)"; exit 1; }
	@$(PYTHON_EXE) scripts/supply_width_check.py $(SUPPLY_WIDTH_DEF) --lef $(TECH_LEF) $(MACRO_LEFS) $(CELL_LEFS) \
	  --tech $(KLAYOUT_TECH)

# ======================================================================
# Excerpts for the run records
# ======================================================================

.PHONY: timing-excerpts

EXCERPT_DEF  ?= $(BUILD_DIR)/final.def
EXCERPT_SPEF ?= $(SIGNOFF_DIR)/parasitics

# $(call excerpt_run,MODE,CORNER)
define excerpt_run
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DEF=$(EXCERPT_DEF) CHECK_SDC=$(call mode_sdc,$(1)) \
  CHECK_LIBS="$(call corner_libs,$(2))" CHECK_SPEF=$(EXCERPT_SPEF)/$(if $(filter slow,$(2)),SS,FF).spef \
  $(call run_check,scripts/timing_excerpts.tcl,$(LOG_DIR)/excerpts_$(1)_$(2).log) || status=1; \
grep -E "^$(1)/$(2) " $(LOG_DIR)/excerpts_$(1)_$(2).log >> $(REPORT_DIR)/timing_excerpts.txt || status=1; \
grep -q "^$(1)/$(2) done" $(LOG_DIR)/excerpts_$(1)_$(2).log || { echo "FAIL excerpts $(1)/$(2)"; status=1; };
endef

timing-excerpts:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/timing_excerpts.txt
	@status=0; \
	$(foreach mode,func bypass shift,$(foreach corner,slow fast,$(call excerpt_run,$(mode),$(corner)))) \
	cat $(REPORT_DIR)/timing_excerpts.txt; exit $$status

# ======================================================================
# Path families
# ======================================================================

# make path-families times the latest layout against the constraints
# named by FAMILY_SDC (constraints/NAME_MODE.sdc, default this build's)
# and writes the failing endpoints of each mode and corner, grouped by
# family, to $(REPORT_DIR)/path_families_$(FAMILY_TAG).txt.
FAMILY_SDC  ?= $(SDC_PREFIX)
FAMILY_TAG  ?= $(notdir $(FAMILY_SDC))
FAMILY_SPEF ?= $(SIGNOFF_DIR)/parasitics

.PHONY: path-families
path-families:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@test -n "$(CLOCK_DEF)" || { echo "FAIL path-families: no routed layout in $(BUILD_DIR)"; exit 1; }
	@status=0; \
	for run in func/slow bypass/slow shift/slow func/fast bypass/fast shift/fast; do \
	  mode=$${run%/*}; corner=$${run#*/}; \
	  if [ $$corner = slow ]; then libs="$(CELL_LIBS_SS) $(MACRO_LIBS_SS)"; spef=SS; \
	  else libs="$(CELL_LIBS_FF) $(MACRO_LIBS_FF)"; spef=FF; fi; \
	  ( CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DEF=$(CLOCK_DEF) CHECK_SDC=$(FAMILY_SDC)_$$mode.sdc \
	    CHECK_LIBS="$$libs" CHECK_SPEF=$(FAMILY_SPEF)/$$spef.spef \
	    $(VIEWER) -log $(LOG_DIR)/families_$(FAMILY_TAG)_$${mode}_$$corner.log scripts/path_families.tcl > /dev/null 2>&1 ) & \
	done; \
	wait; \
	rm -f $(REPORT_DIR)/path_families_$(FAMILY_TAG).txt; \
	for run in func/slow bypass/slow shift/slow func/fast bypass/fast shift/fast; do \
	  mode=$${run%/*}; corner=$${run#*/}; log=$(LOG_DIR)/families_$(FAMILY_TAG)_$${mode}_$$corner.log; \
	  grep -q "^$$run done" $$log || { echo "FAIL path-families $$run: no result, see $$log"; status=1; }; \
	  grep -E "^$$run " $$log >> $(REPORT_DIR)/path_families_$(FAMILY_TAG).txt || true; \
	done; \
	grep -E " summary: | port " $(REPORT_DIR)/path_families_$(FAMILY_TAG).txt || true; \
	exit $$status
