# ----------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints, written out whole
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_setup.tcl]
set design $::env(DESIGN)
set mode   $::env(HANDOFF_MODE)
set helper $::env(SDC_HELPER_DIR)/sdc.tcl

# ======================================================================
# Project files in place
# ======================================================================

set text [resolved_constraints constraints/${design}_$mode.sdc]
if {![regsub -line "^source [string map {. \\.} $helper]\\s*\n" $text {} text]} {
  error "handoff_sdc: $mode constraints do not source $helper"
}

# ======================================================================
# Port budgets against this layout
# ======================================================================

# The sign-off helper picks, for each budget clock, the register whose
# clock arrival lies nearest the mean. The copy names that register, so
# it reads without the helper.
source $helper
rename at_mean_arrival helper_mean_arrival
set chosen {}
proc at_mean_arrival {clock} {
  set options [helper_mean_arrival $clock]
  set pin [lindex $options 3]
  if {[llength $options] != 4 || $pin eq ""} {
    error "handoff_sdc: no register clock pin found for $clock"
  }
  lappend ::chosen [format {[list -clock %s -reference_pin [get_pins {%s}]]} \
                      $clock [get_full_name $pin]]
  return $options
}

set work $handoff_dir/work/${design}_${mode}_read.sdc
write_text $work $text
read_signoff_parasitics
read_sdc $work

# The layout flow's own branch for the scan enable is not taken here, so
# its calls are neither counted nor resolved.
set calls 0
foreach line [split $text \n] {
  if {![string match "*scan_en\]*" $line]} {
    incr calls [regexp -all {\[at_mean_arrival [^\]]+\]} $line]
  }
}
if {$calls != [llength $chosen]} {
  error "handoff_sdc: $calls budget clocks in the text, [llength $chosen] resolved"
}
set resolved_lines {}
set next 0
foreach line [split $text \n] {
  if {![string match "*scan_en\]*" $line]} {
    while {[regexp {\[at_mean_arrival [^\]]+\]} $line]} {
      regsub {\[at_mean_arrival [^\]]+\]} $line [string map {& \\& \\ \\\\} [lindex $chosen $next]] line
      incr next
    }
  }
  lappend resolved_lines $line
}
set text [join $resolved_lines \n]

# The copy sets the tree flag itself, because the forwarded clocks are
# created only behind it and no flow step sets it on the routed block.
set lines [split $text \n]
set text  [join [linsert $lines 3 "" "# Routed block, clock trees built" "set ::clock_tree_built 1"] \n]
write_text $handoff_dir/${design}_$mode.sdc $text
puts "handoff_sdc: $mode, [llength $chosen] budget clocks resolved"
