# ----------------------------------------------------------------------
# clocks_256x128.tcl : clocks, uncertainty and derates, 256x128 derivative
# ----------------------------------------------------------------------

# The mode's SDC sets, before sourcing this file:
#   core_clock      clock on the core tree
#   core_source     its source pin or port
#   control_clock   clock on the control tree
#   control_source  its source pin or port

# ======================================================================
# Forwarded clocks
# ======================================================================

# The neighbours are clocked from these ports and their data counts from
# the pin, so each one is a generated clock on its own output port. They
# are created once the tree exists, because the tree builder stops on a
# generated clock in its fan-out.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name trap_in_clk  -source $core_source    -master_clock $core_clock    -divide_by 1 [get_ports trap_in_clk]
  create_generated_clock -name trap_out_clk -source $core_source    -master_clock $core_clock    -divide_by 1 [get_ports trap_out_clk]
  create_generated_clock -name axi_clk      -source $control_source -master_clock $control_clock -divide_by 1 [get_ports axi_clk]
}

# ======================================================================
# Uncertainty
# ======================================================================

# Setup uncertainty includes the PLL jitter.
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# On-chip variation
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, which serves at every corner,
# so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
