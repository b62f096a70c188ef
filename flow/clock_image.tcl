# ----------------------------------------------------------------------
# clock_image.tcl : clock trees of the layout, sourced by image.tcl
# ----------------------------------------------------------------------

# ======================================================================
# Roots
# ======================================================================

# Each tree is traced forward from its root pins. A register or a macro
# ends a branch, and every other cell passes the clock to its outputs.
# Integrated clock gates have a clock pin like a register, so they are
# told apart by their master.
set clock_gate_masters ICG*

set root_cells [dict create \
  core      $pll_instance \
  control   {u_clock_reset.divider_q$_DFF_P_} \
  reference u_clock_reset.u_ref_mux.u_cell]
dict for {tree name} $root_cells {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 701 "no root cell $name for the $tree clock tree"
  }
}

proc output_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

set trees [list \
  core      [list [[$block findInst $pll_instance] findITerm clk_out]] \
  control   [output_iterms [$block findInst [dict get $root_cells control]]] \
  reference [output_iterms [$block findInst [dict get $root_cells reference]]]]

# ======================================================================
# Tracing
# ======================================================================

proc is_register {master} {
  global clock_gate_masters
  if {[string match $clock_gate_masters [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# A clock also reaches data pins (the divider feeds its own input and
# some logic), so only nets with a register clock pin, an SRAM pin or a
# port somewhere below them are kept. Returns the kept nets and their
# counts of register clock pins and SRAM pins.
proc trace_tree {roots} {
  global pll_instance
  set queue {}
  foreach iterm $roots {
    lappend queue [$iterm getNet]
  }
  set order     {}
  set children  [dict create]
  set registers [dict create]
  set srams     [dict create]
  set ports     [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name  [$net getName]
    if {[dict exists $children $name]} {
      continue
    }
    lappend order $net
    dict set children  $name {}
    dict set registers $name 0
    dict set srams     $name 0
    dict set ports     $name [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$inst getName] ne $pll_instance} {
          dict incr srams $name
        }
      } elseif {[is_register $master]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          dict incr registers $name
        }
      } else {
        foreach output [output_iterms $inst] {
          dict lappend children $name [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }

  set keep [dict create]
  foreach net [lreverse $order] {
    set name [$net getName]
    set useful [expr {[dict get $registers $name] + [dict get $srams $name] + [dict get $ports $name] > 0}]
    foreach child [dict get $children $name] {
      if {[dict exists $keep [$child getName]]} {
        set useful 1
      }
    }
    if {$useful} {
      dict set keep $name 1
    }
  }

  set nets           {}
  set register_count 0
  set sram_count     0
  foreach net $order {
    set name [$net getName]
    if {[dict exists $keep $name]} {
      lappend nets $net
      incr register_count [dict get $registers $name]
      incr sram_count [dict get $srams $name]
    }
  }
  return [list $nets $register_count $sram_count]
}

# ======================================================================
# Drawing
# ======================================================================

# Routed nets are drawn along their wire centre lines; a net without
# routing gets straight lines from its driver to each load.
set wire_decoder [odb::dbWireDecoder]

proc draw_net {name net thick} {
  global wire_decoder
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_decoder begin $wire
    set last {}
    while 1 {
      set opcode [$wire_decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set here [lrange [$wire_decoder getPoint] 0 1]
        if {$last ne {}} {
          picture::line $name {*}$last {*}$here $thick
        }
        set last $here
      }
    }
    return
  }
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $centre
    } else {
      lappend loads $centre
    }
  }
  if {$driver ne {}} {
    foreach load $loads {
      picture::line $name {*}$driver {*}$load $thick
    }
  }
}

set traced {}
set legend {}
foreach {tree roots} $trees colour {core_clk control reference} {
  if {[llength $roots] == 0 || [lindex $roots 0] eq "NULL"} {
    utl::error FLW 702 "no root pin for the $tree clock tree"
  }
  lassign [trace_tree $roots] nets registers sram_pins
  if {$registers == 0} {
    utl::error FLW 703 "the $tree clock tree reaches no register"
  }
  lappend traced $colour $nets
  if {$sram_pins > 0} {
    lappend legend $colour line "$tree, $registers registers and $sram_pins SRAM clock pins"
  } else {
    lappend legend $colour line "$tree, $registers registers"
  }
  puts "clock image: $tree tree, [llength $nets] nets, $registers registers, $sram_pins SRAM pins"
}

picture::start $die 800 10 {
  paper     ffffff
  core      fbfbfb
  ink       303030
  edge      a0a0a0
  macro     eeeeee
  macro_rim c4c4c4
  core_clk  6f9bd8
  control   e07800
  reference c0187a
} $legend $caption
picture::fill_box core [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach inst $macros {
  set box [$inst getBBox]
  picture::fill_box macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  picture::frame_box macro_rim [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
picture::frame_box edge [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# The core tree is drawn first and thin, so the two small trees stay
# visible on top of it.
foreach {colour nets} $traced {
  foreach net $nets {
    draw_net $colour $net [expr {$colour ne "core_clk"}]
  }
}

picture::save $::env(CLOCK_IMAGE) "Generated by flow/clock_image.tcl from [file tail $::env(LAYOUT_DEF)], $caption"
