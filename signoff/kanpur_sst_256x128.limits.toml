# ------------------------------------------------------------------
# kanpur_sst_256x128.limits.toml : sign-off limits of the derivative
# whose carry table uses eight 256x128 single-port macros
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# The PLL's 4 mW is stated once, in the PLL's own Liberty view; the SRAM
# figures are added to their abstract Liberty power. One 256x128 macro
# makes the accesses of the two 256x64 macros that it replaces, each
# counted as its abstract Liberty power (3.2 mW on the workload) plus
# 1.5 mW. The 256x128 abstract states the same 3.2 mW as one 256x64, so
# the figure added is 2 x (3.2 + 1.5) - 3.2 = 6.2 mW, an estimate.
[power]
corner                      = "SS"
macro_mw.fakeram_256x128    = 6.2
macro_mw.fakeregfile_128x64 = 1.2

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.868
uncertainty_ns = [0.008, 0.026]

# In bypass and shift the core tree runs on ref_clk or scan_clk. The PLL
# output may still be declared there, where it reaches only the bypass
# multiplexer input.
[[timing.clock]]
name           = "core_clk"
modes          = ["bypass", "shift"]
period_ns      = 0.868
uncertainty_ns = [0.008, 0.026]
optional       = true

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 1.736
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["bypass"]
period_ns      = 13.888
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = "ref_clk"
modes          = ["func", "bypass", "shift"]
period_ns      = 6.944
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.026]

# ------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------

[[timing.port]]
name      = ["trap_*"]
modes     = ["func", "bypass", "shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func", "bypass", "shift"]
input_ns  = [0.0, 0.870]
output_ns = [0.0, 0.870]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------
# Throughput and lookup latency
# ------------------------------------------------------------------

[[goal]]
figure = "bench_clip_figures_per_clock"
min    = 2.0

[[goal]]
figure = "bench_lookups_per_clock"
min    = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max    = 8

# ------------------------------------------------------------------
# Outline frozen at RTL freeze (232.956 x 194.130 um, 53% at 1.2:1)
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 45224
