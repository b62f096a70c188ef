# ----------------------------------------------------------------------
# kanpur_sst_chip.sdc : chip clocks of each kanpur_sst copy
# ----------------------------------------------------------------------

# Written by hand, to go with the block's Liberty models: kanpur_sst_CORNER.lib
# in the functional mode, kanpur_sst_bypass_CORNER.lib and
# kanpur_sst_shift_CORNER.lib in the test modes. The chip's SDC sources
# it and calls kanpur_sst_clocks once for each copy, after it has created
# the clock that reaches the copy's pll_ref_clk pin (scan_clk in shift):
#
#   source kanpur_sst_chip.sdc
#   create_clock -name line_reference_0 -period 6944 [get_ports line_reference_0]
#   kanpur_sst_clocks u_channel_0 func line_reference_0
#
# The chip clock keeps its own frequency. The models count every arc from
# the copy's pll_ref_clk (scan_clk in shift), so the clocks of the core
# and control trees are generated on that pin, with the PLL's and the
# divider's ratios, and each forwarded clock on its own pin from them.

# ======================================================================
# Clocks of one copy
# ======================================================================

proc kanpur_sst_clocks {copy mode master} {
  set name   [string map {/ _} $copy]
  set source [get_property [get_clocks $master] sources]

  # Ratios to the chip clock
  switch -- $mode {
    func   { set input pll_ref_clk; set core {-multiply_by 8}; set control {-multiply_by 4} }
    bypass { set input pll_ref_clk; set core {-divide_by 1};   set control {-divide_by 2} }
    shift  { set input scan_clk;    set core {-divide_by 1};   set control {} }
    default { error "kanpur_sst_clocks: no mode $mode" }
  }
  set pin [get_pins $copy/$input]

  # Core and control trees
  create_generated_clock -name ${name}_core -source $source -master_clock $master {*}$core $pin
  set control_clock ${name}_core
  if {[llength $control]} {
    set control_clock ${name}_control
    create_generated_clock -name $control_clock -source $source -master_clock $master {*}$control -add $pin
  }

  # Forwarded clocks
  foreach {port tree} [list trap_in_clk ${name}_core trap_out_clk ${name}_core axi_clk $control_clock] {
    create_generated_clock -name ${name}_$port -source $pin -master_clock $tree -divide_by 1 \
      [get_pins $copy/$port]
  }

  set clocks [get_clocks ${name}_*]
  set_propagated_clock $clocks

  # Setup uncertainty includes the PLL jitter, as in the block.
  set_clock_uncertainty -setup 26 $clocks
  set_clock_uncertainty -hold  8  $clocks

  # The model's delay arcs are nominal, so the copy takes the block's
  # derates. Its checks hold them already.
  set_timing_derate -early 0.95 -cell_delay [get_cells $copy]
  set_timing_derate -late  1.05 -cell_delay [get_cells $copy]

  if {$control_clock eq "${name}_core"} {
    return
  }

  # Ports of each tree
  set figure_inputs  [get_pins [lmap port {trap_in0_valid trap_in0_data[*] trap_in1_valid trap_in1_data[*] trap_out0_ready trap_out1_ready} {string cat $copy/ $port}]]
  set figure_outputs [get_pins [lmap port {trap_in0_ready trap_in1_ready trap_out0_valid trap_out0_data[*] trap_out1_valid trap_out1_data[*]} {string cat $copy/ $port}]]
  set axi_inputs     [get_pins [lmap port {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready} {string cat $copy/ $port}]]
  set axi_outputs    [get_pins [lmap port {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]} {string cat $copy/ $port}]]

  # Both trees stand on pll_ref_clk, so the model checks each port
  # against both of them. Only the port's own tree is real: the trapezoid
  # ports belong to the core tree, the AXI4-Lite ports to the control tree.
  set_false_path -through $figure_inputs -to [get_clocks $control_clock]
  set_false_path -through $axi_inputs    -to [get_clocks ${name}_core]
  set_false_path -from [get_clocks $control_clock] -through $figure_outputs
  set_false_path -from [get_clocks ${name}_core]   -through $axi_outputs
}
