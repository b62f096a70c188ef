# ----------------------------------------------------------------------
# layout_top.tcl : eight block copies placed, supplied and routed
# ----------------------------------------------------------------------

set top_dir   $::env(CHIP_TOP_DIR)
set block_lef $::env(CHIP_TOP_LEF)

# A mixed top places a second version of the block, under a cell name of
# its own, in the copies of CHIP_TOP_SECOND_COPIES.
set second_copies [expr {[info exists ::env(CHIP_TOP_SECOND_COPIES)] ? $::env(CHIP_TOP_SECOND_COPIES) : {}}]

# ======================================================================
# Arrangement
# ======================================================================

set block_master     kanpur_sst
set columns          4
set rows             2
# The channel and strip are the least that the neighbour cells and their
# routes need; copy_pitch below then rounds them up to whole bump pitches.
set channel_width    12.0
set strip_height     20.0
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
# Chip bump array
# ======================================================================

# The chip's bump array: 16 um pads at 50 um on each net, VSS half a
# pitch north of VDD and one block strap spacing west, so that every pad
# stands on straps of its own net. The array has a VDD pad at the
# block's bump origin of copy 0, and copies stand a whole number of
# pitches apart, to within the copy grid. The bump layer is the routing
# layer above the block's supply pins.
set bump_pitch       50.0
set pad_size         16.0
set vss_offset       {-3.125 25.0}
set bump_origin      $::env(CHIP_TOP_BUMP_ORIGIN)
set block_pads       $::env(CHIP_TOP_PADS)
set pad_tolerance    1.0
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
if {[llength $second_copies]} {
  read_lef $::env(CHIP_TOP_SECOND_LEF)
}

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set master [$db findMaster $block_master]
set block  [odb::dbBlock_create [odb::dbChip_create $db] chip_top]

# Both versions must stand on the same copy pitch and bump array.
set second_master $master
if {[llength $second_copies]} {
  set second_master [$db findMaster $::env(CHIP_TOP_SECOND_CELL)]
  if {$second_master eq "NULL"} {
    error "layout_top: no cell $::env(CHIP_TOP_SECOND_CELL) in $::env(CHIP_TOP_SECOND_LEF)"
  }
  if {[$second_master getWidth] != [$master getWidth] || [$second_master getHeight] != [$master getHeight]} {
    error "layout_top: [$second_master getName] and $block_master differ in size"
  }
}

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
# Copy pitch: the whole number of bump pitches that leaves the channel,
# on the copy grid step nearest to it.
proc copy_pitch {size space step} {
  global bump_pitch
  set bump  [dbu $bump_pitch]
  set whole [expr {int(ceil(double($size + $space) / $bump)) * $bump}]
  return [expr {round(double($whole) / $step) * $step}]
}

set pitch_x [copy_pitch $block_width [dbu $channel_width] $grid_x]
set pitch_y [copy_pitch $block_height [dbu $strip_height] $grid_y]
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
    set copy_master [expr {[llength $copies] in $second_copies ? $second_master : $master}]
    set copy [odb::dbInst_create $block $copy_master "channel[llength $copies]"]
    $copy setOrigin [expr {$first_x + $column * $pitch_x}] [expr {$first_y + $row * $pitch_y}]
    $copy setOrient R0
    $copy setPlacementStatus FIRM
    lappend copies $copy
  }
}
if {[llength $second_copies]} {
  puts "layout_top: copies $second_copies are [$second_master getName], the others $block_master"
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

# Pads of each version's own drop model, in its coordinates
proc read_pads {path} {
  set pads {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 7} {
      lassign $line net role straps x1 y1 x2 y2
      lappend pads [list $net $role $straps [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    }
  }
  close $handle
  if {[llength $pads] == 0} {
    error "layout_top: no pads in $path"
  }
  return $pads
}

dict set model_pads $block_master [read_pads $block_pads]
if {[llength $second_copies]} {
  dict set model_pads [$second_master getName] [read_pads $::env(CHIP_TOP_SECOND_PADS)]
}

# Each copy gets a net and two pads of its own for VDD_PLL, and one
# ground pad over its PLL ground straps, where the block model has them.
set pad_list {}
foreach copy $copies {
  set pll_net [supply_net "[$copy getName]_VDD_PLL" POWER]
  [$copy findITerm VDD_PLL] connect $pll_net
  [$copy findITerm VDD] connect $vdd
  [$copy findITerm VSS] connect $vss
  lassign [$copy getOrigin] origin_x origin_y
  foreach pad [dict get $model_pads [[$copy getMaster] getName]] {
    lassign $pad net role straps x1 y1 x2 y2
    if {$role eq "core"} {
      continue
    }
    set rect [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
    set owner [expr {$net eq "VDD_PLL" ? $pll_net : $vss}]
    lappend pad_list [list $owner $role $copy $rect $straps]
  }
}

# Core pads: every site of the chip array over a copy. A site over a
# copy must lie wholly inside it and match a pad of the block model, or
# lie where the model gives the site to the PLL.
lassign [[lindex $copies 0] getOrigin] origin_x origin_y
set grid_x0 [expr {$origin_x + [dbu [lindex $bump_origin 0]]}]
set grid_y0 [expr {$origin_y + [dbu [lindex $bump_origin 1]]}]
set pitch   [dbu $bump_pitch]
set half    [expr {[dbu $pad_size] / 2}]
set tolerance [dbu $pad_tolerance]
set die     [$block getDieArea]
set crossing 0
set unmatched 0
set left_to_pll 0
set matched [dict create]
foreach net [list $vdd $vss] offset [list {0 0} [lmap value $vss_offset {dbu $value}]] {
  set base_x [expr {$grid_x0 + [lindex $offset 0]}]
  set base_y [expr {$grid_y0 + [lindex $offset 1]}]
  for {set x [expr {$base_x - int(floor(double($base_x) / $pitch)) * $pitch}]} {$x < [$die xMax]} {incr x $pitch} {
    for {set y [expr {$base_y - int(floor(double($base_y) / $pitch)) * $pitch}]} {$y < [$die yMax]} {incr y $pitch} {
      set rect [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      foreach copy $copies {
        set outline [box_rect [$copy getBBox]]
        if {[overlap $rect $outline] eq ""} {
          continue
        }
        if {![inside_any $rect [list $outline]]} {
          incr crossing
          puts "layout_top: [$net getName] pad at ([microns $x], [microns $y]) crosses the edge of [$copy getName]"
          continue
        }
        lassign [$copy getOrigin] copy_x copy_y
        set model ""
        foreach pad [dict get $model_pads [[$copy getMaster] getName]] {
          lassign $pad name role straps x1 y1 x2 y2
          if {$name eq [$net getName] && $role eq "core" \
                && abs($copy_x + ($x1 + $x2) / 2 - $x) <= $tolerance \
                && abs($copy_y + ($y1 + $y2) / 2 - $y) <= $tolerance} {
            set model $pad
          }
        }
        if {$model eq ""} {
          incr left_to_pll
          continue
        }
        dict incr matched [$copy getName]
        lappend pad_list [list $net core $copy $rect [lindex $model 2]]
      }
    }
  }
}
set placed_copies 0
set core_counts {}
foreach copy $copies {
  set copy_core [llength [lsearch -all -index 1 [dict get $model_pads [[$copy getMaster] getName]] core]]
  lappend core_counts $copy_core
  if {[dict exists $matched [$copy getName]] && [dict get $matched [$copy getName]] == $copy_core} {
    incr placed_copies
  } else {
    incr unmatched
  }
}
set model_core [join [lsort -unique -integer $core_counts] /]
puts "layout_top: chip array from ([microns $grid_x0], [microns $grid_y0]), copies [microns $pitch_x] x [microns $pitch_y] um apart,\
 $crossing pads across a copy edge, $left_to_pll sites left to the PLL, $placed_copies of [llength $copies] copies with all $model_core model pads"
if {$crossing > 0 || $unmatched > 0} {
  error "layout_top: the chip array does not give every copy the pads of its model"
}

# Pads and their vias: one via array on every supply pin of the pad's
# net that lies wholly under it, and none on another net.
set via_count 0
set short_pads 0
foreach entry $pad_list {
  lassign $entry net role copy rect straps
  add_bump $net $rect
  set pin [expr {[string match "*VDD_PLL" [$net getName]] ? "VDD_PLL" : [$net getName]}]
  set landed 0
  foreach pin_rect [pin_rects $copy $pin [$supply_layer getName]] {
    if {[inside_any [list [lindex $pin_rect 0] [lindex $rect 1] [lindex $pin_rect 2] [lindex $rect 3]] [list $rect]]} {
      set cross [overlap $rect $pin_rect]
      if {$cross ne ""} {
        incr via_count [add_vias $net $cross]
        incr landed
      }
    }
  }
  if {$landed < $straps} {
    incr short_pads
    puts "layout_top: pad at ([microns [lindex $rect 0]], [microns [lindex $rect 1]]) lands on $landed straps, the model on $straps"
  }
}
puts "layout_top: [llength $pad_list] pads on the Pad layer with $via_count vias, $short_pads on fewer straps than the model"
if {$short_pads > 0} {
  error "layout_top: pads land on fewer straps than the block model"
}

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
