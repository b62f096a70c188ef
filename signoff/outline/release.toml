# ----------------------------------------------------------------------
# release.toml : built files, feed points and views of the release outline
# ----------------------------------------------------------------------

# ======================================================================
# Built files
# ======================================================================

[files]
synth = "build/kanpur_sst/synth.v"
def   = "build/kanpur_sst/final.def"
gds   = "build/kanpur_sst/final.gds"

# ======================================================================
# Supply metal change
# ======================================================================

# Release 1.1.1 redraws the VDD and VSS straps on M9 and the vias from M8
# to M9 on the finished database, which make builds unchanged from the
# flow of release 1.1. M8 keeps its straps, but the new vias land on it,
# so the layers are held up to M7 and V7.
[frozen]
start  = "build/kanpur_sst/finish.def"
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
sources.VDD = [
  # pad at (74.213, 30.080)
  ["M9",   74.213,   23.680],
  ["M9",   74.213,   26.880],
  ["M9",   74.213,   30.080],
  ["M9",   74.213,   33.280],
  ["M9",   74.213,   36.480],
  # pad at (124.213, 30.080)
  ["M9",  124.213,   23.680],
  ["M9",  124.213,   26.880],
  ["M9",  124.213,   30.080],
  ["M9",  124.213,   33.280],
  ["M9",  124.213,   36.480],
  # pad at (174.213, 30.080)
  ["M9",  174.213,   23.680],
  ["M9",  174.213,   26.880],
  ["M9",  174.213,   30.080],
  ["M9",  174.213,   33.280],
  ["M9",  174.213,   36.480],
  # pad at (224.213, 30.080)
  ["M9",  224.213,   23.680],
  ["M9",  224.213,   26.880],
  ["M9",  224.213,   30.080],
  ["M9",  224.213,   33.280],
  ["M9",  224.213,   36.480],
  # pad at (24.213, 80.080)
  ["M9",   24.213,   73.680],
  ["M9",   24.213,   76.880],
  ["M9",   24.213,   80.080],
  ["M9",   24.213,   83.280],
  ["M9",   24.213,   86.480],
  # pad at (74.213, 80.080)
  ["M9",   74.213,   73.680],
  ["M9",   74.213,   76.880],
  ["M9",   74.213,   80.080],
  ["M9",   74.213,   83.280],
  ["M9",   74.213,   86.480],
  # pad at (124.213, 80.080)
  ["M9",  124.213,   73.680],
  ["M9",  124.213,   76.880],
  ["M9",  124.213,   80.080],
  ["M9",  124.213,   83.280],
  ["M9",  124.213,   86.480],
  # pad at (174.213, 80.080)
  ["M9",  174.213,   73.680],
  ["M9",  174.213,   76.880],
  ["M9",  174.213,   80.080],
  ["M9",  174.213,   83.280],
  ["M9",  174.213,   86.480],
  # pad at (224.213, 80.080)
  ["M9",  224.213,   73.680],
  ["M9",  224.213,   76.880],
  ["M9",  224.213,   80.080],
  ["M9",  224.213,   83.280],
  ["M9",  224.213,   86.480],
  # pad at (24.213, 130.080)
  ["M9",   24.213,  123.680],
  ["M9",   24.213,  126.880],
  ["M9",   24.213,  130.080],
  ["M9",   24.213,  133.280],
  ["M9",   24.213,  136.480],
  # pad at (74.213, 130.080)
  ["M9",   74.213,  123.680],
  ["M9",   74.213,  126.880],
  ["M9",   74.213,  130.080],
  ["M9",   74.213,  133.280],
  ["M9",   74.213,  136.480],
  # pad at (124.213, 130.080)
  ["M9",  124.213,  123.680],
  ["M9",  124.213,  126.880],
  ["M9",  124.213,  130.080],
  ["M9",  124.213,  133.280],
  ["M9",  124.213,  136.480],
  # pad at (174.213, 130.080)
  ["M9",  174.213,  123.680],
  ["M9",  174.213,  126.880],
  ["M9",  174.213,  130.080],
  ["M9",  174.213,  133.280],
  ["M9",  174.213,  136.480],
  # pad at (224.213, 130.080)
  ["M9",  224.213,  123.680],
  ["M9",  224.213,  126.880],
  ["M9",  224.213,  130.080],
  ["M9",  224.213,  133.280],
  ["M9",  224.213,  136.480],
  # pad at (24.213, 180.080)
  ["M9",   24.213,  173.680],
  ["M9",   24.213,  176.880],
  ["M9",   24.213,  180.080],
  ["M9",   24.213,  183.280],
  ["M9",   24.213,  186.480],
  # pad at (74.213, 180.080)
  ["M9",   74.213,  173.680],
  ["M9",   74.213,  176.880],
  ["M9",   74.213,  180.080],
  ["M9",   74.213,  183.280],
  ["M9",   74.213,  186.480],
  # pad at (124.213, 180.080)
  ["M9",  124.213,  173.680],
  ["M9",  124.213,  176.880],
  ["M9",  124.213,  180.080],
  ["M9",  124.213,  183.280],
  ["M9",  124.213,  186.480],
  # pad at (174.213, 180.080)
  ["M9",  174.213,  173.680],
  ["M9",  174.213,  176.880],
  ["M9",  174.213,  180.080],
  ["M9",  174.213,  183.280],
  ["M9",  174.213,  186.480],
  # pad at (224.213, 180.080)
  ["M9",  224.213,  173.680],
  ["M9",  224.213,  176.880],
  ["M9",  224.213,  180.080],
  ["M9",  224.213,  183.280],
  ["M9",  224.213,  186.480],
]
sources.VSS = [
  # pad at (21.088, 34.390)
  ["M9",   21.088,   27.990],
  ["M9",   21.088,   31.190],
  ["M9",   21.088,   34.390],
  ["M9",   21.088,   37.590],
  ["M9",   21.088,   40.790],
  # pad at (8.588, 55.080)
  ["M9",    8.588,   48.680],
  ["M9",    8.588,   51.880],
  ["M9",    8.588,   55.080],
  ["M9",    8.588,   58.280],
  ["M9",    8.588,   61.480],
  # pad at (58.588, 55.080)
  ["M9",   58.588,   48.680],
  ["M9",   58.588,   51.880],
  ["M9",   58.588,   55.080],
  ["M9",   58.588,   58.280],
  ["M9",   58.588,   61.480],
  # pad at (108.588, 55.080)
  ["M9",  108.588,   48.680],
  ["M9",  108.588,   51.880],
  ["M9",  108.588,   55.080],
  ["M9",  108.588,   58.280],
  ["M9",  108.588,   61.480],
  # pad at (158.588, 55.080)
  ["M9",  158.588,   48.680],
  ["M9",  158.588,   51.880],
  ["M9",  158.588,   55.080],
  ["M9",  158.588,   58.280],
  ["M9",  158.588,   61.480],
  # pad at (208.588, 55.080)
  ["M9",  208.588,   48.680],
  ["M9",  208.588,   51.880],
  ["M9",  208.588,   55.080],
  ["M9",  208.588,   58.280],
  ["M9",  208.588,   61.480],
  # pad at (8.588, 105.080)
  ["M9",    8.588,   98.680],
  ["M9",    8.588,  101.880],
  ["M9",    8.588,  105.080],
  ["M9",    8.588,  108.280],
  ["M9",    8.588,  111.480],
  # pad at (58.588, 105.080)
  ["M9",   58.588,   98.680],
  ["M9",   58.588,  101.880],
  ["M9",   58.588,  105.080],
  ["M9",   58.588,  108.280],
  ["M9",   58.588,  111.480],
  # pad at (108.588, 105.080)
  ["M9",  108.588,   98.680],
  ["M9",  108.588,  101.880],
  ["M9",  108.588,  105.080],
  ["M9",  108.588,  108.280],
  ["M9",  108.588,  111.480],
  # pad at (158.588, 105.080)
  ["M9",  158.588,   98.680],
  ["M9",  158.588,  101.880],
  ["M9",  158.588,  105.080],
  ["M9",  158.588,  108.280],
  ["M9",  158.588,  111.480],
  # pad at (208.588, 105.080)
  ["M9",  208.588,   98.680],
  ["M9",  208.588,  101.880],
  ["M9",  208.588,  105.080],
  ["M9",  208.588,  108.280],
  ["M9",  208.588,  111.480],
  # pad at (8.588, 155.080)
  ["M9",    8.588,  148.680],
  ["M9",    8.588,  151.880],
  ["M9",    8.588,  155.080],
  ["M9",    8.588,  158.280],
  ["M9",    8.588,  161.480],
  # pad at (58.588, 155.080)
  ["M9",   58.588,  148.680],
  ["M9",   58.588,  151.880],
  ["M9",   58.588,  155.080],
  ["M9",   58.588,  158.280],
  ["M9",   58.588,  161.480],
  # pad at (108.588, 155.080)
  ["M9",  108.588,  148.680],
  ["M9",  108.588,  151.880],
  ["M9",  108.588,  155.080],
  ["M9",  108.588,  158.280],
  ["M9",  108.588,  161.480],
  # pad at (158.588, 155.080)
  ["M9",  158.588,  148.680],
  ["M9",  158.588,  151.880],
  ["M9",  158.588,  155.080],
  ["M9",  158.588,  158.280],
  ["M9",  158.588,  161.480],
  # pad at (208.588, 155.080)
  ["M9",  208.588,  148.680],
  ["M9",  208.588,  151.880],
  ["M9",  208.588,  155.080],
  ["M9",  208.588,  158.280],
  ["M9",  208.588,  161.480],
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
# extraction (the chip clock template is copied), and the release run
# compares the committed copy with it.

[[rebuilt]]
committed = "handoff/kanpur_sst.lef"
built     = "build/kanpur_sst/handoff/kanpur_sst.lef"

[[rebuilt]]
committed = "handoff/kanpur_sst_ss.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_ss.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_tt.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_tt.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_ff.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_ff.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_bypass_ss.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_bypass_ss.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_bypass_tt.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_bypass_tt.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_bypass_ff.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_bypass_ff.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_shift_ss.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_shift_ss.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_shift_tt.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_shift_tt.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_shift_ff.lib"
built     = "build/kanpur_sst/handoff/kanpur_sst_shift_ff.lib"

[[rebuilt]]
committed = "handoff/kanpur_sst_func.sdc"
built     = "build/kanpur_sst/handoff/kanpur_sst_func.sdc"

[[rebuilt]]
committed = "handoff/kanpur_sst_bypass.sdc"
built     = "build/kanpur_sst/handoff/kanpur_sst_bypass.sdc"

[[rebuilt]]
committed = "handoff/kanpur_sst_shift.sdc"
built     = "build/kanpur_sst/handoff/kanpur_sst_shift.sdc"

[[rebuilt]]
committed = "handoff/kanpur_sst_chip.sdc"
built     = "build/kanpur_sst/handoff/kanpur_sst_chip.sdc"

# ======================================================================
# Faults in the own checks of the layout
# ======================================================================

# Each fault damages a built file of the copy and runs one own check
# through tests/faults/faults.mk on two threads. make takes place.odb as
# made (-o), so that no layout stage reruns in the copy.

[[fault]]
name    = "floorplan_macro_in_pll_halo"
build   = "python3 tests/faults/macro_in_pll_halo.py"
command = "make -f Makefile -f tests/faults/faults.mk check-floorplan -o build/kanpur_sst/place.odb || { grep '^FAIL' build/kanpur_sst/logs/check_floorplan.log; false; }"
says    = "FAIL macro.buffer_above_pll"
needs   = ["build/kanpur_sst/place.def"]
release = true

# The chain list is traced before the damage, so it still gives the
# chain its full length.
[[fault]]
name    = "scan_shift_input_tied"
build   = "make -f Makefile -f tests/faults/faults.mk build/kanpur_sst/checks_sim/scan/netlist.v -o build/kanpur_sst/place.odb && python3 tests/faults/scan_input_tied.py"
command = "make -f Makefile -f tests/faults/faults.mk scan-shift-check -o build/kanpur_sst/place.odb"
says    = "FAIL: scan shift"
needs   = ["build/kanpur_sst/place.odb"]
release = true

[[fault]]
name    = "clock_tree_weak_buffers"
build   = "python3 tests/faults/weak_clock_buffers.py"
command = "make -f Makefile -f tests/faults/faults.mk clock_tree_func_fast"
says    = "FAIL func/fast core insertion"
needs   = ["build/kanpur_sst/final.def", "build/kanpur_sst/handoff/kanpur_sst_ff.spef"]
release = true

[[fault]]
name    = "slvt_every_cell"
build   = "python3 tests/faults/slvt_cells.py"
command = "make -f Makefile -f tests/faults/faults.mk slvt_share"
says    = "FAIL slvt_share"
needs   = ["build/kanpur_sst/final.def"]
release = true

[[fault]]
name    = "utilization_wide_die"
build   = "python3 tests/faults/wide_die.py"
command = "make -f Makefile -f tests/faults/faults.mk utilization_check"
says    = "FAIL aspect"
needs   = ["build/kanpur_sst/place.def"]
release = true

[[fault]]
name    = "supply_width_wide_strap"
build   = "python3 tests/faults/wide_supply_strap.py build/kanpur_sst/final.def"
command = "make -f Makefile -f tests/faults/faults.mk supply_width_check"
says    = "FAIL supply_width M9"
needs   = ["build/kanpur_sst/final.def"]
release = true

# The IR fault damages the report of the whole sign-off run, so the
# release run writes a folder of its own (make release).
[[fault]]
name    = "ir_pll_drop_raised"
build   = "python3 tests/faults/raise_ir_drop.py"
command = "make -f Makefile -f tests/faults/faults.mk ir_check"
says    = "FAIL ir_drop VDD_PLL"
needs   = ["build/signoff/kanpur_sst/report.json"]
release = true

[[fault]]
name    = "vddpll_joined_to_vdd"
build   = "python3 tests/faults/vdd_pll_joined.py"
command = "make -f Makefile -f tests/faults/faults.mk vddpll_isolation"
says    = "FAIL shapes.no_contact"
needs   = ["build/kanpur_sst/final.def"]
release = true
