# ----------------------------------------------------------------------
# finish.tcl : fillers, final checks and hand-off files
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
read_stage $build_dir/eco.odb


# ======================================================================
# Fill
# ======================================================================

# Each threshold flavour needs fillers of its own implant.
filler_placement [list DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*]
global_connect
check_placement

# Fillers bring M1 rails beside routed pins, so the router's checker
# runs once more over the filled rows.
detailed_route -check_only -output_drc $report_dir/finish_drc.rpt -verbose 0

# ======================================================================
# Hand-off
# ======================================================================

write_db      $build_dir/finish.odb
write_def     $build_dir/finish.def
write_verilog $build_dir/final.v

# ======================================================================
# Reports
# ======================================================================

set violations 0
if {[file exists $report_dir/finish_drc.rpt]} {
  set handle [open $report_dir/finish_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage finish [list "router violations" $violations]
