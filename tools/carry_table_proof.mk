# ----------------------------------------------------------------------
# carry_table_proof.mk : derivative carry table proved against release 1.2
# ----------------------------------------------------------------------

CARRY_PROOF_DIR        ?= build/$(DESIGN)_256x128/carry_table_proof
CARRY_PROOF_REPORT     ?= build/$(DESIGN)_256x128/reports/carry_table_proof.txt
CARRY_PROOF_BUDGET_S   ?= 600

CARRY_PROOF_RELEASE    ?= rtl/sst_pkg.sv rtl/clock_gate.sv rtl/sram_sp_256x64.sv rtl/carry_table.sv
CARRY_PROOF_DERIVATIVE ?= rtl/sst_pkg.sv rtl/clock_gate.sv rtl_256x128/sram_sp_256x128.sv rtl_256x128/carry_table.sv
CARRY_PROOF_HALVES     := tools/carry_table_halves.sv
CARRY_PROOF_SCRIPTS    := tools/carry_table_boxes.py tools/carry_table_report.py tools/carry_table_job.yaml.in

# The 256x128 Liberty view stays out, because the halves stand in for it.
CARRY_PROOF_LIBS       := $(CELL_LIBS_SS) $(LIB_DIR)/fakeram_256x64.lib
CARRY_PROOF_LIB_FLAGS  := $(foreach lib,$(CARRY_PROOF_LIBS),--lib $(lib))

CARRY_PROOF_SOURCES    := $(CARRY_PROOF_DIR)/sources
CARRY_PROOF_LOGS       := $(CARRY_PROOF_DIR)/logs

.PHONY: carry-table-proof

# ======================================================================
# Steps
# ======================================================================

# $(call carry_proof_reference,SOURCES,OUTPUT)
carry_proof_reference = echo "gatesyn ref: $(notdir $(2))"; \
	gatesyn ref --top carry_table $(CARRY_PROOF_LIB_FLAGS) --threads $(THREADS) \
	  --findings $(CARRY_PROOF_LOGS)/$(notdir $(2)).findings -o $(2) $(1) \
	  > $(CARRY_PROOF_LOGS)/$(notdir $(2)).log 2>&1 || { tail -20 $(CARRY_PROOF_LOGS)/$(notdir $(2)).log; exit 1; }

# Generic gates from the blast stage, before any optimisation, with every
# register of the source under its own name and polarity.
# $(call carry_proof_gates,SOURCES,OUTPUT)
carry_proof_gates = echo "gatesyn blast: $(notdir $(2))"; \
	gatesyn --top carry_table $(CARRY_PROOF_LIB_FLAGS) --threads $(THREADS) \
	  --registers keep --same-polarity --dump blast=$(2) --stop-after blast \
	  -o $(CARRY_PROOF_SOURCES)/unused.v $(1) \
	  > $(CARRY_PROOF_LOGS)/$(notdir $(2)).log 2>&1 || { tail -20 $(CARRY_PROOF_LOGS)/$(notdir $(2)).log; exit 1; }

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder. Only exit 0 passes, since exit 2 (no answer) can hide a fault.
# $(call carry_proof_job,NAME,GOLDEN,CANDIDATE)
define carry_proof_job
	mkdir -p $(CARRY_PROOF_DIR)/$(1)/in
	cp $(CARRY_PROOF_SOURCES)/$(2) $(CARRY_PROOF_SOURCES)/$(3) $(CARRY_PROOF_DIR)/$(1)/in/
	@sed -e "s|@GOLDEN@|$(2)|" -e "s|@CANDIDATE@|$(3)|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(CARRY_PROOF_LIBS),'$(realpath $(lib))',)|" -e "s|,\]|]|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(CARRY_PROOF_BUDGET_S)|" \
	    tools/carry_table_job.yaml.in > $(CARRY_PROOF_DIR)/$(1)/job.yaml
	@echo "eqcheck: $(1)"; cd "$$(realpath $(CARRY_PROOF_DIR)/$(1))"; status=0; \
	  timeout $$(( $(CARRY_PROOF_BUDGET_S) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  echo $$status > status; grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
endef

# ======================================================================
# Proof
# ======================================================================

carry-table-proof:
	@for tool in gatesyn eqcheck timeout; do \
	  command -v $$tool > /dev/null || { echo "carry-table-proof: FAIL ($$tool not found)"; exit 1; }; \
	done
	@for file in $(CARRY_PROOF_RELEASE) $(CARRY_PROOF_DERIVATIVE) $(CARRY_PROOF_HALVES) $(CARRY_PROOF_SCRIPTS) $(CARRY_PROOF_LIBS); do \
	  test -f $$file || { echo "carry-table-proof: FAIL ($$file missing)"; exit 1; }; \
	done

# Release 1.2 is rtl/ with the patches of eco/. rtl/ stands for it only
# while no patch touches a source of the carry table.
	@if grep -l -E '^\+\+\+ b/rtl/(carry_table|sram_sp_256x64|sst_pkg|clock_gate)\.sv' eco/readback_*.patch; then \
	  echo "carry-table-proof: FAIL (a release 1.2 patch changes a carry table source)"; exit 1; \
	fi

	rm -rf $(CARRY_PROOF_DIR) $(CARRY_PROOF_REPORT)
	mkdir -p $(CARRY_PROOF_SOURCES) $(CARRY_PROOF_LOGS)

# References
	@$(call carry_proof_reference,$(CARRY_PROOF_RELEASE),$(CARRY_PROOF_SOURCES)/release.v)
	@$(call carry_proof_reference,$(CARRY_PROOF_DERIVATIVE) $(CARRY_PROOF_HALVES),$(CARRY_PROOF_SOURCES)/derivative_halves.v)
	@python3 tools/carry_table_boxes.py $(CARRY_PROOF_SOURCES)/derivative_halves.v $(CARRY_PROOF_SOURCES)/derivative.v

# Gates
	@$(call carry_proof_gates,$(CARRY_PROOF_RELEASE),$(CARRY_PROOF_SOURCES)/release.gates.v)
	@$(call carry_proof_gates,$(CARRY_PROOF_DERIVATIVE) $(CARRY_PROOF_HALVES),$(CARRY_PROOF_SOURCES)/derivative_halves.gates.v)
	@python3 tools/carry_table_boxes.py $(CARRY_PROOF_SOURCES)/derivative_halves.gates.v $(CARRY_PROOF_SOURCES)/derivative.gates.v

# Both ways, each design once as word-level golden
	$(call carry_proof_job,release_golden,release.v,derivative.gates.v)
	$(call carry_proof_job,derivative_golden,derivative.v,release.gates.v)

	@python3 tools/carry_table_report.py $(CARRY_PROOF_REPORT) \
	  --release "$(CARRY_PROOF_RELEASE)" --derivative "$(CARRY_PROOF_DERIVATIVE)" \
	  $(CARRY_PROOF_DIR)/release_golden $(CARRY_PROOF_DIR)/derivative_golden
