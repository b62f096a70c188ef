# ----------------------------------------------------------------------
# checks_bench.mk : bench runs at the release reference period
# ----------------------------------------------------------------------

CHECKS_BENCH_DIR ?= $(BUILD_DIR)/checks_bench
BENCH_DESIGN     ?= $(DESIGN_JSON)
BENCH_MACROS     ?= signoff/kanpur_sst.common.toml signoff/table_256x64.toml
BENCH_NETLIST    ?= $(BUILD_DIR)/final.v
BENCH_PERIOD_NS  ?= 6.944
BENCH_SECONDS    ?= 600

# Each run takes the simulator's own thread count (3), so two at a time
# stay within 8 threads.
BENCH_JOBS       ?= 2

bench_period = SIMULATOR="$(BENCH_SIMULATOR)" scripts/bench_period $(CHECKS_BENCH_DIR) \
                 --design $(BENCH_DESIGN) --macros $(BENCH_MACROS) --period $(BENCH_PERIOD_NS) \
                 --netlist $(BENCH_NETLIST) --jobs $(BENCH_JOBS) --seconds $(BENCH_SECONDS) \
                 --parts "$(1)"

.PHONY: bench-release-period bench-release-period-rtl bench-release-period-netlist

# ======================================================================
# RTL and final netlist
# ======================================================================

bench-release-period: $(BENCH_NETLIST)
	$(call bench_period,rtl netlist)

bench-release-period-rtl:
	$(call bench_period,rtl)

bench-release-period-netlist: $(BENCH_NETLIST)
	$(call bench_period,netlist)
