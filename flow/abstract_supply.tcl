# ----------------------------------------------------------------------
# abstract_supply.tcl : supply layer opened in the written abstract
# ----------------------------------------------------------------------

# The writer closes the supply layer over the whole outline like every
# other layer it finds in use, and it writes a supply net's BPins only,
# which leave out the PLL ground strap and its bridge. No option changes
# either, so its LEF is edited here: the supply layer's obstruction is
# dropped and each supply net gets all of its metal on that layer as its
# pin. Every shape is taken from the routed database.

set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc inside {inner outer} {
  lassign $inner ax1 ay1 ax2 ay2
  lassign $outer bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc inside_any {rect rects} {
  foreach outer $rects {
    if {[inside $rect $outer]} {
      return 1
    }
  }
  return 0
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Metal of a special net on one layer: wires, and the part of each via
# that lies on the layer.
proc layer_metal {net layer} {
  set wires {}
  set vias  {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend wires [box_rect $box]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne "NULL" && [[$part getTechLayer] getName] eq $layer} {
          lappend vias [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                             [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  return [list $wires $vias]
}

# ======================================================================
# Supply layer and its metal
# ======================================================================

set supply_layers {}
set pin_rects     [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  dict set pin_rects [$bterm getName] {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
      dict lappend pin_rects [$bterm getName] [box_rect $box]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {[llength $supply_layers] != 1} {
  error "abstract_supply: supply pins on [llength $supply_layers] layers ($supply_layers), one expected"
}
set supply_layer [lindex $supply_layers 0]

# Metal of a net that stands inside none of its pins becomes one more
# port of that pin.
set extra_rects  [dict create]
set supply_metal [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  lassign [layer_metal $net $supply_layer] wires vias
  if {[llength $wires] + [llength $vias] == 0} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pin_rects $name]} {
    error "abstract_supply: net $name has metal on $supply_layer but no supply pin"
  }
  dict set supply_metal $name [concat $wires $vias]
  set extra {}
  foreach rect $wires {
    if {![inside_any $rect [dict get $pin_rects $name]]} {
      lappend extra $rect
    }
  }
  foreach rect $vias {
    if {![inside_any $rect [concat [dict get $pin_rects $name] $extra]]} {
      lappend extra $rect
    }
  }
  if {[llength $extra] > 0} {
    dict set extra_rects $name $extra
  }
}

# The layer can be opened only if it holds supply metal alone.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_layer} {
      error "abstract_supply: signal net [$net getName] is routed on $supply_layer"
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set boxes [concat $boxes [$mpin getGeometry]]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
      error "abstract_supply: cell $name has shapes on $supply_layer"
    }
  }
}

# ======================================================================
# Edit of the writer's LEF
# ======================================================================

proc rect_line {rect} {
  lassign $rect x1 y1 x2 y2
  return "        RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

set handle [open $abstract_draft]
set draft  [split [read $handle] \n]
close $handle

set edited {}
set pin    ""
set in_obs 0
set skip   0
foreach line $draft {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  }
  if {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    if {[dict exists $extra_rects $pin]} {
      lappend edited "    PORT" "      LAYER $supply_layer ;"
      foreach rect [dict get $extra_rects $pin] {
        lappend edited [rect_line $rect]
      }
      lappend edited "    END"
    }
    set pin ""
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq $supply_layer}]
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip   0
  }
  if {!$skip} {
    lappend edited $line
  }
}
# The writer's first line names its own build, so the project's banner
# takes its place and the view stays the same across rebuilds.
if {[string match "# generated-by:*" [lindex $edited 0]]} {
  set edited [lrange $edited 1 end]
}
set banner [list \
  "# ----------------------------------------------------------------------" \
  "# [file tail $abstract_lef] : abstract of the routed block" \
  "# ----------------------------------------------------------------------" \
  "# Generated by make handoff (flow/write_abstract.tcl, flow/abstract_supply.tcl). Do not edit." \
  ""]
set abstract_text [join [concat $banner $edited] \n]

# ======================================================================
# Checks
# ======================================================================

# Pins and obstructions of a LEF macro as
# {pins {NAME {use USE rects {LAYER {RECT ...}}}} obs {LAYER {RECT ...}}}.
proc parse_abstract {text} {
  global dbu
  set pins   [dict create]
  set obs    [dict create]
  set pin    ""
  set in_obs 0
  set layer  ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin [dict create use SIGNAL rects {}]
    } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $pin ne ""} {
      dict set pins $pin use $use
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set pin    ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set rect {}
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend rect [expr {round($value * $dbu)}]
      }
      if {$in_obs} {
        dict lappend obs $layer $rect
      } elseif {$pin ne ""} {
        dict with pins $pin {
          dict lappend rects $layer $rect
        }
      }
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  return [dict create pins $pins obs $obs]
}

# Faults of an abstract against the routed block; none for a good one.
proc abstract_faults {text} {
  global block tech supply_layer supply_metal
  set faults   {}
  set abstract [parse_abstract $text]
  set pins     [dict get $abstract pins]
  set obs      [dict get $abstract obs]
  set outline  [box_rect [$block getDieArea]]
  lassign $outline die_x1 die_y1 die_x2 die_y2

  # layers below the supply layer closed over the outline
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level >= $supply_level} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $obs $name] || ![inside_any $outline [dict get $obs $name]]} {
      lappend faults "$name is not closed over the outline"
    }
  }

  # keep-outs of the block
  foreach obstruction [$block getObstructions] {
    set box  [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {![dict exists $obs $name] || ![inside_any [box_rect $box] [dict get $obs $name]]} {
      lappend faults "keep-out on $name at [box_rect $box] is not obstructed"
    }
  }

  # supply layer open, each net's metal inside its pin
  if {[dict exists $obs $supply_layer]} {
    lappend faults "$supply_layer is obstructed"
  }
  dict for {name rects} $supply_metal {
    set pin_rects {}
    if {[dict exists $pins $name rects $supply_layer]} {
      set pin_rects [dict get $pins $name rects $supply_layer]
    }
    set outside 0
    foreach rect $rects {
      if {![inside_any $rect $pin_rects]} {
        incr outside
      }
    }
    if {$outside > 0} {
      lappend faults "$outside shapes of $name on $supply_layer lie outside its pin"
    }
  }

  # every signal pin of the block, each with a shape on the outline
  set signal_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_count
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      lappend faults "signal pin $name is missing"
      continue
    }
    set on_edge 0
    dict for {layer rects} [dict get $pins $name rects] {
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x1 == $die_x1 || $x2 == $die_x2 || $y1 == $die_y1 || $y2 == $die_y2} {
          set on_edge 1
        }
      }
    }
    if {!$on_edge} {
      lappend faults "signal pin $name does not reach the outline"
    }
  }
  set signal_pins 0
  dict for {name pin} $pins {
    if {[dict get $pin use] eq "SIGNAL"} {
      incr signal_pins
    }
  }
  if {$signal_pins != $signal_count} {
    lappend faults "$signal_pins signal pins in the abstract, $signal_count in the block"
  }
  return $faults
}

set faults [abstract_faults $abstract_text]
foreach fault $faults {
  puts "abstract_supply: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "abstract_supply: [llength $faults] faults, abstract not written"
}

# ======================================================================
# Abstract and summary
# ======================================================================

set handle [open $abstract_lef w]
puts -nonewline $handle $abstract_text
close $handle

set abstract [parse_abstract $abstract_text]
set counts   [dict create]
dict for {name pin} [dict get $abstract pins] {
  dict for {layer rects} [dict get $pin rects] {
    dict incr counts "[dict get $pin use] $layer" [llength $rects]
  }
}
dict for {key count} $counts {
  puts [format "abstract_supply: pin shapes %-16s %5d" $key $count]
}
dict for {layer rects} [dict get $abstract obs] {
  puts [format "abstract_supply: obstruction %-8s %3d" $layer [llength $rects]]
}
dict for {name rects} $extra_rects {
  puts "abstract_supply: $name gains [llength $rects] shapes on $supply_layer"
}
