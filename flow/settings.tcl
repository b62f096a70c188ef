# ----------------------------------------------------------------------
# settings.tcl : sizes, margins and layers of the layout
# ----------------------------------------------------------------------

# ======================================================================
# Floorplan
# ======================================================================

set die_aspect          1.2
set core_min_height     172.0
set core_margin         1.08
set site_name           asap7sc7p5t

# The release outline was frozen at RTL freeze from the first synthesis
# of the frozen RTL, and the compact outline at its first build from the
# same netlist. Each build derives the outline again and stops where the
# netlist no longer fits the frozen one or its area bound.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "release"}]
switch -- $outline {
  release {
    set core_utilization 0.53
    set frozen_die       {232.956 194.130}
    set die_area_bound   45224.0
  }
  compact {
    set core_utilization 0.62
    set frozen_die       {215.568 179.820}
    set die_area_bound   38800.0
  }
  default {
    error "unknown outline $outline"
  }
}

# A netlist must fit its frozen outline at the starting utilization. The
# 1.28 GHz grade and the 256x128 derivative keep the release outline by
# definition, so their netlists need only fit within the band that the
# utilization check allows (two points above the start).
set grade      [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]
set variant    $grade$derivative
set frozen_fit_utilization [expr {$variant eq "" ? $core_utilization : $core_utilization + 0.02}]

# ======================================================================
# Macros
# ======================================================================

set pll_master          channel_pll
set pll_instance        u_pll
set pll_halo            5.0
set pll_keepout_layers  {M1 M2 M3 M4 M5}

# PLL ground on M9: strap width and count. The release outline keeps its
# single 16 um strap. The compact outline splits it into straps that stay
# within the kit's M9 width limit.
set pll_ground_straps   [expr {$outline eq "release" ? {16.0 1} : {4.0 3}}]

set buffer_master       fakeregfile_128x64
set buffer_west_gap     10.8

set table_master        fakeram_256x64
set table_macros        16
set table_orientations  {MY R0 MY R0}
set table_channel       12.0
set table_strip         21.6
set table_east_gap      10.8
set macro_row_halo      2.0

# The derivative keeps a whole record in one 256x128 macro, twice as tall,
# so each column holds two macros in place of four. Its inner columns turn
# their pins to the strip, where every lookup read ends, so that only the
# outer columns' reads cross a macro.
if {$derivative ne ""} {
  set table_master       fakeram_256x128
  set table_macros       8
  set table_orientations {MY MY R0 R0}
}

# Stacked macros stand two M4 pitches apart. Abutted, the lowest pin of
# the upper macro lies 48 nm from the lower macro's M4 blockage, inside
# the 72 nm that wide metal needs; one pitch leaves the two blockages
# themselves too close. The floorplan check still takes 0.1 um as flush.
set macro_stack_gap     0.096

# ======================================================================
# Routing
# ======================================================================

set signal_layers       M2-M7
set clock_layers        M4-M7
set pin_hor_layer       M4
set pin_ver_layer       M5

# ======================================================================
# Placement and scan
# ======================================================================

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set place_density       0.60
set place_seed          7
set scan_chains         32
set scan_flop_suffix    {SDFHx1 SDFLx1}
set lockup_master       DLLx1_ASAP7_75t_R
set scan_buffer_master  BUFx4_ASAP7_75t_R
set scan_out_master     BUFx2_ASAP7_75t_R

# ======================================================================
# Timing
# ======================================================================

set ocv_derate          0.05
set setup_uncertainty   26
set hold_uncertainty    8
set hold_margin         5

# The func SDC then times scan_en from the mean register arrival rather
# than holding it at 0, so that placement buffers it and hold repair
# covers the scan enable and the shift paths.
set ::scan_enable_free  1
set test_modes          {shift bypass}

# ======================================================================
# Clock trees
# ======================================================================

set clock_mux_height        27.5
set clock_trunk_cell        BUFx16f_ASAP7_75t_SL
set clock_trunk_step        70.0
set clock_root_cell         BUFx16f_ASAP7_75t_SL
set clock_tree_cells        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                             BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_slew          60
set clock_max_skew          50
set clock_tree_layers       M6-M7
set trunk_layers            M6:M7
set sram_clock_pins         {clk wclk rclk}
set sram_reach              40.0
set sram_tap_choices        8
set sram_late_retry         30.0
set clock_leaf_cell         BUFx4_ASAP7_75t_SL
set clock_gate_span         30.0
set clock_gate_least        2
# The grade lets a gate copy serve a single register, so that a pair of
# registers far apart is split too and never shares a copy at its middle.
if {$grade ne ""} {
  set clock_gate_least      1
}
set clock_gate_direct       8
set divider_instance        {u_clock_reset.divider_q$_DFF_P_}
set divider_master          SDFHx4_ASAP7_75t_SL
set divider_path_inverter   INVx3_ASAP7_75t_SL
set divider_cells           {u_clock_reset.u_ctrl_divider_buffer.u_cell u_clock_reset.u_ctrl_mux.u_cell}
set control_mux             u_clock_reset.u_ctrl_mux.u_cell
set reference_mux           u_clock_reset.u_ref_mux.u_cell
set core_mux                u_clock_reset.u_core_mux.u_cell
set clock_pad_cell          BUFx4_ASAP7_75t_SL
set clock_pad_limit         32
set clock_core_sample       40
set other_clock_sources     {u_clock_reset.u_ctrl_divider_buffer.u_cell/Y pll_ref_clk}
set forwarded_clock_buffers {u_clock_reset.u_trap_in_clk_buffer.u_cell  core
                             u_clock_reset.u_trap_out_clk_buffer.u_cell core
                             u_clock_reset.u_axi_clk_buffer.u_cell      control}
set forwarded_tap_reach     40.0

# ======================================================================
# Routing stages
# ======================================================================

set route_adjustments       {M2 0.5 M3 0.5 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_iterations        64
set fill_cells              {DECAP.*_ASAP7_75t_R FILLER.*_ASAP7_75t_R}

# ======================================================================
# Stages from the clock tree on
# ======================================================================

# These stages time SS and FF together, so they read both corners in
# place of the single-corner set-up of the earlier stages.
proc read_stage {database {tree_built 1}} {
  global ocv_derate signal_layers clock_tree_layers
  set ::clock_tree_built $tree_built
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS_SS) $::env(MACRO_LIBS_SS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(CELL_LIBS_FF) $::env(MACRO_LIBS_FF)] {
    read_liberty -corner fast $lib
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_sdc $::env(SDC_FUNC)
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $ocv_derate}]
  set_routing_layers -signal $signal_layers -clock $clock_tree_layers
}

# The test modes join func as modes of their own, each timed at SS and
# FF, so that repair sees every mode at once. Each mode's scenes exist
# before its SDC is read, since the port budgets measure the tree there.
proc read_test_modes {} {
  global test_modes
  set slow_libs [concat $::env(CELL_LIBS_SS) $::env(MACRO_LIBS_SS)]
  set fast_libs [concat $::env(CELL_LIBS_FF) $::env(MACRO_LIBS_FF)]
  set_mode func
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  foreach mode $test_modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc $::env(SDC_PREFIX)_$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Hold repair in every mode, then setup and limits again in func, where
# a hold buffer may have cost setup at SS.
proc repair_all_modes {} {
  global test_modes hold_margin
  foreach mode [concat func $test_modes] {
    set_mode $mode
    repair_timing -hold -hold_margin $hold_margin
  }
  set_mode func
  repair_timing -setup -skip_pin_swap
  repair_design
}

# Late arrival of a clock's rising edge at one pin, at SS.
proc late_arrival {pin clock {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  return ""
}

# Clock pins of a tree's sinks: rising-edge registers and SRAMs. Clock
# gates and the divider start trees of their own and are left out.
proc sink_pins {clock} {
  global divider_instance sram_clock_pins
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] ne $divider_instance} {
      lappend pins $pin
    }
  }
  global table_master buffer_master
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [list $table_master $buffer_master]} {
      continue
    }
    foreach name $sram_clock_pins {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {$pin ne "" && [late_arrival $pin $clock] ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Summary of a stage: slack, area, and insertion and skew of each tree
# from u_pll/clk_out, as the least, mean and largest late arrival at SS.
proc report_stage {stage {extra {}}} {
  global report_dir
  set file [open $report_dir/${stage}_summary.rpt w]
  foreach {label command} {
    "setup WNS (SS)" {report_worst_slack -max -digits 1}
    "setup TNS (SS)" {report_tns -max -digits 1}
    "hold WNS (SS, FF)" {report_worst_slack -min -digits 1}
    "hold TNS (SS, FF)" {report_tns -min -digits 1}
    "cell area" {report_design_area}
  } {
    with_output_to_variable text $command
    puts $file [format "%-20s %s" $label [lindex [split [string trim $text] \n] end]]
  }
  foreach clock {core_clk ctrl_clk} {
    set arrivals {}
    foreach pin [sink_pins $clock] {
      set late [late_arrival $pin $clock]
      if {$late ne ""} {
        lappend arrivals $late
      }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
    puts $file [format "%-20s sinks %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                  $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
                  $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  foreach {label value} $extra {
    puts $file [format "%-20s %s" $label $value]
  }
  close $file

  report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 \
    > $report_dir/${stage}_timing.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
    >> $report_dir/${stage}_timing.rpt
  report_clock_skew -digits 1 >> $report_dir/${stage}_timing.rpt
}
