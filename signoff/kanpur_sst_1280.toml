# ----------------------------------------------------------------------
# kanpur_sst_1280.toml : sign-off of the 1.28 GHz grade
# ----------------------------------------------------------------------

include  = ["signoff/kanpur_sst_1280.limits.toml", "signoff/kanpur_sst.common.toml", "signoff/table_256x64.toml",
            "signoff/grade/modes_1280.toml", "signoff/grade/files_1280.toml",
            "signoff/grade/faults_1280.toml", "signoff/outline/release_grid.toml"]
name     = "kanpur_sst_1280"
design   = "build/kanpur_sst_1280/src_mend/design.json"
patience = 3

# The grade is a new implementation of release 1.2's function, the
# PLL_CONFIG readback included, in the release outline. make builds it
# from rtl_1280/ with GRADE=1280.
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
