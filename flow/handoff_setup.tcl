# ----------------------------------------------------------------------
# handoff_setup.tcl : one corner of the final database
# ----------------------------------------------------------------------

set build_dir   $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)

# ======================================================================
# Constraint copies
# ======================================================================

# Text of a mode's SDC with the project's own sourced files written in
# place, each from its first ruled title on. The timing models are
# written without the input drivers, because the model would otherwise
# add the clock port's driving cell to every arc.
proc resolved_constraints {sdc {keep_drivers 1}} {
  set handle [open $sdc]
  set lines  [split [read $handle] \n]
  close $handle

  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+\.tcl)\s*$} $line -> included]} {
      set body  [split [resolved_constraints $included $keep_drivers] \n]
      set first [lsearch -glob $body "# =====*"]
      lappend text [join [lrange $body $first end] \n]
      continue
    }
    if {!$keep_drivers && [regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    lappend text $line
  }
  return [join $text \n]
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ======================================================================
# PLL view in phase
# ======================================================================

# The PLL view has no arc from ref_clk to clk_out. A session that sets
# ::pll_in_phase reads a copy with a zero-delay arc, which takes clk_out
# in phase with ref_clk, so that the clock reaches the core tree from
# pll_ref_clk. The phase is an assumption of this copy, not of the view.
proc pll_in_phase_view {lib} {
  set text [read_text $lib]
  set arc {
      timing () {
        related_pin  : "ref_clk" ;
        timing_type  : combinational ;
        timing_sense : positive_unate ;
        cell_rise (scalar)       { values ("0") ; }
        cell_fall (scalar)       { values ("0") ; }
        rise_transition (scalar) { values ("0") ; }
        fall_transition (scalar) { values ("0") ; }
      }}
  if {![regsub {(\n\s*pin\s*\(\s*clk_out\s*\)\s*\{)} $text "\\1[string map {\\ \\\\ & \\&} $arc]" text]} {
    error "handoff_setup: no clk_out pin in $lib"
  }
  set copy $::handoff_dir/work/[file rootname [file tail $lib]]_in_phase.lib
  write_text $copy $text
  return $copy
}

# ======================================================================
# Libraries and database
# ======================================================================

# One corner a session: with several loaded, a generated clock and the
# model's clock-to-output take the slow corner's latency.
set corner [string toupper $::env(HANDOFF_CORNER)]
foreach lib [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  if {[info exists ::pll_in_phase] && $::pll_in_phase && [string match *channel_pll* [file tail $lib]]} {
    set lib [pll_in_phase_view $lib]
  }
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1

# ======================================================================
# Sign-off extraction
# ======================================================================

# The models and the clock figures use the sign-off run's parasitics of
# this corner. Beyond unread pins and tie cells, nets without parasitics
# mean that the file was extracted from another layout.
proc read_signoff_parasitics {} {
  set spef $::env(MODEL_SPEF_DIR)/$::corner.spef
  if {![file exists $spef]} {
    error "handoff_setup: no sign-off parasitics $spef"
  }
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    error "handoff_setup: no annotation count for $spef"
  }
  set nets [llength [get_nets *]]
  if {$missing > 0.02 * $nets} {
    error "handoff_setup: $missing of $nets nets lack parasitics in $spef"
  }
}
