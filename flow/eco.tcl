# ----------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
read_stage $build_dir/route.odb
read_test_modes

set_dont_use {
  *x1p*_ASAP7_75t_*
  *_ASAP7_75t_SRAM
  SDF*
  ICG*
  DFF*
  DHL*
  DLL*
}

# ======================================================================
# Cell swaps
# ======================================================================

# Cells that the routed database takes in another flavour or drive of
# the same footprint and pins, so that no wire moves. The derivative's
# mode select inverter (INVxp33, placed by hand in the RTL) drives the
# three clock multiplexers over 5 fF, and sign-off read 326 ps of slew
# there at SS against the 320 ps limit.
set eco_cell_swaps {}
if {$derivative ne ""} {
  set eco_cell_swaps {u_clock_reset.u_core_mux.u_select_inverter INVxp67_ASAP7_75t_SL}
}

set block [ord::get_db_block]
foreach {name master_name} $eco_cell_swaps {
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no instance $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $master_name has another footprint than [$old getName]"
  }
  $inst swapMaster $master
  puts "eco: $name from [$old getName] to $master_name"
}

# ======================================================================
# Violations on extracted wires
# ======================================================================

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

with_output_to_variable setup_text {report_worst_slack -max -digits 3}
with_output_to_variable hold_text  {report_worst_slack -min -digits 3}
set setup_slack [lindex $setup_text end]
set hold_slack  [lindex $hold_text end]
puts "eco: setup $setup_slack ps, hold $hold_slack ps on extracted wires"

# ======================================================================
# Repair and route again
# ======================================================================

# A clean database goes on unchanged. Otherwise the repair reroutes and
# extracts in rounds, and a last detailed route restores the patches
# that extraction drops before the database is written.
if {$setup_slack >= 0 && $hold_slack >= 0 && [llength $eco_cell_swaps] == 0} {
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  file copy -force $build_dir/route.def $build_dir/eco.def

  # A copy keeps the routed database's date, which would leave it older
  # than the stage's stamp and make the stage run again at every make.
  foreach copy [list $build_dir/eco.odb $build_dir/eco.def] {
    file mtime $copy [clock seconds]
  }
  report_stage eco
} elseif {$setup_slack >= 0 && $hold_slack >= 0} {
  write_db  $build_dir/eco.odb
  write_def $build_dir/eco.def
  report_stage eco
} else {
  repair_routed_timing \
    -rounds       3 \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args   [list -droute_end_iter $route_iterations -verbose 0]

  detailed_route \
    -output_drc           $report_dir/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_end_iter      $route_iterations \
    -verbose              0
  write_db  $build_dir/eco.odb
  write_def $build_dir/eco.def

  extract_parasitics -for_timing -ext_model_file $rules
  report_stage eco
}
