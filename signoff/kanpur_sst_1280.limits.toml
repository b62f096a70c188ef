# ------------------------------------------------------------------
# kanpur_sst_1280.limits.toml : sign-off limits of the 1.28 GHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# The grade runs 4,096-pixel lines at 1.25 MHz: core 1.28 GHz, control
# 640 MHz, PLL reference 160 MHz. The SRAM figures of the specification
# (1.5 and 1.2 mW at 1.152 GHz) scale with the access rate, 1280/1152.
# They are added to the SRAMs' abstract Liberty power. The PLL's power is
# stated once, in the PLL's own Liberty view.
[power]
corner                      = "SS"
macro_mw.fakeram_256x64     = 1.667
macro_mw.fakeregfile_128x64 = 1.334

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.78125
uncertainty_ns = [0.008, 0.026]

# In bypass and shift the core tree runs on ref_clk or scan_clk. The PLL
# output may still be declared there, where it reaches only the bypass
# multiplexer input.
[[timing.clock]]
name           = "core_clk"
modes          = ["bypass", "shift"]
period_ns      = 0.78125
uncertainty_ns = [0.008, 0.026]
optional       = true

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 1.5625
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["bypass"]
period_ns      = 12.5
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = "ref_clk"
modes          = ["func", "bypass", "shift"]
period_ns      = 6.25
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
# The release outline (232.956 x 194.130 um, 53% at 1.2:1)
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 45224
