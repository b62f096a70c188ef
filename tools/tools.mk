# ----------------------------------------------------------------------
# tools.mk : tool commands and options of the flow
# ----------------------------------------------------------------------

# ======================================================================
# Commands
# ======================================================================

SYNTHESIS     = gatesyn tools/synth.tcl
ROUTER        = laypnr -threads $(THREADS) -no_init -no_splash -exit
VIEWER        = env QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit
LAYOUT_MERGE  = klayout -zz
SIGNOFF       = signoff

# ======================================================================
# Step runners
# ======================================================================

# $(call run_synthesis,LOG)
run_synthesis = $(SYNTHESIS) > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# $(call run_router,SCRIPT,LOG)
run_router = $(ROUTER) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# $(call run_viewer,SCRIPT,LOG)
run_viewer = $(VIEWER) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# $(call run_check,SCRIPT,LOG) leaves the exit status to its caller
run_check = $(VIEWER) -log $(2) $(1) > /dev/null 2>&1

# $(call run_merge,SCRIPT,LOG)
run_merge = $(LAYOUT_MERGE) -r $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# ======================================================================
# Tool versions, part of every stage's stamp
# ======================================================================

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; openroad -version 2>&1 | head -1)

# ======================================================================
# Simulation checks
# ======================================================================

SIMULATOR     = poppy sim -nospecify --threads 3

# Bench runs start every register and table at 0, as the sign-off bench
# build does.
BENCH_SIMULATOR = poppy sim -nospecify --threads 3 --x-initial 0 -initreg 0
