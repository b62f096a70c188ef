# ----------------------------------------------------------------------
# compact.toml : patched compact outline, files, frozen layout and views
# ----------------------------------------------------------------------

name   = "kanpur_sst-compact-readback"
design = "build/kanpur_sst-compact-readback/src_mend/design.json"

# ======================================================================
# Built files
# ======================================================================

# The synthesis of the mended RTL is the reference of equiv, and the
# design's RTL is the mended copy.
[files]
synth = "build/kanpur_sst-compact-readback/mend/synth.v"
def   = "build/kanpur_sst-compact-readback/final.def"
gds   = "build/kanpur_sst-compact-readback/final.gds"

# ======================================================================
# Functional patch
# ======================================================================

# The readback patch and then the power-up mend add cells in free sites
# of the routed release 1.1.1 block, which make rebuilds from the frozen
# sources, and route only the nets that they touch. Fillers near the new
# cells give way and are placed again, so the base layers change. The
# mend removes the two gates of the divider's old toggle logic.
[frozen]
start  = "build/kanpur_sst-compact/final.def"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["u_ctrl_regs.g_setting*", "u_ctrl_regs.setting_last*", "u_ctrl_regs.setting_copy*", "_088163_", "_055114_"]
reason = "the 45 flip-flops of the setting readback are new sinks of the control clock, hung on leaf nets of its tree, and the mend removes the OA33 and inverter that fed the divider's D pin"

# ======================================================================
# Committed hand-off views
# ======================================================================

# make handoff builds each from the patched layout and the sign-off
# extraction (the chip clock template of both outlines is copied), and
# the release run compares the committed copy with it.

[[rebuilt]]
committed = "handoff/compact/kanpur_sst.lef"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst.lef"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_ss.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_ss.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_tt.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_tt.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_ff.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_ff.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass_ss.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_bypass_ss.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass_tt.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_bypass_tt.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass_ff.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_bypass_ff.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift_ss.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_shift_ss.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift_tt.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_shift_tt.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift_ff.lib"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_shift_ff.lib"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_func.sdc"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_func.sdc"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_bypass.sdc"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_bypass.sdc"

[[rebuilt]]
committed = "handoff/compact/kanpur_sst_shift.sdc"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_shift.sdc"

[[rebuilt]]
committed = "handoff/kanpur_sst_chip.sdc"
built     = "build/kanpur_sst-compact-readback/handoff/kanpur_sst_chip.sdc"

# ======================================================================
# Faults in the own checks of the layout
# ======================================================================

# Each fault damages a built file of the copy and runs one own check
# through tests/cases/faults/faults.mk on two threads. make takes place.odb as
# made (-o), so that no layout stage reruns in the copy.

[[fault]]
name    = "floorplan_macro_in_pll_halo"
build   = "python3 tests/cases/faults/macro_in_pll_halo.py build/kanpur_sst-compact/place.def"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk check-floorplan -o build/kanpur_sst-compact/place.odb || { grep '^FAIL' build/kanpur_sst-compact-readback/logs/check_floorplan.log; false; }"
says    = "FAIL macro.buffer_above_pll"
needs   = ["build/kanpur_sst-compact/place.def"]
release = true

# The chain list is traced before the damage, so it still gives the
# chain its full length.
[[fault]]
name    = "scan_shift_input_tied"
build   = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk build/kanpur_sst-compact-readback/checks_sim/scan/netlist.v -o build/kanpur_sst-compact-readback/mend.odb && python3 tests/cases/faults/scan_input_tied.py build/kanpur_sst-compact-readback/checks_sim/scan/netlist.v build/kanpur_sst-compact/checks_sim/scan/netlist.v"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk scan-shift-check -o build/kanpur_sst-compact-readback/mend.odb"
says    = "FAIL: scan shift"
needs   = ["build/kanpur_sst-compact-readback/mend.odb"]
release = true

[[fault]]
name    = "clock_tree_weak_buffers"
build   = "python3 tests/cases/faults/weak_clock_buffers.py build/kanpur_sst-compact-readback/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk clock_tree_func_fast"
says    = "FAIL func/fast core insertion"
needs   = ["build/kanpur_sst-compact-readback/final.def", "build/kanpur_sst-compact-readback/handoff/kanpur_sst_ff.spef"]
release = true

[[fault]]
name    = "slvt_every_cell"
build   = "python3 tests/cases/faults/slvt_cells.py build/kanpur_sst-compact-readback/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk slvt_share"
says    = "FAIL slvt_share"
needs   = ["build/kanpur_sst-compact-readback/final.def"]
release = true

[[fault]]
name    = "utilization_wide_die"
build   = "python3 tests/cases/faults/wide_die.py build/kanpur_sst-compact/place.def"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk utilization_check"
says    = "FAIL aspect"
needs   = ["build/kanpur_sst-compact/place.def"]
release = true

[[fault]]
name    = "supply_width_wide_strap"
build   = "python3 tests/cases/faults/wide_supply_strap.py build/kanpur_sst-compact-readback/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk supply_width_check"
says    = "FAIL supply_width M9"
needs   = ["build/kanpur_sst-compact-readback/final.def"]
release = true

# The IR fault damages the report of the whole sign-off run, so the
# release run writes a folder of its own (make release).
[[fault]]
name    = "ir_pll_drop_raised"
build   = "python3 tests/cases/faults/raise_ir_drop.py build/signoff/kanpur_sst-compact-readback/report.json"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk ir_check"
says    = "FAIL ir_drop VDD_PLL"
needs   = ["build/signoff/kanpur_sst-compact-readback/report.json"]
release = true

[[fault]]
name    = "vddpll_joined_to_vdd"
build   = "python3 tests/cases/faults/vdd_pll_joined.py build/kanpur_sst-compact-readback/final.def"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk vddpll_isolation"
says    = "FAIL shapes.no_contact"
needs   = ["build/kanpur_sst-compact-readback/final.def"]
release = true

# Release 1.2 fed the compact outline from an array whose east VDD
# column reached 4.1 um past the die edge. Its origin must stop the bump
# plan, which otherwise passes against the committed feed points.
[[fault]]
name    = "bump_pads_past_edge"
build   = "sed -i 's/^BUMP_ORIGIN_compact .*/BUMP_ORIGIN_compact := 11.713 17.580/' scripts/checks_power.mk"
command = "make OUTLINE=compact -f Makefile -f tests/cases/faults/faults.mk bump-sites-check -o build/kanpur_sst-compact-readback/final.def"
says    = "FAIL bump_sites: VDD pad at (211.713, 17.580) reaches 4.145 um past the die edge"
needs   = ["build/kanpur_sst-compact-readback/final.def"]
release = true

# The layout before the mend drives the PLL pins from the chains, so the
# scan shift check's watch of the pins must fail on its netlist, which
# the build writes in place of the mended one.
[[fault]]
name    = "scan_pll_pins_free"
build   = "make -f Makefile -f tests/cases/faults/faults.mk build/kanpur_sst-compact-readback/checks_sim/scan/netlist.v SCAN_DB=build/kanpur_sst-compact-readback/patch.odb -o build/kanpur_sst-compact-readback/patch.odb"
command = "make -f Makefile -f tests/cases/faults/faults.mk scan-shift-check -o build/kanpur_sst-compact-readback/mend.odb"
says    = "FAIL: PLL pin"
needs   = ["build/kanpur_sst-compact-readback/patch.odb", "build/kanpur_sst-compact-readback/mend.odb"]
release = true
