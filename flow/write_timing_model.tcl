# ----------------------------------------------------------------------
# write_timing_model.tcl : Liberty model of one mode and corner
# ----------------------------------------------------------------------

set design $::env(DESIGN)
set mode   $::env(HANDOFF_MODE)
set pll_in_phase [expr {$mode eq "func"}]
source [file join [file dirname [info script]] handoff_setup.tcl]
set corner_name [string tolower $corner]
set library [expr {$mode eq "func" ? "${design}_$corner_name" : "${design}_${mode}_$corner_name"}]

# ======================================================================
# Constraints without input drivers
# ======================================================================

read_signoff_parasitics

# In the functional mode the core clock is created on the PLL output.
# The model copy makes it a clock generated from pll_ref_clk at eight
# times its frequency instead, so that the writer relates the core and
# control registers to the port through the in-phase PLL view.
set text [resolved_constraints $::env(SDC_PREFIX)_$mode.sdc 0]
if {$mode eq "func"} {
  if {![regsub {\ncreate_clock -name core_clk [^\n]*\[get_pins u_pll/clk_out\]\n} $text "\n" text]} {
    error "write_timing_model: no core clock on u_pll/clk_out in the $mode constraints"
  }
  set pll_clock "create_generated_clock -name core_clk -source \[get_ports pll_ref_clk\] -master_clock ref_clk -multiply_by 8 \[get_pins u_pll/clk_out\]"
  if {![regsub {(\ncreate_clock -name ref_clk [^\n]*\n)} $text "\\1$pll_clock\n" text]} {
    error "write_timing_model: no reference clock in the $mode constraints"
  }
}
set sdc $handoff_dir/work/${library}_model.sdc
write_text $sdc $text
read_sdc $sdc
set_propagated_clock [all_clocks]

# ======================================================================
# Model
# ======================================================================

set reference [dict get {func pll_ref_clk bypass pll_ref_clk shift scan_clk} $mode]
set draft $handoff_dir/work/${library}_writer.lib
write_timing_model -library_name $library -cell_name $design $draft

# ======================================================================
# Ports with timed paths
# ======================================================================

# The generator checks that each of these has an arc in the model.
set interface_ports [get_ports {trap_in* trap_out* axi_*}]
set timed_inputs  {}
set timed_outputs {}
foreach port $interface_ports {
  set name [get_full_name $port]
  if {$name in {trap_in_clk trap_out_clk axi_clk}} continue
  if {[get_property $port direction] eq "input"} {
    if {[llength [find_timing_paths -from $port -path_delay max]]} {
      lappend timed_inputs $name
    }
  } elseif {[llength [find_timing_paths -to $port -path_delay max]]} {
    lappend timed_outputs $name
  }
}
if {![llength $timed_inputs] || ![llength $timed_outputs]} {
  error "write_timing_model: no timed interface ports in the $mode constraints"
}

# ======================================================================
# Forwarded clock arrivals
# ======================================================================

# Nominal arrivals, as the writer's arcs hold them, over the same slew
# and load points for each port. The writer cannot follow a clock
# through the control divider, so the generator builds that arc from
# these figures and checks the writer's own arcs against them.
unset_timing_derate
set slews {0 10 40 80 160 320}
set loads {0 1.44 5.76 11.52 23.04 46.08 92.16}
set forwarded {trap_in_clk trap_out_clk axi_clk}

proc port_arrival {port} {
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
  set times {}
  foreach {edge pattern} [list rise "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" \
                               fall "\\($port v\\) r \[-:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)"] {
    if {![regexp $pattern $text -> early late]} {
      error "write_timing_model: no $edge arrival of $port"
    }
    lappend times $early $late
  }
  return $times
}

set measured [dict create]
foreach slew $slews {
  set_input_transition $slew [get_ports $reference]
  foreach load $loads {
    foreach port $forwarded {
      set_load $load [get_ports $port]
    }
    foreach port $forwarded {
      set fall_edge [sta::time_sta_ui [lindex [[get_clocks $port] waveform] 1]]
      lassign [port_arrival $port] rise_early rise_late fall_early fall_late
      dict lappend measured $port [list $slew $load \
        $rise_early $rise_late [expr {$fall_early - $fall_edge}] [expr {$fall_late - $fall_edge}] \
        [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]]
    }
  }
}

proc json_list {values} {
  return "\[[join [lmap value $values {expr {[string is double -strict $value] ? $value : "\"$value\""}}] {, }]\]"
}

set lines {}
lappend lines "  \"mode\": \"$mode\"" "  \"corner\": \"$corner_name\"" "  \"reference\": \"$reference\""
lappend lines "  \"slews\": [json_list $slews]" "  \"loads\": [json_list $loads]"
lappend lines "  \"timed_inputs\": [json_list $timed_inputs]" "  \"timed_outputs\": [json_list $timed_outputs]"
# Each point: slew, load, rise early, rise late, fall early, fall late,
# rise slew and fall slew at the port.
set ports {}
dict for {port points} $measured {
  lappend ports "    \"$port\": \[[join [lmap point $points {json_list $point}] {, }]\]"
}
lappend lines "  \"arrivals\": {\n[join $ports ",\n"]\n  }"
write_text $handoff_dir/work/${library}_measured.json "{\n[join $lines ",\n"]\n}\n"
puts "write_timing_model: $library, [llength $timed_inputs] timed inputs, [llength $timed_outputs] timed outputs"
