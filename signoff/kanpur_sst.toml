# ----------------------------------------------------------------------
# kanpur_sst.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------

include  = ["signoff/kanpur_sst.limits.toml", "signoff/kanpur_sst.common.toml", "signoff/table_256x64.toml",
            "signoff/modes.toml", "signoff/outline/$outline.toml", "signoff/outline/${outline}_grid.toml"]
design   = "design.json"
patience = 3

# The release outline is the default; -D outline=compact signs off the
# compact outline as kanpur_sst-compact from its own build folder.
[vars]
outline = "release"

# ======================================================================
# PLL settings in shift
# ======================================================================

# Release 1.1.1 drives the PLL pins from the setting registers, which are
# scan flip-flops on scan_clk in shift. Every mended layout holds the
# pins at the reset setting while scan_mode is 1, so no crossing is left.
[[crossing]]
scheme = "static"
from   = ["u_pll_control.pll_fb_div", "u_pll_control.pll_bw_sel", "u_pll_control.pll_enable"]
to     = ["u_pll.fb_div", "u_pll.bw_sel", "u_pll.enable"]
reason = "the PLL settings change only on an accepted request in bypass mode and at reference reset, and the PLL's view times them to its reference clock"

# ======================================================================
# Faults in the own checks
# ======================================================================

# Each of these patches the RTL of the copy, and the faults of the layout
# stand with each outline.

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
fails   = "bench"
release = true
