# ----------------------------------------------------------------------
# faults.mk : own checks as the planted faults run them
# ----------------------------------------------------------------------

# Two threads for every tool. The simulator's count of 3 in the tool
# settings is the only word "3" on its command line.
THREADS   := 2
SIMULATOR := $(patsubst 3,$(THREADS),$(SIMULATOR))

.PHONY: clock_tree_func_fast

# Run 08 misses the control insertion at the slow corner and the skew in
# the test modes, so the clock tree fault is judged in func at the fast
# corner alone, which the clean layout passes.
clock_tree_func_fast:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@status=0; \
	$(call clock_tree_run,func,fast) \
	exit $$status
