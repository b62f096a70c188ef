# ----------------------------------------------------------------------
# kanpur_sst_256x128.toml : sign-off of the 256x128 derivative
# ----------------------------------------------------------------------

include  = ["signoff/kanpur_sst_256x128.limits.toml", "signoff/kanpur_sst.common.toml",
            "signoff/derivative/table_256x128.toml", "signoff/derivative/modes_256x128.toml",
            "signoff/derivative/files_256x128.toml", "signoff/derivative/faults_256x128.toml",
            "signoff/outline/release_grid.toml"]
name     = "kanpur_sst_256x128"
design   = "build/kanpur_sst_256x128/src_mend/design.json"
patience = 3

# The derivative is release 1.2's function, the PLL_CONFIG readback
# included, with each carry record in one 256x128 macro, in the release
# outline at the release clocks. make builds it with DERIVATIVE=256x128.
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
