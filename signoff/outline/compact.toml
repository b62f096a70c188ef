# ----------------------------------------------------------------------
# compact.toml : built files, feed points and views of the compact outline
# ----------------------------------------------------------------------

name = "kanpur_sst-compact"

# ======================================================================
# Outline bound
# ======================================================================

# The compact outline is derived from the netlist at 62% starting
# utilization and 1.2:1, and must stay within this area.
[[goal]]
figure = "die_area_um2"
max    = 38800

# ======================================================================
# Built files
# ======================================================================

[files]
synth = "build/kanpur_sst-compact/synth.v"
def   = "build/kanpur_sst-compact/final.def"
gds   = "build/kanpur_sst-compact/final.gds"

# ======================================================================
# Supply metal change
# ======================================================================

# Release 1.1.1 redraws the VDD and VSS straps on M9 and the vias from M8
# to M9 on the finished database, which make builds unchanged from the
# flow of release 1.1. M8 keeps its straps, but the new vias land on it,
# so the layers are held up to M7 and V7.
[frozen]
start  = "build/kanpur_sst-compact/finish.def"
keep   = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]

# ======================================================================
# Power and static drop
# ======================================================================

# The workload run's steady window, from the figures that the testbench
# prints. The slow corner and the macro powers stand in the limits.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# Feed points written by scripts/bump_sites.py from the final DEF:
# 50 um bumps on each net, 16 um pads as 5 points along the M9 strap under each.
# A pad may reach 8 um past the die edge.
sources.VDD = [
  # pad at (61.713, 17.580)
  ["M9",   61.713,   11.180],
  ["M9",   61.713,   14.380],
  ["M9",   61.713,   17.580],
  ["M9",   61.713,   20.780],
  ["M9",   61.713,   23.980],
  # pad at (111.713, 17.580)
  ["M9",  111.713,   11.180],
  ["M9",  111.713,   14.380],
  ["M9",  111.713,   17.580],
  ["M9",  111.713,   20.780],
  ["M9",  111.713,   23.980],
  # pad at (161.713, 17.580)
  ["M9",  161.713,   11.180],
  ["M9",  161.713,   14.380],
  ["M9",  161.713,   17.580],
  ["M9",  161.713,   20.780],
  ["M9",  161.713,   23.980],
  # pad at (211.713, 17.580)
  ["M9",  211.713,   11.180],
  ["M9",  211.713,   14.380],
  ["M9",  211.713,   17.580],
  ["M9",  211.713,   20.780],
  ["M9",  211.713,   23.980],
  # pad at (11.713, 67.580)
  ["M9",   11.713,   61.180],
  ["M9",   11.713,   64.380],
  ["M9",   11.713,   67.580],
  ["M9",   11.713,   70.780],
  ["M9",   11.713,   73.980],
  # pad at (61.713, 67.580)
  ["M9",   61.713,   61.180],
  ["M9",   61.713,   64.380],
  ["M9",   61.713,   67.580],
  ["M9",   61.713,   70.780],
  ["M9",   61.713,   73.980],
  # pad at (111.713, 67.580)
  ["M9",  111.713,   61.180],
  ["M9",  111.713,   64.380],
  ["M9",  111.713,   67.580],
  ["M9",  111.713,   70.780],
  ["M9",  111.713,   73.980],
  # pad at (161.713, 67.580)
  ["M9",  161.713,   61.180],
  ["M9",  161.713,   64.380],
  ["M9",  161.713,   67.580],
  ["M9",  161.713,   70.780],
  ["M9",  161.713,   73.980],
  # pad at (211.713, 67.580)
  ["M9",  211.713,   61.180],
  ["M9",  211.713,   64.380],
  ["M9",  211.713,   67.580],
  ["M9",  211.713,   70.780],
  ["M9",  211.713,   73.980],
  # pad at (11.713, 117.580)
  ["M9",   11.713,  111.180],
  ["M9",   11.713,  114.380],
  ["M9",   11.713,  117.580],
  ["M9",   11.713,  120.780],
  ["M9",   11.713,  123.980],
  # pad at (61.713, 117.580)
  ["M9",   61.713,  111.180],
  ["M9",   61.713,  114.380],
  ["M9",   61.713,  117.580],
  ["M9",   61.713,  120.780],
  ["M9",   61.713,  123.980],
  # pad at (111.713, 117.580)
  ["M9",  111.713,  111.180],
  ["M9",  111.713,  114.380],
  ["M9",  111.713,  117.580],
  ["M9",  111.713,  120.780],
  ["M9",  111.713,  123.980],
  # pad at (161.713, 117.580)
  ["M9",  161.713,  111.180],
  ["M9",  161.713,  114.380],
  ["M9",  161.713,  117.580],
  ["M9",  161.713,  120.780],
  ["M9",  161.713,  123.980],
  # pad at (211.713, 117.580)
  ["M9",  211.713,  111.180],
  ["M9",  211.713,  114.380],
  ["M9",  211.713,  117.580],
  ["M9",  211.713,  120.780],
  ["M9",  211.713,  123.980],
  # pad at (11.713, 167.580)
  ["M9",   11.713,  161.180],
  ["M9",   11.713,  164.380],
  ["M9",   11.713,  167.580],
  ["M9",   11.713,  170.780],
  ["M9",   11.713,  173.980],
  # pad at (61.713, 167.580)
  ["M9",   61.713,  161.180],
  ["M9",   61.713,  164.380],
  ["M9",   61.713,  167.580],
  ["M9",   61.713,  170.780],
  ["M9",   61.713,  173.980],
  # pad at (111.713, 167.580)
  ["M9",  111.713,  161.180],
  ["M9",  111.713,  164.380],
  ["M9",  111.713,  167.580],
  ["M9",  111.713,  170.780],
  ["M9",  111.713,  173.980],
  # pad at (161.713, 167.580)
  ["M9",  161.713,  161.180],
  ["M9",  161.713,  164.380],
  ["M9",  161.713,  167.580],
  ["M9",  161.713,  170.780],
  ["M9",  161.713,  173.980],
  # pad at (211.713, 167.580)
  ["M9",  211.713,  161.180],
  ["M9",  211.713,  164.380],
  ["M9",  211.713,  167.580],
  ["M9",  211.713,  170.780],
  ["M9",  211.713,  173.980],
]
sources.VSS = [
  # pad at (21.088, 34.390)
  ["M9",   21.088,   27.990],
  ["M9",   21.088,   31.190],
  ["M9",   21.088,   34.390],
  ["M9",   21.088,   37.590],
  ["M9",   21.088,   40.790],
  # pad at (58.588, 42.580)
  ["M9",   58.588,   36.180],
  ["M9",   58.588,   39.380],
  ["M9",   58.588,   42.580],
  ["M9",   58.588,   45.780],
  ["M9",   58.588,   48.980],
  # pad at (108.588, 42.580)
  ["M9",  108.588,   36.180],
  ["M9",  108.588,   39.380],
  ["M9",  108.588,   42.580],
  ["M9",  108.588,   45.780],
  ["M9",  108.588,   48.980],
  # pad at (158.588, 42.580)
  ["M9",  158.588,   36.180],
  ["M9",  158.588,   39.380],
  ["M9",  158.588,   42.580],
  ["M9",  158.588,   45.780],
  ["M9",  158.588,   48.980],
  # pad at (208.588, 42.580)
  ["M9",  208.588,   36.180],
  ["M9",  208.588,   39.380],
  ["M9",  208.588,   42.580],
  ["M9",  208.588,   45.780],
  ["M9",  208.588,   48.980],
  # pad at (8.588, 92.580)
  ["M9",    8.588,   86.180],
  ["M9",    8.588,   89.380],
  ["M9",    8.588,   92.580],
  ["M9",    8.588,   95.780],
  ["M9",    8.588,   98.980],
  # pad at (58.588, 92.580)
  ["M9",   58.588,   86.180],
  ["M9",   58.588,   89.380],
  ["M9",   58.588,   92.580],
  ["M9",   58.588,   95.780],
  ["M9",   58.588,   98.980],
  # pad at (108.588, 92.580)
  ["M9",  108.588,   86.180],
  ["M9",  108.588,   89.380],
  ["M9",  108.588,   92.580],
  ["M9",  108.588,   95.780],
  ["M9",  108.588,   98.980],
  # pad at (158.588, 92.580)
  ["M9",  158.588,   86.180],
  ["M9",  158.588,   89.380],
  ["M9",  158.588,   92.580],
  ["M9",  158.588,   95.780],
  ["M9",  158.588,   98.980],
  # pad at (208.588, 92.580)
  ["M9",  208.588,   86.180],
  ["M9",  208.588,   89.380],
  ["M9",  208.588,   92.580],
  ["M9",  208.588,   95.780],
  ["M9",  208.588,   98.980],
  # pad at (8.588, 142.580)
  ["M9",    8.588,  136.180],
  ["M9",    8.588,  139.380],
  ["M9",    8.588,  142.580],
  ["M9",    8.588,  145.780],
  ["M9",    8.588,  148.980],
  # pad at (58.588, 142.580)
  ["M9",   58.588,  136.180],
  ["M9",   58.588,  139.380],
  ["M9",   58.588,  142.580],
  ["M9",   58.588,  145.780],
  ["M9",   58.588,  148.980],
  # pad at (108.588, 142.580)
  ["M9",  108.588,  136.180],
  ["M9",  108.588,  139.380],
  ["M9",  108.588,  142.580],
  ["M9",  108.588,  145.780],
  ["M9",  108.588,  148.980],
  # pad at (158.588, 142.580)
  ["M9",  158.588,  136.180],
  ["M9",  158.588,  139.380],
  ["M9",  158.588,  142.580],
  ["M9",  158.588,  145.780],
  ["M9",  158.588,  148.980],
  # pad at (208.588, 142.580)
  ["M9",  208.588,  136.180],
  ["M9",  208.588,  139.380],
  ["M9",  208.588,  142.580],
  ["M9",  208.588,  145.780],
  ["M9",  208.588,  148.980],
]
sources.VDD_PLL = [
  # pad at (9.088, 13.604)
  ["M9",    9.088,    7.204],
  ["M9",    9.088,   10.404],
  ["M9",    9.088,   13.604],
  ["M9",    9.088,   16.804],
  ["M9",    9.088,   20.004],
  # pad at (33.088, 13.604)
  ["M9",   33.088,    7.204],
  ["M9",   33.088,   10.404],
  ["M9",   33.088,   13.604],
  ["M9",   33.088,   16.804],
  ["M9",   33.088,   20.004],
]

# ======================================================================
# Committed hand-off views
# ======================================================================

# make handoff builds each from the final layout and the sign-off
# extraction (the chip clock template of both outlines is copied), and
# the release run compares the committed copy with it.

[[rebuilt]]
committed = "handoff/compact/kanpur_sst.lef"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst.lef"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_ss.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_ss.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_tt.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_tt.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_ff.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_ff.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass_ss.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_bypass_ss.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass_tt.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_bypass_tt.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass_ff.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_bypass_ff.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift_ss.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_shift_ss.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift_tt.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_shift_tt.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift_ff.lib"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_shift_ff.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_func.sdc"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_func.sdc"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass.sdc"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_bypass.sdc"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift.sdc"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_shift.sdc"

[[rebuilt]]
committed = "handoff/kanpur_sst_chip.sdc"
built     = "build/kanpur_sst-compact/handoff/kanpur_sst_chip.sdc"

# ======================================================================
# Faults in the own checks of the layout
# ======================================================================

# Each fault damages a built file of the copy and runs one own check
# through tests/faults/faults.mk on two threads. make takes place.odb as
# made (-o), so that no layout stage reruns in the copy.

[[fault]]
name    = "floorplan_macro_in_pll_halo"
build   = "python3 tests/faults/macro_in_pll_halo.py build/kanpur_sst-compact/place.def"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk check-floorplan -o build/kanpur_sst-compact/place.odb || { grep '^FAIL' build/kanpur_sst-compact/logs/check_floorplan.log; false; }"
says    = "FAIL macro.buffer_above_pll"
needs   = ["build/kanpur_sst-compact/place.def"]
release = true

# The chain list is traced before the damage, so it still gives the
# chain its full length.
[[fault]]
name    = "scan_shift_input_tied"
build   = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk build/kanpur_sst-compact/checks_sim/scan/netlist.v -o build/kanpur_sst-compact/place.odb && python3 tests/faults/scan_input_tied.py build/kanpur_sst-compact/checks_sim/scan/netlist.v"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk scan-shift-check -o build/kanpur_sst-compact/place.odb"
says    = "FAIL: scan shift"
needs   = ["build/kanpur_sst-compact/place.odb"]
release = true

[[fault]]
name    = "clock_tree_weak_buffers"
build   = "python3 tests/faults/weak_clock_buffers.py build/kanpur_sst-compact/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk clock_tree_func_fast"
says    = "FAIL func/fast core insertion"
needs   = ["build/kanpur_sst-compact/final.def", "build/kanpur_sst-compact/handoff/kanpur_sst_ff.spef"]
release = true

[[fault]]
name    = "slvt_every_cell"
build   = "python3 tests/faults/slvt_cells.py build/kanpur_sst-compact/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk slvt_share"
says    = "FAIL slvt_share"
needs   = ["build/kanpur_sst-compact/final.def"]
release = true

[[fault]]
name    = "utilization_wide_die"
build   = "python3 tests/faults/wide_die.py build/kanpur_sst-compact/place.def"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk utilization_check"
says    = "FAIL aspect"
needs   = ["build/kanpur_sst-compact/place.def"]
release = true

[[fault]]
name    = "supply_width_wide_strap"
build   = "python3 tests/faults/wide_supply_strap.py build/kanpur_sst-compact/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk supply_width_check"
says    = "FAIL supply_width M9"
needs   = ["build/kanpur_sst-compact/final.def"]
release = true

# The IR fault damages the report of the whole sign-off run, so the
# release run writes a folder of its own (make release).
[[fault]]
name    = "ir_pll_drop_raised"
build   = "python3 tests/faults/raise_ir_drop.py build/signoff/kanpur_sst-compact/report.json"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk ir_check"
says    = "FAIL ir_drop VDD_PLL"
needs   = ["build/signoff/kanpur_sst-compact/report.json"]
release = true

[[fault]]
name    = "vddpll_joined_to_vdd"
build   = "python3 tests/faults/vdd_pll_joined.py build/kanpur_sst-compact/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/faults/faults.mk vddpll_isolation"
says    = "FAIL shapes.no_contact"
needs   = ["build/kanpur_sst-compact/final.def"]
release = true
