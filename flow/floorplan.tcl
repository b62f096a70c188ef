# ----------------------------------------------------------------------
# floorplan.tcl : die, macros, pins, keep-outs and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Areas from the netlist
# ======================================================================

# Flops are counted at the size of their scan twin, which replaces them
# before placement.
set scan_area [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getWidth] * \
                     [[$db findMaster SDFHx1_ASAP7_75t_R] getHeight] / 1e6}]
set cell_area  0.0
set macro_area 0.0
set pll_inst   ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    if {[$master getName] eq $pll_master} {
      set pll_inst $inst
      set area [expr {([$master getWidth] / 1e3 + $pll_halo) * \
                      ([$master getHeight] / 1e3 + $pll_halo)}]
    }
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$pll_inst eq ""} {
  error "no instance of $pll_master in the netlist"
}

# ======================================================================
# Die and core
# ======================================================================

# The core holds the cells at the starting utilization. The die keeps the
# aspect ratio, and the core height never drops below the carry table.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / 1e3}]
set row_height  [expr {[$site getHeight] / 1e3}]

set core_area   [expr {($cell_area + $macro_area) / $frozen_fit_utilization}]
set sum         [expr {2.0 * $core_margin * (1.0 + $die_aspect)}]
set die_height  [expr {($sum + sqrt($sum * $sum - 4.0 * $die_aspect * \
                   (4.0 * $core_margin * $core_margin - $core_area))) / (2.0 * $die_aspect)}]
if {$die_height - 2.0 * $core_margin < $core_min_height} {
  set die_height [expr {$core_min_height + 2.0 * $core_margin}]
}
set die_width   [expr {$die_aspect * $die_height}]

set die_width   [expr {ceil($die_width / $site_width) * $site_width}]
set die_height  [expr {ceil($die_height / $row_height) * $row_height}]

# A frozen outline stands; a netlist that no longer fits it at the
# utilization of settings.tcl stops the flow rather than moving the
# outline.
if {[llength $frozen_die] == 2} {
  lassign $frozen_die frozen_width frozen_height
  if {$die_width > $frozen_width + 0.001 || $die_height > $frozen_height + 0.001} {
    error [format "the netlist needs %.3f x %.3f um, beyond the frozen outline" $die_width $die_height]
  }
  set die_width   $frozen_width
  set die_height  $frozen_height
}
if {$die_width * $die_height > $die_area_bound} {
  error [format "the %s outline of %.1f um2 exceeds its bound of %.1f um2" \
           $outline [expr {$die_width * $die_height}] $die_area_bound]
}
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_used [expr {($cell_area + $macro_area) / \
                     (($core_right - $core_margin) * ($core_top - $core_margin))}]
puts [format "floorplan: cells %.1f um2, macros and PLL halo %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%%" \
        $die_width $die_height [expr {100.0 * $core_used}]]

# Macros snap to the routing tracks, which can lift them past the core's
# top edge: such a macro is lowered by one pin pitch at a time.
proc place_below {name x top orientation} {
  set inst   [[ord::get_db_block] findInst $name]
  set height [expr {[[$inst getMaster] getHeight] / 1e3}]
  set y      [expr {$top - $height}]
  for {set step 0} {$step < 8} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] <= round($top * 1e3)} {
      $inst setPlacementStatus FIRM
      return [expr {[[$inst getBBox] yMin] / 1e3}]
    }
    set y [expr {$y - 0.048}]
  }
  error "$name does not fit below $top"
}

# ======================================================================
# PLL at the southwest corner
# ======================================================================

place_macro -macro_name [$pll_inst getName] \
  -location [list $core_margin $core_margin] -orientation R0
$pll_inst setPlacementStatus FIRM

set pll_box     [$pll_inst getBBox]
set halo_left   [expr {max(0, [$pll_box xMin] - [microns $pll_halo])}]
set halo_bottom [expr {max(0, [$pll_box yMin] - [microns $pll_halo])}]
set halo_right  [expr {[$pll_box xMax] + [microns $pll_halo]}]
set halo_top    [expr {[$pll_box yMax] + [microns $pll_halo]}]

# No cell and no signal wire below M6 may come into the halo.
odb::dbBlockage_create $block $halo_left $halo_bottom $halo_right $halo_top
foreach layer_name $pll_keepout_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $halo_left $halo_bottom $halo_right $halo_top
}

# ======================================================================
# Elastic buffers in a column above the PLL
# ======================================================================

# Lane 0 sits above lane 1, as on the west pins; mirrored macros turn
# their pins east, towards the clip lanes.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} {
    continue
  }
  if {![regexp {lane_input(\d+)} [$inst getName] -> lane]} {
    error "elastic buffer [$inst getName] belongs to no lane"
  }
  lappend buffers [list $lane [$inst getName]]
}
set buffers [lsort -dictionary -index 1 $buffers]
set buffers [lsort -integer -index 0 $buffers]

set x [expr {$core_margin + $buffer_west_gap}]
set y $core_top
foreach entry $buffers {
  set y [expr {[place_below [lindex $entry 1] $x $y MY] - $macro_stack_gap}]
}
if {($y + $macro_stack_gap) * 1e3 < $halo_top} {
  error "elastic buffer column reaches into the PLL halo"
}

# ======================================================================
# Carry table in the east half
# ======================================================================

# Sets, ways and words follow the instance names. Each set takes two
# columns around one pin channel: ways 0 and 1 mirrored on the west side,
# ways 2 and 3 on the east side. The strip between the sets holds the
# compare and merge logic, and the east gap the output registers.
set table {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_master} {
    lappend table [$inst getName]
  }
}
set table [lsort -dictionary $table]
if {[llength $table] != $table_macros} {
  error "expected $table_macros carry table macros, found [llength $table]"
}

set macro_width  [expr {[[[$block findInst [lindex $table 0]] getMaster] getWidth] / 1e3}]
set column_x [list]
set x [expr {$core_right - $table_east_gap - $macro_width}]
foreach step [list $table_channel $table_strip $table_channel] {
  set column_x [linsert $column_x 0 $x]
  set x [expr {$x - $step - $macro_width}]
}
set column_x [linsert $column_x 0 $x]

set column_top [lrepeat 4 $core_top]
set index 0
foreach name $table {
  set column      [expr {$index / ($table_macros / 4)}]
  set orientation [lindex $table_orientations $column]
  set bottom [place_below $name [lindex $column_x $column] [lindex $column_top $column] $orientation]
  lset column_top $column [expr {$bottom - $macro_stack_gap}]
  incr index
}

# ======================================================================
# Rows and taps
# ======================================================================

# Rows are cut out of the PLL halo first, then around every macro by the
# smaller SRAM halo when the taps go in.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $halo_top || [$box yMax] <= $halo_bottom} {
    continue
  }
  set site_dbu  [[$row getSite] getWidth]
  set start     [expr {int(ceil(double($halo_right - [$box xMin]) / $site_dbu))}]
  set sites     [expr {[$row getSiteCount] - $start}]
  set origin    [$row getOrigin]
  set name      [$row getName]
  set orient    [$row getOrient]
  set site      [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site \
    [expr {[lindex $origin 0] + $start * $site_dbu}] [lindex $origin 1] \
    $orient HORIZONTAL $sites $site_dbu
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_row_halo \
  -halo_width_y   $macro_row_halo

# ======================================================================
# Pins
# ======================================================================

proc edge_range {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

set middle      [expr {$die_height / 2.0}]
set pll_pins_lo [expr {$halo_top / 1e3 + 1.0}]
set lane_low    [expr {$pll_pins_lo + 6.0}]
set south_start [expr {$halo_right / 1e3 + 2.0}]
set south_mid   [expr {$south_start + 0.5 * ($die_width - $south_start)}]

set_io_pin_constraint -pin_names [get_ports {trap_in0_*}] \
  -region [edge_range left [expr {$middle + 2.0}] [expr {$die_height - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {trap_in1_*}] \
  -region [edge_range left $lane_low [expr {$middle - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {trap_in_clk}] \
  -region [edge_range left [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [get_ports {pll_ref_clk pll_bypass}] \
  -region [edge_range left $pll_pins_lo [expr {$pll_pins_lo + 4.0}]]

set_io_pin_constraint -pin_names [get_ports {trap_out0_*}] \
  -region [edge_range right [expr {$middle + 2.0}] [expr {$die_height - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {trap_out1_*}] \
  -region [edge_range right 2.0 [expr {$middle - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {trap_out_clk}] \
  -region [edge_range right [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

set_io_pin_constraint -pin_names [get_ports {axi_* *_rst_n}] \
  -region [edge_range bottom $south_start $south_mid]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region [edge_range bottom $south_mid [expr {$die_width - 2.0}]]

if {$variant eq ""} {
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
} else {
  source [file join $flow_dir grade_pins.tcl]
}

# ======================================================================
# Scan flops and power grid
# ======================================================================

source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

write_stage floorplan
