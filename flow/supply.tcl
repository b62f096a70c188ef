# ----------------------------------------------------------------------
# supply.tcl : top supply straps redrawn to the width rule
# ----------------------------------------------------------------------

# A metal-only change of the finished database: the VDD and VSS metal on
# M9 and the vias from M8 to M9 are drawn again, and nothing below M8
# moves. M8 and the VDD_PLL straps already keep to the 2 um maximum.

source [file join [file dirname [info script]] settings.tcl]
set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
read_db $build_dir/finish.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# ======================================================================
# Grid
# ======================================================================

# Each net keeps the metal of its old 4 um straps at 12.5 um as 2 um
# straps at 6.25 um, and the two nets alternate every 3.125 um. VSS
# stands on the PLL centreline, so that the PLL ground straps continue
# core VSS straps without a jog.
set strap_width      2.0
set strap_pitch      6.25
set pll_clearance    1.0
set pll_ground_count 3

set core        [$block getCoreArea]
set pll_box     [[$block findInst $pll_instance] getBBox]
set pll_centre  [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set halo        [microns $pll_halo]
set keepout_x0  [expr {max(0, [$pll_box xMin] - $halo) - [microns $pll_clearance]}]
set keepout_x1  [expr {[$pll_box xMax] + $halo + [microns $pll_clearance]}]
set keepout_top [expr {[$pll_box yMax] + $halo + [microns $pll_clearance]}]

set half        [expr {[microns $strap_width] / 2}]
set pitch       [microns $strap_pitch]
set first_vss   [expr {$pll_centre - (($pll_centre - [$core xMin] - $half) / $pitch) * $pitch}]
set net_offset  [dict create VSS 0 VDD [expr {$pitch / 2}]]

# ======================================================================
# Old top metal
# ======================================================================

# Each net's old straps give its new ones their vertical extent, and its
# M8 straps, which stay, their horizontal one. The PLL ground strap gives
# the extent of the ground columns over the PLL.
set extent      [dict create]
set ground_low  ""
set ground_high ""
set removed_wires 0
set removed_vias  0

proc widen {name key low high} {
  global extent
  if {[dict exists $extent $name $key]} {
    lassign [dict get $extent $name $key] old_low old_high
    set low  [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  dict set extent $name $key [list $low $high]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] eq $m9} {
          lappend doomed $box
          incr removed_vias
        }
        continue
      }
      if {[$box getTechLayer] eq $m8} {
        widen $name columns [$box xMin] [$box xMax]
        continue
      }
      if {[$box getTechLayer] ne $m9} {
        continue
      }
      if {[$box yMax] <= [$pll_box yMax] && [$box xMax] <= [$pll_box xMax]} {
        set ground_low  [expr {$ground_low eq "" ? [$box yMin] : min($ground_low, [$box yMin])}]
        set ground_high [expr {$ground_high eq "" ? [$box yMax] : max($ground_high, [$box yMax])}]
      } elseif {[$box yMax] - [$box yMin] > ([$core yMax] - [$core yMin]) / 2} {
        widen $name rows [$box yMin] [$box yMax]
      }
      lappend doomed $box
      incr removed_wires
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
  foreach bpin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
  if {![dict exists $extent $name rows] || ![dict exists $extent $name columns]} {
    error "supply: $name has no old M9 straps or no M8 straps"
  }
}
if {$ground_low eq ""} {
  error "supply: no PLL ground strap on M9"
}

# ======================================================================
# New straps
# ======================================================================

# Columns that reach the PLL halo stop above it, except the PLL ground
# columns, which run down over the PLL to its ground pins.
set straps [dict create VDD {} VSS {}]
set pins   [dict create VDD {} VSS {}]
set ground_columns {}
for {set index 0} {$index < $pll_ground_count} {incr index} {
  lappend ground_columns [expr {$pll_centre + ($index - ($pll_ground_count - 1) / 2) * $pitch}]
}
foreach name {VSS VDD} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  lassign [dict get $extent $name rows] strap_bottom strap_top
  lassign [dict get $extent $name columns] left right
  set left  [expr {max($left, [$core xMin])}]
  set right [expr {min($right, [$core xMax])}]
  for {set x [expr {$first_vss + [dict get $net_offset $name]}]} {$x + $half <= $right} {incr x $pitch} {
    if {$x - $half < $left} {
      continue
    }
    set bottom $strap_bottom
    if {$x + $half > $keepout_x0 && $x - $half < $keepout_x1} {
      set bottom $keepout_top
    }
    set rect [list [expr {$x - $half}] $bottom [expr {$x + $half}] $strap_top]
    odb::dbSBox_create $swire $m9 {*}$rect STRIPE
    dict lappend straps $name $rect
    dict lappend pins $name $rect
    if {$name eq "VSS" && $x in $ground_columns} {
      foreach {low high} [list $ground_low $ground_high $ground_high $bottom] {
        set piece [list [expr {$x - $half}] $low [expr {$x + $half}] $high]
        odb::dbSBox_create $swire $m9 {*}$piece STRIPE
        dict lappend straps $name $piece
      }
    }
  }
}

# Every strap of a net is a pin of it, as the grid builder wrote them.
foreach name {VDD VSS} {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  foreach rect [dict get $pins $name] {
    odb::dbBox_create $bpin $m9 {*}$rect
  }
  $bpin setPlacementStatus FIRM
}

# ======================================================================
# Vias from M8 to M9
# ======================================================================

# M8 metal of each net: its straps and, for VSS, the PLL ground pins.
set m8_metal [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        dict lappend m8_metal $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pll [$block findInst $pll_instance]
if {[$pll getOrient] ne "R0"} {
  error "supply: the PLL ground pins are read for an unrotated PLL only"
}
lassign [$pll getLocation] pll_x pll_y
foreach iterm [$pll getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS"} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m8} {
        dict lappend m8_metal VSS [list [expr {$pll_x + [$shape xMin]}] [expr {$pll_y + [$shape yMin]}] \
                                        [expr {$pll_x + [$shape xMax]}] [expr {$pll_y + [$shape yMax]}]]
      }
    }
  }
}

# Each crossing gets the largest array of 40 nm cuts at a 114 nm pitch
# that keeps 20 nm of both metals round it, and the via's metal is the
# crossing itself, so that no via widens a strap.
set cut_size    40
set cut_pitch   114
set enclosure   20
set rule        [$tech findViaGenerateRule M9_M8]
set via_masters [dict create]
set added_vias  0
set added_cuts  0

proc crossing_via {width height} {
  global block rule cut_size cut_pitch enclosure via_masters tech
  set cols [expr {($width - 2 * $enclosure + $cut_pitch - $cut_size) / $cut_pitch}]
  set rows [expr {($height - 2 * $enclosure + $cut_pitch - $cut_size) / $cut_pitch}]
  if {$cols * $rows < 2} {
    return [list NULL 0]
  }
  set key "${width}_${height}"
  if {![dict exists $via_masters $key]} {
    set span_x [expr {$cols * $cut_pitch - ($cut_pitch - $cut_size)}]
    set span_y [expr {$rows * $cut_pitch - ($cut_pitch - $cut_size)}]
    set edge_x [expr {($width - $span_x) / 2}]
    set edge_y [expr {($height - $span_y) / 2}]
    set via [odb::dbVia_create $block "via8_9_${width}_${height}_${rows}_${cols}_${cut_pitch}_${cut_pitch}"]
    $via setViaGenerateRule $rule
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M8]
    $params setCutLayer [$tech findLayer V8]
    $params setTopLayer [$tech findLayer M9]
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $params setXBottomEnclosure $edge_x
    $params setYBottomEnclosure $edge_y
    $params setXTopEnclosure $edge_x
    $params setYTopEnclosure $edge_y
    $via setViaParams $params
    dict set via_masters $key [list $via [expr {$rows * $cols}]]
  }
  return [dict get $via_masters $key]
}

foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach top [dict get $straps $name] {
    lassign $top tx0 ty0 tx1 ty1
    foreach bottom [dict get $m8_metal $name] {
      lassign $bottom bx0 by0 bx1 by1
      set x0 [expr {max($tx0, $bx0)}]
      set y0 [expr {max($ty0, $by0)}]
      set x1 [expr {min($tx1, $bx1)}]
      set y1 [expr {min($ty1, $by1)}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      lassign [crossing_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]] via cuts
      if {$via eq "NULL"} {
        continue
      }
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr added_vias
      incr added_cuts $cuts
    }
  }
}

# ======================================================================
# Checks and hand-off
# ======================================================================

check_power_grid -net VSS
check_power_grid -net VDD
check_power_grid -net VDD_PLL

write_db  $build_dir/supply.odb
write_def $build_dir/supply.def
file copy -force $build_dir/supply.def $build_dir/final.def

set summary [open $report_dir/supply_summary.rpt w]
foreach name {VDD VSS} {
  set total 0
  foreach rect [dict get $pins $name] {
    incr total [expr {[lindex $rect 2] - [lindex $rect 0]}]
  }
  puts $summary [format "%-20s %d straps of %.3f um, %.1f um of M9 across" \
                   "$name straps" [llength [dict get $pins $name]] $strap_width [expr {$total / 1e3}]]
}
puts $summary [format "%-20s %d" "PLL ground straps" $pll_ground_count]
puts $summary [format "%-20s %d wires, %d vias" "removed" $removed_wires $removed_vias]
puts $summary [format "%-20s %d vias, %d cuts, %d via sizes" "added" $added_vias $added_cuts [dict size $via_masters]]
close $summary
set handle [open $report_dir/supply_summary.rpt]
puts -nonewline [read $handle]
close $handle
