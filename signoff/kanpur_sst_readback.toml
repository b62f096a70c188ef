# ----------------------------------------------------------------------
# kanpur_sst_readback.toml : sign-off of the PLL_CONFIG readback patch
# ----------------------------------------------------------------------

include  = ["signoff/kanpur_sst.limits.toml", "signoff/kanpur_sst.common.toml", "signoff/table_256x64.toml",
            "signoff/modes.toml", "signoff/readback/$outline.toml", "signoff/outline/${outline}_grid.toml"]
patience = 3

# Release 1.2 is the routed block of release 1.1.1 with the patch of
# eco/readback_*.patch, in either outline (-D outline=compact).
[vars]
outline = "release"

# ======================================================================
# Setting readback
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll_control.pll_fb_div", "u_pll_control.pll_bw_sel", "u_pll_control.pll_enable"]
to     = ["u_ctrl_regs.g_setting*"]
reason = "each bit of the PLL setting enters a three-stage synchronizer on ctrl_clk, and the copy takes only a value that two samples in a row agree on"

# ======================================================================
# Faults in the own checks
# ======================================================================

# Each of these patches the frozen RTL of the copy, and make applies the
# readback patches on top of it.
[[fault]]
name    = "xstate_bvalid_without_reset"
patch   = "tests/cases/faults/bvalid_without_reset.patch"
command = "make -f Makefile -f tests/cases/faults/faults.mk xstate-check"
says    = "FAIL: unknown control outputs in mode func bypass shift"
release = true

# A wrong field in the stored carry records reaches no output, so only the
# testbench's record check at the carry macros fails the bench on it.
[[fault]]
name    = "bench_record_y_bottom"
patch   = "tests/cases/faults/record_y_bottom.patch"
build   = "make mend-sources"
fails   = "bench"
release = true

# The patched testbench on the frozen RTL of release 1.1.1 must fail,
# since that RTL reads back the last written value.
[[fault]]
name    = "bench_readback_on_frozen_rtl"
build   = "make mend-sources ECO_PATCHES=eco/readback_bench.patch MEND_PATCHES=eco/powerup_bench.patch"
fails   = "bench"
release = true

# Without the RTL mend the mended testbench must fail the power-up check,
# from a random start or from the known failing state.
[[fault]]
name    = "powerup_before_mend"
build   = "rm eco/powerup_rtl.patch"
command = "make powerup-check POWERUP_SEEDS=200"
says    = "AXI ready or valid not low"
release = true
