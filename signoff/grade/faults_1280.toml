# ----------------------------------------------------------------------
# faults_1280.toml : planted faults of the 1.28 GHz grade
# ----------------------------------------------------------------------

# ======================================================================
# Faults in the own checks of the sources
# ======================================================================

# Each of these patches the frozen RTL of the copy, and make applies the
# readback patches on top of it.
[[fault]]
name    = "xstate_bvalid_without_reset"
patch   = "tests/cases/faults/bvalid_without_reset.patch"
build   = "make GRADE=1280 mend-sources"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk xstate-check"
says    = "FAIL: unknown control outputs in mode func bypass shift"
release = true

# A wrong field in the stored carry records reaches no output, so only the
# testbench's record check at the carry macros fails the bench on it.
[[fault]]
name    = "bench_record_y_bottom"
patch   = "tests/cases/faults/record_y_bottom.patch"
build   = "make GRADE=1280 mend-sources"
fails   = "bench"
release = true

# The patched testbench on the frozen RTL of release 1.1.1 must fail,
# since that RTL reads back the last written value.
[[fault]]
name    = "bench_readback_on_frozen_rtl"
build   = "make GRADE=1280 mend-sources GRADE_PATCHES=eco/readback_bench.patch MEND_PATCHES=eco/powerup_bench.patch"
fails   = "bench"
release = true

# ======================================================================
# Faults in the own checks of the layout
# ======================================================================

# Each fault damages a built file of the copy and runs one own check
# through tests/cases/faults/faults.mk on two threads. make takes place.odb as
# made (-o), so that no layout stage reruns in the copy.

[[fault]]
name    = "floorplan_macro_in_pll_halo"
build   = "python3 tests/cases/faults/macro_in_pll_halo.py build/kanpur_sst_1280/place.def"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk check-floorplan -o build/kanpur_sst_1280/place.odb || { grep '^FAIL' build/kanpur_sst_1280/logs/check_floorplan.log; false; }"
says    = "FAIL macro.buffer_above_pll"
needs   = ["build/kanpur_sst_1280/place.def"]
release = true

# The chain list is traced before the damage, so it still gives the
# chain its full length.
[[fault]]
name    = "scan_shift_input_tied"
build   = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk build/kanpur_sst_1280/checks_sim/scan/netlist.v -o build/kanpur_sst_1280/mend.odb && python3 tests/cases/faults/scan_input_tied.py build/kanpur_sst_1280/checks_sim/scan/netlist.v"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk scan-shift-check -o build/kanpur_sst_1280/mend.odb"
says    = "FAIL: scan shift"
needs   = ["build/kanpur_sst_1280/mend.odb"]
release = true

[[fault]]
name    = "clock_tree_weak_buffers"
build   = "python3 tests/cases/faults/weak_clock_buffers.py build/kanpur_sst_1280/final.def"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk clock_tree_func_fast"
says    = "FAIL func/fast core insertion"
needs   = ["build/kanpur_sst_1280/final.def", "build/kanpur_sst_1280/handoff/kanpur_sst_ff.spef"]
release = true

[[fault]]
name    = "slvt_every_cell"
build   = "python3 tests/cases/faults/slvt_cells.py build/kanpur_sst_1280/final.def"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk slvt_share"
says    = "FAIL slvt_share"
needs   = ["build/kanpur_sst_1280/final.def"]
release = true

[[fault]]
name    = "utilization_wide_die"
build   = "python3 tests/cases/faults/wide_die.py build/kanpur_sst_1280/place.def"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk utilization_check"
says    = "FAIL aspect"
needs   = ["build/kanpur_sst_1280/place.def"]
release = true

[[fault]]
name    = "supply_width_wide_strap"
build   = "python3 tests/cases/faults/wide_supply_strap.py build/kanpur_sst_1280/final.def"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk supply_width_check"
says    = "FAIL supply_width M9"
needs   = ["build/kanpur_sst_1280/final.def"]
release = true

# The IR fault damages the report of the whole sign-off run, so the
# release run writes a folder of its own (make release).
[[fault]]
name    = "ir_pll_drop_raised"
build   = "python3 tests/cases/faults/raise_ir_drop.py build/signoff/kanpur_sst_1280/report.json"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk ir_check"
says    = "FAIL ir_drop VDD_PLL"
needs   = ["build/signoff/kanpur_sst_1280/report.json"]
release = true

[[fault]]
name    = "vddpll_joined_to_vdd"
build   = "python3 tests/cases/faults/vdd_pll_joined.py build/kanpur_sst_1280/final.def"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk vddpll_isolation"
says    = "FAIL shapes.no_contact"
needs   = ["build/kanpur_sst_1280/final.def"]
release = true

# An origin two straps east puts the last pad column 5.5 um past the die
# edge. It must stop the bump plan, which otherwise passes against the
# committed feed points.
[[fault]]
name    = "bump_pads_past_edge"
build   = "sed -i 's/^BUMP_ORIGIN_release .*/BUMP_ORIGIN_release := 30.463 9.500/' scripts/checks_power.mk"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk bump-sites-check -o build/kanpur_sst_1280/final.def"
says    = "FAIL bump_sites: VDD pad at (230.463, 9.500) reaches 5.507 um past the die edge"
needs   = ["build/kanpur_sst_1280/final.def"]
release = true

# A netlist with one output queue register cut must fail the bench runs
# at the release reference period.
[[fault]]
name    = "bench_period_register_cut"
build   = "python3 tests/cases/faults/cut_register.py build/kanpur_sst_1280/final.v"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk bench-release-period-netlist -o build/kanpur_sst_1280/final.v"
says    = "FAIL: bench runs at +period_ns=6.944"
needs   = ["build/kanpur_sst_1280/final.v"]
release = true

# Without the RTL mend the mended testbench must fail the power-up check,
# from a random start or from the known failing state.
[[fault]]
name    = "powerup_before_mend"
build   = "rm eco/powerup_rtl.patch"
command = "make GRADE=1280 powerup-check POWERUP_SEEDS=200"
says    = "AXI ready or valid not low"
release = true

# The layout before the mend drives the PLL pins from the chains, so the
# scan shift check's watch of the pins must fail on its netlist, which
# the build writes in place of the mended one.
[[fault]]
name    = "scan_pll_pins_free"
build   = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk build/kanpur_sst_1280/checks_sim/scan/netlist.v SCAN_DB=build/kanpur_sst_1280/supply.odb -o build/kanpur_sst_1280/supply.odb"
command = "make GRADE=1280 -f Makefile -f tests/cases/faults/faults.mk scan-shift-check -o build/kanpur_sst_1280/mend.odb"
says    = "FAIL: PLL pin"
needs   = ["build/kanpur_sst_1280/supply.odb", "build/kanpur_sst_1280/mend.odb"]
release = true
