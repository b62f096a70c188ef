# ----------------------------------------------------------------------
# handoff_clocks.tcl : forwarded clocks against the register arrival
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_setup.tcl]
set design $::env(DESIGN)
set mode   $::env(HANDOFF_MODE)
set corner_name [string tolower $corner]

# The mode's constraints without input drivers, as the models are
# written, so that these figures compare with a top that drives the
# ports from its own registers.
read_signoff_parasitics
set sdc $handoff_dir/work/${design}_${mode}_${corner_name}_clocks.sdc
write_text $sdc [resolved_constraints $::env(SDC_PREFIX)_$mode.sdc 0]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Early and late arrival of a clock's rising edge at one pin.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_clocks: no $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Worst slack of the paths that start or end at some ports.
proc port_slack {direction ports check} {
  set worst ""
  foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $check] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "handoff_clocks: no $check path $direction $ports"
  }
  return [format %.1f $worst]
}

set report_name [expr {$mode eq "func" ? "clocks_$corner_name" : "clocks_${mode}_$corner_name"}]
set report [open $handoff_dir/reports/$report_name.rpt w]
puts $report "# $design, $mode mode, corner $corner_name, sign-off parasitics, no input drivers, ps"

# ======================================================================
# Register arrival of each tree
# ======================================================================

# Latency is taken midway between early and late, as the port budgets
# take it. The budget register is the one that the port delays count
# from.
set trees [lsort -unique [list $::core_clock $::control_clock]]
set means {}
set budget_pins {}
foreach clock $trees {
  set sinks  [lindex [::clock_arrival::sinks $clock] 1]
  set values [lsort -real [dict values $sinks]]
  set mean [mean_clock_arrival $clock]
  dict set means $clock $mean
  set pin [lindex [at_mean_arrival $clock] 3]
  lassign [clock_arrival $pin $clock] early late
  dict set budget_pins $clock [list [get_full_name $pin] $early $late]
  puts $report [format "%-14s registers %5d  least %7.1f  mean %7.1f  largest %7.1f" \
                  $clock [llength $values] [lindex $values 0] $mean [lindex $values end]]
  puts $report [format "%-14s budget register %s, early %.1f, late %.1f" $clock [get_full_name $pin] $early $late]
}

# The PLL output is the functional clock source, so the reference
# buffer's own spread is seen only where the model starts at the port.
set reference_buffer {0 0}
if {$mode eq "func"} {
  set reference_buffer [clock_arrival [get_pins u_pll/ref_clk] ref_clk]
  puts $report [format "%-14s at u_pll/ref_clk, early %.1f, late %.1f" ref_clk {*}$reference_buffer]
}

# ======================================================================
# Forwarded clock ports
# ======================================================================

puts $report ""
# Each port carries a generated clock of its own name, whose latency is
# its tree's arrival at the pin.
set trees_of [dict create trap_in_clk $::core_clock trap_out_clk $::core_clock axi_clk $::control_clock]
set ports {}
puts $report [format "%-14s %-9s %8s %8s %8s %8s" port tree early late middle "to mean"]
dict for {port clock} $trees_of {
  lassign [clock_arrival [get_ports $port] $port] early late
  set middle [expr {($early + $late) / 2.0}]
  set offset [expr {$middle - [dict get $means $clock]}]
  dict set ports $port [list $clock $early $late $offset]
  puts $report [format "%-14s %-9s %8.1f %8.1f %8.1f %+8.1f" $port $clock $early $late $middle $offset]
}

# ======================================================================
# Port slack
# ======================================================================

puts $report ""
puts $report [format "%-26s %8s %8s" ports setup hold]
foreach {label direction ports_of_group} {
  "trap_in* inputs"   from {trap_in0_valid trap_in0_data[*] trap_in1_valid trap_in1_data[*] trap_out0_ready trap_out1_ready}
  "trap_* outputs"    to   {trap_in0_ready trap_in1_ready trap_out0_valid trap_out0_data[*] trap_out1_valid trap_out1_data[*]}
  "axi_* inputs"      from {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}
  "axi_* outputs"     to   {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
} {
  puts $report [format "%-26s %8s %8s" $label \
                  [port_slack $direction $ports_of_group max] [port_slack $direction $ports_of_group min]]
}

# The pins that the test top's neighbour registers use. The two inputs
# are driven by the same register as there, so that its clock to output
# and its slew count alike. The block credits the clock path that an
# output's launching register shares with the budget register, which a
# top cannot do between two arcs of a model, so that credit is kept.
set neighbours {
  trap_in0_data[0] from trap_in_clk  350
  trap_out0_data[0] to trap_out_clk 350
  axi_wdata[0]     from axi_clk      870
  axi_rdata[0]     to   axi_clk      870
}
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_R -from_pin CLK -pin QN [get_ports {trap_in0_data[0] axi_wdata[0]}]

proc pin_check {direction pin check} {
  with_output_to_variable text [list report_checks -$direction [get_ports $pin] -path_delay $check -digits 3 -format full]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "handoff_clocks: no $check path $direction $pin"
  }
  set credit 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  # The driving cell's share of the input's arrival
  set drive 0.0
  regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[v^\] [string map {[ \\[ ] \\]} $pin] \\(in\\)" $text -> drive
  return [list $slack [expr {abs($credit)}] $drive]
}

set pins {}
puts $report ""
puts $report [format "%-26s %8s %8s %8s %8s %8s %8s" "neighbour pin" setup credit driver hold credit driver]
foreach {pin direction port budget} $neighbours {
  lassign [pin_check $direction $pin max] setup setup_credit setup_drive
  lassign [pin_check $direction $pin min] hold hold_credit hold_drive
  dict set pins $pin [list $direction $port $budget $setup $setup_credit $setup_drive $hold $hold_credit $hold_drive]
  puts $report [format "%-26s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $pin $setup $setup_credit $setup_drive $hold $hold_credit $hold_drive]
}

with_output_to_variable setup_text {report_worst_slack -max -digits 1}
with_output_to_variable hold_text  {report_worst_slack -min -digits 1}
puts $report [format "%-26s %8s %8s" "whole block" [lindex $setup_text end] [lindex $hold_text end]]
close $report

# ======================================================================
# Figures for the test top
# ======================================================================

set lines {}
lappend lines "  \"mode\": \"$mode\"" "  \"corner\": \"$corner_name\""
lappend lines "  \"reference_buffer\": \[[join $reference_buffer {, }]\]"
set entries {}
dict for {clock entry} $budget_pins {
  lassign $entry pin early late
  lappend entries "    \"$clock\": {\"pin\": \"$pin\", \"early\": $early, \"late\": $late, \"mean\": [dict get $means $clock]}"
}
lappend lines "  \"budget_registers\": {\n[join $entries ",\n"]\n  }"
set entries {}
dict for {port entry} $ports {
  lassign $entry clock early late offset
  lappend entries "    \"$port\": {\"tree\": \"$clock\", \"early\": $early, \"late\": $late, \"offset\": $offset}"
}
lappend lines "  \"forwarded\": {\n[join $entries ",\n"]\n  }"
set entries {}
dict for {pin entry} $pins {
  lassign $entry direction port budget setup setup_credit setup_drive hold hold_credit hold_drive
  set way [expr {$direction eq "from" ? "input" : "output"}]
  lappend entries "    \"$pin\": {\"way\": \"$way\", \"clock\": \"$port\", \"budget\": $budget, \"setup\": $setup, \"setup_credit\": $setup_credit, \"setup_drive\": $setup_drive, \"hold\": $hold, \"hold_credit\": $hold_credit, \"hold_drive\": $hold_drive}"
}
lappend lines "  \"pins\": {\n[join $entries ",\n"]\n  }"
write_text $handoff_dir/reports/$report_name.json "{\n[join $lines ",\n"]\n}\n"
