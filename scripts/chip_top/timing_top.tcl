# ----------------------------------------------------------------------
# timing_top.tcl : eight block copies and their neighbours, timed
# ----------------------------------------------------------------------

set mode    $::env(TIMING_MODE)
set corner  [string toupper $::env(TIMING_CORNER)]
set view    $::env(TIMING_VIEW)
set out_dir $::env(TIMING_DIR)
set copies  8
set name    timing_${view}_${mode}_[string tolower $corner]
file mkdir $out_dir

# Cell and reference period of each copy. A mixed top takes a second
# version, renamed, in the copies of SECOND_COPIES.
set second_copies [expr {[info exists ::env(SECOND_COPIES)] ? $::env(SECOND_COPIES) : {}}]
for {set copy 0} {$copy < $copies} {incr copy} {
  if {$copy in $second_copies} {
    set cell($copy)   $::env(SECOND_CELL)
    set period($copy) $::env(SECOND_PERIOD_PS)
  } else {
    set cell($copy)   kanpur_sst
    set period($copy) $::env(REFERENCE_PERIOD_PS)
  }
}

# ======================================================================
# Netlist
# ======================================================================

# Each copy drives one register on each forwarded clock: the front end
# launches into trap_in0_data[0], the rasterizer captures
# trap_out0_data[0], and the register bridge launches into axi_wdata[0]
# and captures axi_rdata[0]. The chip clocks and mode pins are ports.
set lines [list "module timing_top ("]
set ports {}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend ports pll_ref_clk_$copy scan_clk_$copy pll_bypass_$copy scan_mode_$copy scan_en_$copy
}
lappend lines "  [join $ports {, }]);"
foreach port $ports {
  lappend lines "  input $port;"
}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend lines "  wire trap_in_clk_$copy, trap_out_clk_$copy, axi_clk_$copy;"
  lappend lines "  wire front_d_$copy, raster_q_$copy, bridge_d_$copy, bridge_q_$copy;"
  lappend lines "  wire \[127:0\] trap_in0_data_$copy;" "  wire \[127:0\] trap_out0_data_$copy;"
  lappend lines "  wire \[31:0\] axi_wdata_$copy;" "  wire \[31:0\] axi_rdata_$copy;"
  lappend lines "  $cell($copy) u_sst$copy (.pll_ref_clk(pll_ref_clk_$copy), .scan_clk(scan_clk_$copy),"
  lappend lines "    .pll_bypass(pll_bypass_$copy), .scan_mode(scan_mode_$copy), .scan_en(scan_en_$copy),"
  lappend lines "    .trap_in_clk(trap_in_clk_$copy), .trap_out_clk(trap_out_clk_$copy), .axi_clk(axi_clk_$copy),"
  lappend lines "    .trap_in0_data(trap_in0_data_$copy), .trap_out0_data(trap_out0_data_$copy),"
  lappend lines "    .axi_wdata(axi_wdata_$copy), .axi_rdata(axi_rdata_$copy));"
  lappend lines "  DFFHQNx1_ASAP7_75t_R front_$copy (.CLK(trap_in_clk_$copy), .D(front_d_$copy), .QN(trap_in0_data_$copy\[0\]));"
  lappend lines "  DFFHQNx1_ASAP7_75t_R raster_$copy (.CLK(trap_out_clk_$copy), .D(trap_out0_data_$copy\[0\]), .QN(raster_q_$copy));"
  lappend lines "  DFFHQNx1_ASAP7_75t_R bridge_out_$copy (.CLK(axi_clk_$copy), .D(bridge_d_$copy), .QN(axi_wdata_$copy\[0\]));"
  lappend lines "  DFFHQNx1_ASAP7_75t_R bridge_in_$copy (.CLK(axi_clk_$copy), .D(axi_rdata_$copy\[0\]), .QN(bridge_q_$copy));"
}
lappend lines "endmodule"
set netlist $out_dir/timing_top.v
set handle [open $netlist w]
puts $handle [join $lines \n]
close $handle

# ======================================================================
# Libraries and design
# ======================================================================

foreach lib $::env(CELL_LIBS_$corner) {
  read_liberty $lib
}
if {$view eq "model"} {
  set model [expr {$mode eq "func" ? "kanpur_sst_[string tolower $corner]" : "kanpur_sst_${mode}_[string tolower $corner]"}]
  read_liberty $::env(HANDOFF_DIR)/$model.lib
  if {[llength $second_copies]} {
    read_liberty $::env(SECOND_MODEL_DIR)/$model.lib
  }
  read_verilog $netlist
  link_design timing_top
} else {
  # The flat copies read the PLL view in phase, as the functional model
  # was written, so that both count from pll_ref_clk alike.
  set macro_libs $::env(MACRO_LIBS_$corner)
  if {[llength $second_copies]} {
    lappend macro_libs {*}$::env(SECOND_MACRO_LIBS_$corner)
  }
  set macros {}
  set read_libs {}
  foreach lib $macro_libs {
    if {[string match *channel_pll* [file tail $lib]]} {
      set in_phase [file rootname [file tail $lib]]_in_phase.lib
      set lib $::env(HANDOFF_DIR)/work/$in_phase
      # Both versions bind one PLL cell, so their in-phase views must
      # be the same file content.
      if {[llength $second_copies]} {
        set second_lib $::env(SECOND_HANDOFF_DIR)/work/$in_phase
        if {[catch {exec cmp -s $lib $second_lib}]} {
          error "timing_top: $lib and $second_lib differ"
        }
      }
    } else {
      lappend macros [file rootname [file tail $lib]]
    }
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
  read_verilog $::env(BLOCK_NETLIST)
  if {[llength $second_copies]} {
    read_verilog $::env(SECOND_NETLIST)
  }
  read_verilog $netlist
  link_design -hier timing_top
  for {set copy 0} {$copy < $copies} {incr copy} {
    set spef_dir [expr {$copy in $second_copies ? $::env(SECOND_SPEF_DIR) : $::env(MODEL_SPEF_DIR)}]
    read_spef -path u_sst$copy $spef_dir/$corner.spef
  }
}

# ======================================================================
# Chip clocks
# ======================================================================

for {set copy 0} {$copy < $copies} {incr copy} {
  create_clock -name line_reference_$copy -period $period($copy) [get_ports pll_ref_clk_$copy]
  create_clock -name scan_$copy -period 10000 [get_ports scan_clk_$copy]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The block constraints load each output with 4 fF. Every net that a
# copy drives carries the same here, the neighbours' pins included.
proc pin_capacitance {pin} {
  get_property [lindex [get_lib_pins */DFFHQNx1_ASAP7_75t_R/$pin] 0] capacitance
}
set clock_pin [pin_capacitance CLK]
set data_pin  [pin_capacitance D]
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach {net pins} [list trap_in_clk_$copy $clock_pin trap_out_clk_$copy $clock_pin \
                           axi_clk_$copy [expr {2 * $clock_pin}] \
                           trap_out0_data_$copy\[0\] $data_pin axi_rdata_$copy\[0\] $data_pin] {
    set_load [expr {4.0 - $pins}] [get_nets $net]
  }
}

if {$view eq "model"} {
  source handoff/kanpur_sst_chip.sdc
  for {set copy 0} {$copy < $copies} {incr copy} {
    kanpur_sst_clocks u_sst$copy $mode [expr {$mode eq "shift" ? "scan_$copy" : "line_reference_$copy"}]
  }
} else {
  # The flat copies take the block's own clocks, mode pins and macro
  # derates.
  set cases [dict get {func {0 0 0} bypass {1 0 0} shift {0 1 -}} $mode]
  for {set copy 0} {$copy < $copies} {incr copy} {
    set block u_sst$copy
    foreach port {pll_bypass scan_mode scan_en} value $cases {
      if {$value ne "-"} {
        set_case_analysis $value [get_ports ${port}_$copy]
      }
    }
    set divider [get_pins $block/u_clock_reset.u_ctrl_divider_buffer.u_cell/Y]
    switch $mode {
      func {
        create_generated_clock -name ${block}_core -source [get_ports pll_ref_clk_$copy] \
          -master_clock line_reference_$copy -multiply_by 8 [get_pins $block/u_pll/clk_out]
        create_generated_clock -name ${block}_control -source [get_pins $block/u_pll/clk_out] \
          -master_clock ${block}_core -divide_by 2 $divider
      }
      bypass {
        create_generated_clock -name ${block}_control -source [get_ports pll_ref_clk_$copy] \
          -master_clock line_reference_$copy -divide_by 2 $divider
      }
    }
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 26 [all_clocks]
  set_clock_uncertainty -hold  8  [all_clocks]
  foreach macro [lsort -unique $macros] {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  }
}

# ======================================================================
# Neighbour paths
# ======================================================================

# Slack of the worst path of one kind, and the neighbour's own share of
# it: clock to output of a launching register, the setup or hold time of
# a capturing one. Flat, the paths run on through the block's pin to a
# register inside.
proc neighbour_path {from to check register launching} {
  with_output_to_variable text [list report_checks {*}$from {*}$to -path_delay $check -digits 3 -format full]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "timing_top: no $check path $from $to"
  }
  if {$launching} {
    if {![regexp "\\s(-?\[0-9.\]+) \[v^\] $register/CLK " $text -> clock_time] ||
        ![regexp "\\s(-?\[0-9.\]+) \[v^\] $register/QN " $text -> output_time]} {
      error "timing_top: no clock to output of $register in the $check path"
    }
    set share [expr {$output_time - $clock_time}]
  } else {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $text -> share]} {
      error "timing_top: no $kind time of $register in the $check path"
    }
    # The report subtracts a setup time from the required time.
    if {$check eq "max"} {
      set share [expr {-$share}]
    }
  }
  return [list $slack $share $text]
}

set results {}
set report [open $out_dir/$name.rpt w]
puts $report "# timing top, $view view, $mode mode, corner $corner, ps"
if {[llength $second_copies]} {
  puts $report "# copies $second_copies: $::env(SECOND_CELL), at $::env(SECOND_PERIOD_PS) ps"
}
for {set copy 0} {$copy < $copies} {incr copy} {
  set block u_sst$copy
  foreach {pin way from to register} [list \
    trap_in0_data\[0\]  input  [get_pins front_$copy/CLK]            [get_pins $block/trap_in0_data\[0\]]  front_$copy \
    trap_out0_data\[0\] output [get_pins $block/trap_out0_data\[0\]] [get_pins raster_$copy/D]                raster_$copy \
    axi_wdata\[0\]      input  [get_pins bridge_out_$copy/CLK]       [get_pins $block/axi_wdata\[0\]]      bridge_out_$copy \
    axi_rdata\[0\]      output [get_pins $block/axi_rdata\[0\]]      [get_pins bridge_in_$copy/D]             bridge_in_$copy] {
    set launching [expr {$way eq "input"}]
    set from [list [expr {$view eq "flat" && !$launching ? "-through" : "-from"}] $from]
    set to   [list [expr {$view eq "flat" && $launching ? "-through" : "-to"}] $to]
    lassign [neighbour_path $from $to max $register $launching] setup setup_share setup_text
    lassign [neighbour_path $from $to min $register $launching] hold hold_share hold_text
    if {$copy == 0 || $copy == [lindex $second_copies 0]} {
      puts $report "\n$setup_text\n$hold_text"
    }
    dict set results $copy $pin [list $way $setup $setup_share $hold $hold_share]
  }
}

# Table
puts $report ""
puts $report [format "%-6s %-18s %-6s %9s %9s %9s %9s" copy pin way setup "own" hold "own"]
dict for {copy pins} $results {
  dict for {pin entry} $pins {
    lassign $entry way setup setup_share hold hold_share
    puts $report [format "%-6s %-18s %-6s %9.1f %9.1f %9.1f %9.1f" $copy $pin $way $setup $setup_share $hold $hold_share]
  }
}
close $report

# Figures for the comparison
set entries {}
dict for {copy pins} $results {
  set pin_entries {}
  dict for {pin entry} $pins {
    lassign $entry way setup setup_share hold hold_share
    lappend pin_entries "\"$pin\": {\"way\": \"$way\", \"setup\": $setup, \"setup_share\": $setup_share, \"hold\": $hold, \"hold_share\": $hold_share}"
  }
  lappend entries "    \"$copy\": {[join $pin_entries {, }]}"
}
set handle [open $out_dir/$name.json w]
puts $handle "{\n  \"view\": \"$view\", \"mode\": \"$mode\", \"corner\": \"[string tolower $corner]\",\n  \"copies\": {\n[join $entries ",\n"]\n  }\n}"
close $handle
puts "timing_top: $name written"
