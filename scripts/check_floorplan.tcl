# ----------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of a placed layout
# ----------------------------------------------------------------------

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1e3}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ======================================================================
# Targets of the specification
# ======================================================================

# Starting utilization and die area bound of each outline
set outline_targets {
  release {0.53 45224.0}
  compact {0.62 38800.0}
}
set check_outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "release"}]
lassign [dict get $outline_targets $check_outline] target_utilization target_die_area
set target_aspect      1.2
set target_min_height  172.0
set target_halo        5.0
set target_keepout     {M1 M2 M3 M4 M5}
set target_channel     10.0
set target_chains      32
set target_top_layer   M7
set target_derivative  [expr {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""}]
set target_macros      [expr {$target_derivative ? 12 : 20}]
set target_table_orientations [expr {$target_derivative ? {MY MY R0 R0} : {MY R0 MY R0}}]
set tolerance          0.1

proc check_all {} {
  global target_utilization target_die_area target_aspect target_min_height target_halo \
         target_keepout target_channel target_chains target_top_layer target_macros \
         target_table_orientations tolerance

  # ====================================================================
  # Flow settings
  # ====================================================================

  source [file join [file dirname [info script]] .. flow settings.tcl]

  result [near $core_utilization $target_utilization 1e-6] settings.utilization $core_utilization
  result [near $die_aspect $target_aspect 1e-6] settings.aspect $die_aspect
  result [expr {$core_min_height >= $target_min_height}] settings.core_height $core_min_height
  result [near $pll_halo $target_halo 1e-6] settings.pll_halo $pll_halo
  result [expr {$pll_keepout_layers eq $target_keepout}] settings.keepout $pll_keepout_layers
  result [expr {$table_channel >= $target_channel}] settings.channel $table_channel
  result [expr {$scan_chains == $target_chains}] settings.chains $scan_chains

  # ====================================================================
  # Layout
  # ====================================================================

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  set top [lindex [split $signal_layers -] end]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set limit [[$tech findLayer $target_top_layer] getRoutingLevel]
  result [expr {$top_level <= $limit}] settings.routing_layers $signal_layers

  # ====================================================================
  # Die, core and utilization
  # ====================================================================

  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [near $aspect $target_aspect 0.01] die.aspect [format "%.4f (%.3f x %.3f um)" \
    $aspect [um [$die dx]] [um [$die dy]]]
  result [expr {[um [$core dy]] >= $target_min_height}] core.height [format "%.3f um" [um [$core dy]]]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  result [expr {$die_area <= $target_die_area}] die.area \
    [format "%.1f um2 (at most %.0f um2)" $die_area $target_die_area]

  set pll ""
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $pll_master} {
      set pll $inst
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$pll eq ""} {
    error "no instance of $pll_master"
  }
  set pll_box [$pll getBBox]
  set pll_area [expr {([um [$pll_box getDX]] + $target_halo) * ([um [$pll_box getDY]] + $target_halo)}]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area + $pll_area) / $core_area}]
  result [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + 0.12}] utilization \
    [format "%.1f%% (cells %.0f, macros %.0f, PLL with halo %.0f, core %.0f um2)" \
       [expr {100 * $utilization}] $cell_area $macro_area $pll_area $core_area]

  # ====================================================================
  # PLL, halo and routing keep-out
  # ====================================================================

  result [expr {[$pll getName] eq $pll_instance}] pll.instance [$pll getName]
  result [expr {[near [um [$pll_box xMin]] [um [$core xMin]] $tolerance] \
             && [near [um [$pll_box yMin]] [um [$core yMin]] $tolerance]}] pll.corner \
    [format "(%.3f, %.3f)" [um [$pll_box xMin]] [um [$pll_box yMin]]]
  result [expr {[$pll getOrient] eq "R0"}] pll.orientation [$pll getOrient]

  set halo [list [expr {max([$die xMin], [$pll_box xMin] - round($target_halo * 1e3))}] \
                 [expr {max([$die yMin], [$pll_box yMin] - round($target_halo * 1e3))}] \
                 [expr {[$pll_box xMax] + round($target_halo * 1e3)}] \
                 [expr {[$pll_box yMax] + round($target_halo * 1e3)}]]
  lassign $halo halo_left halo_bottom halo_right halo_top

  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $halo_left && [$box yMin] <= $halo_bottom \
          && [$box xMax] >= $halo_right && [$box yMax] >= $halo_top} {
      set covered 1
    }
  }
  result $covered pll.halo_blockage [format "%.1f um" $target_halo]

  # Other macros count as intruders too, not only standard cells.
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $pll || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $halo_left && [$box xMin] < $halo_right \
          && [$box yMax] > $halo_bottom && [$box yMin] < $halo_top} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] pll.halo_cells "$intruders cells or macros in the halo"

  foreach layer_name $target_keepout {
    set layer [$tech findLayer $layer_name]
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $halo_left \
            && [$box yMin] <= $halo_bottom && [$box xMax] >= $halo_right \
            && [$box yMax] >= $halo_top} {
        set covered 1
      }
    }
    result $covered pll.keepout_$layer_name "routing blockage over the PLL and halo"
  }

  # ====================================================================
  # Macros
  # ====================================================================

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ne $pll} {
      lappend macros $inst
    }
  }
  result [expr {[llength $macros] == $target_macros}] macro.count [llength $macros]

  foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set master [[$inst getMaster] getName]
    result [expr {$orient in {R0 MY}}] macro.orientation "$name $orient"
    if {$master eq $buffer_master} {
      result [expr {$orient eq "MY"}] macro.buffer_pins_east "$name $orient"
      result [expr {[$box yMin] >= $halo_top}] macro.buffer_above_pll $name
    }
    result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
               && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] macro.inside_core $name

    set flush [expr {[near [um [$box yMax]] [um [$core yMax]] $tolerance] \
                  || [near [um [$box yMin]] [um [$core yMin]] $tolerance] \
                  || [near [um [$box xMin]] [um [$core xMin]] $tolerance] \
                  || [near [um [$box xMax]] [um [$core xMax]] $tolerance]}]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set neighbour [$other getBBox]
      set overlap_x [expr {[$box xMin] < [$neighbour xMax] && [$box xMax] > [$neighbour xMin]}]
      set overlap_y [expr {[$box yMin] < [$neighbour yMax] && [$box yMax] > [$neighbour yMin]}]
      if {($overlap_x && ([near [$box yMin] [$neighbour yMax] 100] \
                          || [near [$box yMax] [$neighbour yMin] 100])) \
            || ($overlap_y && ([near [$box xMin] [$neighbour xMax] 100] \
                               || [near [$box xMax] [$neighbour xMin] 100]))} {
        set flush 1
      }
    }
    result $flush macro.flush $name
  }

  # Pin channels: in the release a mirrored column faces the unmirrored
# column east of it. The derivative's inner columns face the strip between
# the sets, and the outer ones the back of the inner ones.
  set columns [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $table_master} {
      dict lappend columns [[$inst getBBox] xMin] $inst
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  result [expr {[llength $column_x] == 4}] table.columns [llength $column_x]
  result [expr {[lindex $column_x 0] * 2 >= [$core xMin] + [$core xMax] - 60000}] table.east_half \
    [format "west column at %.3f um" [um [lindex $column_x 0]]]
  foreach {west east} $column_x {
    set west_inst [lindex [dict get $columns $west] 0]
    set channel [um [expr {$east - [[$west_inst getBBox] xMax]}]]
    result [expr {$channel >= $target_channel}] table.channel [format "%.3f um" $channel]
  }
  set orientations {}
  foreach x $column_x {
    lappend orientations [join [lsort -unique [lmap inst [dict get $columns $x] {$inst getOrient}]] /]
  }
  result [expr {$orientations eq $target_table_orientations}] table.facing \
    "$orientations, expected $target_table_orientations"

  # ====================================================================
  # Pins
  # ====================================================================

  proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return ""
  }

  set sides [dict create]
  set extent [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      result 0 pin.placed [$bterm getName]
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$x1 <= [$die xMin]} {
      set side west
    } elseif {$x2 >= [$die xMax]} {
      set side east
    } elseif {$y1 <= [$die yMin]} {
      set side south
    } elseif {$y2 >= [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    dict set sides [$bterm getName] $side
  }

  set rules {
    {trap_in0_*  west}  {trap_in1_*  west}  {trap_in_clk west}
    {pll_ref_clk west}  {pll_bypass  west}
    {trap_out0_* east}  {trap_out1_* east}  {trap_out_clk east}
    {axi_*       south} {*_rst_n     south} {scan_*      south}
  }
  foreach rule $rules {
    lassign $rule pattern side
    set wrong {}
    set count 0
    dict for {name actual} $sides {
      if {[string match $pattern $name]} {
        incr count
        if {$actual ne $side} {
          lappend wrong "$name:$actual"
        }
      }
    }
    result [expr {$count > 0 && [llength $wrong] == 0}] pin.side \
      "$pattern $side ($count pins) [lrange $wrong 0 4]"
  }

  proc pin_span {block pattern} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lassign [pin_box $bterm] x1 y1 x2 y2
        if {$low eq "" || $y1 < $low} { set low $y1 }
        if {$high eq "" || $y2 > $high} { set high $y2 }
      }
    }
    return [list $low $high]
  }
  lassign [pin_span $block trap_in0_*] lane0_low
  lassign [pin_span $block trap_in1_*] lane1_low lane1_high
  result [expr {$lane0_low > $lane1_high}] pin.lane_order_west "lane 0 above lane 1"
  lassign [pin_span $block trap_out0_*] out0_low
  lassign [pin_span $block trap_out1_*] out1_low out1_high
  result [expr {$out0_low > $out1_high}] pin.lane_order_east "lane 0 above lane 1"
  lassign [pin_span $block pll_*] pll_low pll_high
  result [expr {$pll_low >= $halo_top && $pll_high <= $halo_top + 10000}] pin.pll_reference \
    [format "%.2f to %.2f um" [um $pll_low] [um $pll_high]]

  # ====================================================================
  # Scan chains
  # ====================================================================

  # From a net, the next chain element is found through buffers and
  # inverters that repair may have put on it.
  proc chain_targets {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 12} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          set found [concat $found [chain_targets $out [expr {$depth + 1}]]]
        }
      }
    }
    return $found
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set lengths {}
  set chained 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 scan.chain_$chain "scan_in\[$chain\] is not connected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ending ""
    for {set step 0} {$step < 100000} {incr step} {
      set targets [chain_targets $net 0]
      if {[llength $targets] != 1} {
        set ending "[llength $targets] successors after $length flops"
        break
      }
      lassign [lindex $targets 0] kind object
      if {$kind eq "port"} {
        set ending $object
        break
      } elseif {$kind eq "flop"} {
        incr length
        set net [[$object findITerm QN] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        set ending "open after $length flops"
        break
      }
    }
    lappend lengths $length
    incr chained $length
    result [expr {$ending eq "scan_out\[$chain\]"}] scan.chain_$chain "$length flops to $ending"
  }
  set lengths [lsort -integer $lengths]
  result [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] scan.balance \
    "lengths [lindex $lengths 0] to [lindex $lengths end]"
  result [expr {$chained == $scan_flops && $scan_flops > 0}] scan.coverage \
    "$chained of $scan_flops scan flops in chains"

  # ====================================================================
  # Routing layers
  # ====================================================================

  set high_wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
  result [expr {$high_wires == 0}] routing.top_layer "$high_wires signal shapes above $target_top_layer"
}

# ======================================================================
# Verdict
# ======================================================================

if {[catch {check_all} message]} {
  puts "FAIL check: $message"
  exit 1
}
if {$failures > 0} {
  puts "FAIL floorplan and scan: $failures failures"
  exit 1
}
puts "PASS floorplan and scan"
exit 0
