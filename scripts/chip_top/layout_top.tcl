# ----------------------------------------------------------------------
# layout_top.tcl : eight block copies placed, supplied and routed
# ----------------------------------------------------------------------

set top_dir   $::env(CHIP_TOP_DIR)
set block_lef $::env(CHIP_TOP_LEF)

# ======================================================================
# Arrangement
# ======================================================================

set block_master     kanpur_sst
set columns          4
set rows             2
set channel_width    20.0
set strip_height     24.0
set die_margin       20.0
set neighbour_gap    2.0
set buffer_master    BUFx2_ASAP7_75t_R
set register_master  DFFHQNx1_ASAP7_75t_R
set forwarded_clocks {trap_in_clk trap_out_clk axi_clk}
set signal_layers    M2-M7

# Copies stand on a 0.432 x 2.16 um grid, a common multiple of the site,
# the rows and the M4 and M5 track pitches, so every pin of every copy
# lies on a track of the top.
set copy_grid        {0.432 2.16}

# ======================================================================
# Chip grid
# ======================================================================

# The bump layer is the routing layer above the block's supply pins.
# Its metal keeps 3 um from other nets, the kit's spacing of shapes 12 um
# wide and wider. The grid has only to connect, so a via holds at most
# 4 x 4 cuts.
set strap_width      4.0
set strap_pitch      25.0
set joiner_width     2.0
set bump_spacing     3.0
set via_cut_limit    4

# ======================================================================
# Libraries and top
# ======================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $block_lef

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set master [$db findMaster $block_master]
set block  [odb::dbBlock_create [odb::dbChip_create $db] chip_top]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

source [file join [file dirname [info script]] layout_checks.tcl]

# ======================================================================
# Floorplan
# ======================================================================

lassign [lmap value $copy_grid {dbu $value}] grid_x grid_y
set block_width  [$master getWidth]
set block_height [$master getHeight]
set pitch_x [snap_up [expr {$block_width + [dbu $channel_width]}] $grid_x]
set pitch_y [snap_up [expr {$block_height + [dbu $strip_height]}] $grid_y]
set first_x [snap_up [dbu $die_margin] $grid_x]
set first_y [snap_up [dbu $strip_height] $grid_y]
set die_x   [snap_up [expr {$first_x + ($columns - 1) * $pitch_x + $block_width + [dbu $die_margin]}] $grid_x]
set die_y   [snap_up [expr {$first_y + ($rows - 1) * $pitch_y + $block_height + [dbu $die_margin]}] $grid_y]

set buffer     [$db findMaster $buffer_master]
set register   [$db findMaster $register_master]
set core_site  [$buffer getSite]
set core_space [microns [expr {4 * [$core_site getHeight]}]]
initialize_floorplan \
  -die_area  [list 0 0 [microns $die_x] [microns $die_y]] \
  -core_area [list $core_space $core_space [expr {[microns $die_x] - $core_space}] [expr {[microns $die_y] - $core_space}]] \
  -site      [$core_site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ======================================================================
# Copies
# ======================================================================

# Copies are numbered west to east, then south to north, as channels.
set copies {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set copy [odb::dbInst_create $block $master "channel[llength $copies]"]
    $copy setOrigin [expr {$first_x + $column * $pitch_x}] [expr {$first_y + $row * $pitch_y}]
    $copy setOrient R0
    $copy setPlacementStatus FIRM
    lappend copies $copy
  }
}

# ======================================================================
# Neighbours
# ======================================================================

# Every signal pin gets a net of its own and one neighbour cell just
# outside its edge: a buffer that drives each input and one that loads
# each output, and a register clocked by each forwarded clock.
set gap [dbu $neighbour_gap]
set neighbour_count 0
foreach copy $copies {
  set outline [$copy getBBox]
  foreach iterm [$copy getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    set net [odb::dbNet_create $block "[$copy getName]_$pin"]
    $iterm connect $net

    if {$pin in $forwarded_clocks} {
      set cell_master $register
      set cell_pin    CLK
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set cell_master $buffer
      set cell_pin    A
    } else {
      set cell_master $buffer
      set cell_pin    Y
    }
    set cell [odb::dbInst_create $block $cell_master "[$copy getName]_neighbour$neighbour_count"]
    incr neighbour_count
    [$cell findITerm $cell_pin] connect $net

    set pin_box  [$iterm getBBox]
    set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width    [$cell_master getWidth]
    set height   [$cell_master getHeight]
    if {[$pin_box xMin] == [$outline xMin]} {
      set x [expr {[$outline xMin] - $gap - $width}]
      set y [expr {$center_y - $height / 2}]
    } elseif {[$pin_box xMax] == [$outline xMax]} {
      set x [expr {[$outline xMax] + $gap}]
      set y [expr {$center_y - $height / 2}]
    } elseif {[$pin_box yMin] == [$outline yMin]} {
      set x [expr {$center_x - $width / 2}]
      set y [expr {[$outline yMin] - $gap - $height}]
    } elseif {[$pin_box yMax] == [$outline yMax]} {
      set x [expr {$center_x - $width / 2}]
      set y [expr {[$outline yMax] + $gap}]
    } else {
      error "layout_top: pin $pin of [$copy getName] is not on the outline"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

detailed_placement
check_placement

# ======================================================================
# Chip grid
# ======================================================================

proc supply_net {name type} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  odb::dbSWire_create $net ROUTED
  return $net
}

proc add_shape {net layer rect} {
  lassign $rect x1 y1 x2 y2
  odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x1 $y1 $x2 $y2 STRIPE
}

proc add_bump {net rect} {
  global bump
  set bterm [[$net getBlock] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  lassign $rect x1 y1 x2 y2
  odb::dbBox_create $bpin $bump $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  add_shape $net $bump $rect
}

# Vias from the generate rule between the supply layer and the bump
# layer, each as large as its landing allows up to the cut limit.
set supply_layer [[lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0] getTechLayer]
set bump         [$tech findRoutingLayer [expr {[$supply_layer getRoutingLevel] + 1}]]
foreach rule [$tech getViaGenerateRules] {
  set layers {}
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set layer      [$layer_rule getLayer]
    lappend layers [$layer getName]
    if {[$layer getType] eq "CUT"} {
      set cut_layer   $layer
      set cut_rect    [$layer_rule getRect]
      set cut_spacing [lindex [$layer_rule getSpacing] 0]
    } elseif {$layer eq $bump} {
      set top_enclosure [$layer_rule getEnclosure]
    } else {
      set bottom_enclosure [$layer_rule getEnclosure]
    }
  }
  if {[$supply_layer getName] in $layers && [$bump getName] in $layers} {
    set via_rule $rule
    break
  }
}
set cut_size [expr {[$cut_rect xMax] - [$cut_rect xMin]}]
set via_masters [dict create]
set via_boxes   [dict create]

# One via array centred on a landing, unless it would touch a via of
# the same net that is there already.
proc add_vias {net rect} {
  global block via_rule cut_layer supply_layer bump cut_size cut_spacing
  global top_enclosure bottom_enclosure via_cut_limit via_masters via_boxes
  lassign $rect x1 y1 x2 y2
  set pitch   [expr {$cut_size + $cut_spacing}]
  set margin  [expr {max([lindex $top_enclosure 0], [lindex $top_enclosure 1]) + 2 * $cut_spacing}]
  set columns [expr {min($via_cut_limit, ($x2 - $x1 - 2 * $margin + $cut_spacing) / $pitch)}]
  set rows    [expr {min($via_cut_limit, ($y2 - $y1 - 2 * $margin + $cut_spacing) / $pitch)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set center_x [expr {($x1 + $x2) / 2}]
  set center_y [expr {($y1 + $y2) / 2}]
  set half_x   [expr {($columns * $pitch - $cut_spacing) / 2 + $margin}]
  set half_y   [expr {($rows * $pitch - $cut_spacing) / 2 + $margin}]
  set reach    [list [expr {$center_x - $half_x}] [expr {$center_y - $half_y}] \
                     [expr {$center_x + $half_x}] [expr {$center_y + $half_y}]]
  if {[dict exists $via_boxes [$net getName]]} {
    foreach placed [dict get $via_boxes [$net getName]] {
      if {[overlap $reach $placed] ne ""} {
        return 0
      }
    }
  }
  dict lappend via_boxes [$net getName] $reach

  set name "via_${columns}x$rows"
  if {![dict exists $via_masters $name]} {
    set params [odb::dbViaParams]
    $params setCutLayer $cut_layer
    $params setBottomLayer $supply_layer
    $params setTopLayer $bump
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing $cut_spacing
    $params setYCutSpacing $cut_spacing
    $params setXBottomEnclosure [lindex $bottom_enclosure 0]
    $params setYBottomEnclosure [lindex $bottom_enclosure 1]
    $params setXTopEnclosure [lindex $top_enclosure 0]
    $params setYTopEnclosure [lindex $top_enclosure 1]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $via_rule
    $via setViaParams $params
    dict set via_masters $name $via
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] [dict get $via_masters $name] \
    $center_x $center_y NONE
  return 1
}

set vdd [supply_net VDD POWER]
set vss [supply_net VSS GROUND]

# Bump-layer straps run across each row of copies, VSS and VDD half a
# pitch apart. They start one spacing above the VDD_PLL bumps, which
# stand on the bump layer below them.
set strap     [dbu $strap_width]
set step      [expr {[dbu $strap_pitch] / 2}]
set bump_gap  [dbu $bump_spacing]
set core      [$block getCoreArea]
set reference [lindex $copies 0]
set pll_top   0
foreach rect [pin_rects $reference VDD_PLL [$supply_layer getName]] {
  set pll_top [expr {max($pll_top, [lindex $rect 3])}]
}
set first  [expr {$pll_top - [lindex [$reference getOrigin] 1] + $bump_gap}]
set straps {}
for {set row 0} {$row < $rows} {incr row} {
  set base [expr {$first_y + $row * $pitch_y}]
  set top  [expr {$base + $block_height}]
  set nets [list $vss $vdd]
  for {set y [expr {$base + $first}]; set index 0} {$y + $strap <= $top} {incr y $step; incr index} {
    set net  [lindex $nets [expr {$index % 2}]]
    set rect [list [$core xMin] $y [$core xMax] [expr {$y + $strap}]]
    add_bump $net $rect
    lappend straps [list $net $rect]
  }
}

# Supply-layer straps in the gaps between the columns of copies join
# the rows into one grid. They keep to the supply layer's 2 um maximum
# width, as the block's own straps do.
set strap_bottom [lindex [lindex $straps 0 1] 1]
set strap_top    [lindex [lindex $straps end 1] 3]
set edges [list [$core xMin]]
foreach copy [lrange $copies 0 [expr {$columns - 1}]] {
  lappend edges [[$copy getBBox] xMin] [[$copy getBBox] xMax]
}
lappend edges [$core xMax]
set joiners {}
foreach {left right} $edges {
  set centre [expr {($left + $right) / 2}]
  set joiner [dbu $joiner_width]
  set offset [expr {$joiner / 2}]
  foreach net [list $vdd $vss] x1 [list [expr {$centre - $offset - $joiner}] [expr {$centre + $offset}]] {
    set rect [list $x1 $strap_bottom [expr {$x1 + $joiner}] $strap_top]
    add_shape $net $supply_layer $rect
    lappend joiners [list $net $rect]
  }
}

# Each copy gets a net and two bumps of its own for VDD_PLL, and one
# bump for the PLL ground over all of its straps.
foreach copy $copies {
  set pll_net [supply_net "[$copy getName]_VDD_PLL" POWER]
  [$copy findITerm VDD_PLL] connect $pll_net
  [$copy findITerm VDD] connect $vdd
  [$copy findITerm VSS] connect $vss
  foreach rect [pin_rects $copy VDD_PLL [$supply_layer getName]] {
    add_bump $pll_net $rect
  }
  set ground [pll_ground_rects $copy [$supply_layer getName]]
  if {[llength $ground] > 0} {
    add_bump $vss [list \
      [tcl::mathfunc::min {*}[lmap rect $ground { lindex $rect 0 }]] \
      [tcl::mathfunc::min {*}[lmap rect $ground { lindex $rect 1 }]] \
      [tcl::mathfunc::max {*}[lmap rect $ground { lindex $rect 2 }]] \
      [tcl::mathfunc::max {*}[lmap rect $ground { lindex $rect 3 }]]]
  }
}

# Vias wherever a bump-layer shape of a net crosses a supply-layer
# shape of the same net: a pin of a copy or a joining strap.
set landings {}
foreach copy $copies {
  foreach pin {VDD VSS VDD_PLL} {
    set net [[$copy findITerm $pin] getNet]
    foreach rect [pin_rects $copy $pin [$supply_layer getName]] {
      lappend landings [list $net $rect]
    }
  }
}
set via_count 0
foreach landing [concat $landings $joiners] {
  lassign $landing net rect
  foreach box [[lindex [$net getSWires] 0] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $bump} {
      set cross [overlap $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$cross ne ""} {
        incr via_count [add_vias $net $cross]
      }
    }
  }
}
puts "layout_top: chip grid of [llength $straps] bump-layer straps, [llength $joiners] joining straps and $via_count vias"

# ======================================================================
# Route
# ======================================================================

global_route \
  -guide_file             $top_dir/top.guide \
  -congestion_report_file $top_dir/top_congestion.rpt

detailed_route \
  -output_drc           $top_dir/top_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose              0

write_db $top_dir/top.odb

# ======================================================================
# Checks
# ======================================================================

set failures [check_top $top_dir/top_check.rpt]
if {$failures > 0} {
  error "layout_top: $failures checks failed"
}

# The DEF is the target of the make rule, so it is written only once
# every check has passed.
write_def $top_dir/top.def
