# ----------------------------------------------------------------------
# files_1280.toml : built files and frozen layers of the 1.28 GHz grade
# ----------------------------------------------------------------------

[files]
synth = "build/kanpur_sst_1280/mend/synth.v"
def   = "build/kanpur_sst_1280/final.def"
gds   = "build/kanpur_sst_1280/final.gds"

# ======================================================================
# Drop-in
# ======================================================================

# The grade stands on release 1.2.1's site of the chip's bump array, so
# it keeps the release outline's ports, pins, pin order, outline and the
# M9 straps under the chip's pads. The start is release 1.2.1's layout
# of the release outline, which make signoff builds in the same run.
[frozen]
start  = "build/kanpur_sst-readback/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]

# ======================================================================
# Committed hand-off views
# ======================================================================

# make handoff builds each from the grade's layout and its sign-off
# extraction, and the release run compares the committed copy with it.
# The chip clock template handoff/kanpur_sst_chip.sdc serves the grade
# too.

[[rebuilt]]
committed = "handoff/1280/kanpur_sst.lef"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst.lef"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_ss.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_ss.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_tt.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_tt.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_ff.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_ff.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_bypass_ss.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_bypass_ss.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_bypass_tt.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_bypass_tt.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_bypass_ff.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_bypass_ff.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_shift_ss.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_shift_ss.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_shift_tt.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_shift_tt.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_shift_ff.lib"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_shift_ff.lib"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_func.sdc"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_func.sdc"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_bypass.sdc"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_bypass.sdc"

[[rebuilt]]
committed = "handoff/1280/kanpur_sst_shift.sdc"
built     = "build/kanpur_sst_1280/handoff/kanpur_sst_shift.sdc"
