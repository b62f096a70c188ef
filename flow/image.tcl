# ----------------------------------------------------------------------
# image.tcl : layout picture of a stage from its DEF
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ======================================================================
# Canvas
# ======================================================================

# The viewer leaves out cells below a few pixels and writes noisy RGBA
# files, so the picture is drawn here as an indexed PNG instead.
namespace eval picture {
  variable width
  variable height
  variable pixels
  variable cover
  variable palette
  variable colour
  variable origin
  variable scale
  variable legend
  variable size 2
  variable font {
    A {0e 11 11 1f 11 11 11}  B {1e 11 11 1e 11 11 1e}  C {0e 11 10 10 10 11 0e}
    D {1e 11 11 11 11 11 1e}  E {1f 10 10 1e 10 10 1f}  F {1f 10 10 1e 10 10 10}
    G {0e 11 10 17 11 11 0f}  H {11 11 11 1f 11 11 11}  I {0e 04 04 04 04 04 0e}
    J {07 02 02 02 02 12 0c}  K {11 12 14 18 14 12 11}  L {10 10 10 10 10 10 1f}
    M {11 1b 15 15 11 11 11}  N {11 11 19 15 13 11 11}  O {0e 11 11 11 11 11 0e}
    P {1e 11 11 1e 10 10 10}  Q {0e 11 11 11 15 12 0d}  R {1e 11 11 1e 14 12 11}
    S {0f 10 10 0e 01 01 1e}  T {1f 04 04 04 04 04 04}  U {11 11 11 11 11 11 0e}
    V {11 11 11 11 11 0a 04}  W {11 11 11 15 15 15 0a}  X {11 11 0a 04 0a 11 11}
    Y {11 11 11 0a 04 04 04}  Z {1f 01 02 04 08 10 1f}  0 {0e 11 13 15 19 11 0e}
    1 {04 0c 04 04 04 04 0e}  2 {0e 11 01 02 04 08 1f}  3 {1f 02 04 02 01 11 0e}
    4 {02 06 0a 12 1f 02 02}  5 {1f 10 1e 01 01 11 0e}  6 {06 08 10 1e 11 11 0e}
    7 {1f 01 02 04 08 08 08}  8 {0e 11 11 0e 11 11 0e}  9 {0e 11 11 0f 01 02 0c}
    - {00 00 00 1f 00 00 00}  . {00 00 00 00 00 0c 0c}  , {00 00 00 00 0c 04 08}
    ( {02 04 08 08 08 04 02}  ) {08 04 02 02 02 04 08}  / {00 01 02 04 08 10 00}
    _ {00 00 00 00 00 00 1f}  : {00 0c 0c 00 0c 0c 00}  + {00 04 04 1f 04 04 00}
  }

  # The die fills the width less a margin; rows of legend below it end
  # with the caption.
  proc start {die picture_width margin colours entries caption} {
    variable width
    variable height
    variable pixels
    variable cover
    variable palette
    variable colour
    variable origin
    variable scale
    variable legend
    variable size
    set scale  [expr {double($picture_width - 2 * $margin) / [$die dx]}]
    set width  $picture_width
    set legend [legend_layout $entries $caption]
    set rows   [expr {[lindex $legend end 0] + 1}]
    set die_height [expr {int(ceil([$die dy] * $scale))}]
    set height [expr {$die_height + 2 * $margin + $rows * (7 * $size + 8)}]
    set origin [list [expr {$margin - [$die xMin] * $scale}] \
                     [expr {$margin + [$die yMax] * $scale}]]
    set palette {}
    set colour  [dict create]
    foreach {name rgb} $colours {
      dict set colour $name [llength $palette]
      lappend palette $rgb
    }
    set pixels [lrepeat [expr {$width * $height}] 0]
    set cover  [lrepeat [expr {$width * $height}] 0.0]
  }

  proc add_colour {name rgb} {
    variable palette
    variable colour
    dict set colour $name [llength $palette]
    lappend palette $rgb
  }

  proc mix {rgb1 rgb2 part} {
    scan $rgb1 %2x%2x%2x r1 g1 b1
    scan $rgb2 %2x%2x%2x r2 g2 b2
    return [format %02x%02x%02x \
              [expr {round($r1 + ($r2 - $r1) * $part)}] \
              [expr {round($g1 + ($g2 - $g1) * $part)}] \
              [expr {round($b1 + ($b2 - $b1) * $part)}]]
  }

  # Database units to pixel edges, rows counted from the top
  proc span {x0 y0 x1 y1} {
    variable origin
    variable scale
    variable width
    variable height
    lassign $origin left top
    set column0 [expr {max(0, int(round($left + $x0 * $scale)))}]
    set column1 [expr {min($width, int(round($left + $x1 * $scale)))}]
    set row0    [expr {max(0, int(round($top - $y1 * $scale)))}]
    set row1    [expr {min($height, int(round($top - $y0 * $scale)))}]
    if {$column1 <= $column0} {
      set column1 [expr {min($width, $column0 + 1)}]
    }
    if {$row1 <= $row0} {
      set row1 [expr {min($height, $row0 + 1)}]
    }
    return [list $column0 $row0 $column1 $row1]
  }

  proc point {x y} {
    variable origin
    variable scale
    lassign $origin left top
    return [list [expr {int(floor($left + $x * $scale))}] [expr {int(floor($top - $y * $scale))}]]
  }

  proc fill_pixels {name column0 row0 column1 row1} {
    variable pixels
    variable width
    variable colour
    set index [dict get $colour $name]
    for {set row $row0} {$row < $row1} {incr row} {
      set base [expr {$row * $width}]
      for {set column $column0} {$column < $column1} {incr column} {
        lset pixels [expr {$base + $column}] $index
      }
    }
  }

  proc fill_box {name x0 y0 x1 y1} {
    fill_pixels $name {*}[span $x0 $y0 $x1 $y1]
  }

  proc frame_box {name x0 y0 x1 y1} {
    lassign [span $x0 $y0 $x1 $y1] column0 row0 column1 row1
    fill_pixels $name $column0 $row0 $column1 [expr {$row0 + 1}]
    fill_pixels $name $column0 [expr {$row1 - 1}] $column1 $row1
    fill_pixels $name $column0 $row0 [expr {$column0 + 1}] $row1
    fill_pixels $name [expr {$column1 - 1}] $row0 $column1 $row1
  }

  proc hatch_pixels {name column0 row0 column1 row1 step} {
    variable pixels
    variable width
    variable colour
    set index [dict get $colour $name]
    for {set row $row0} {$row < $row1} {incr row} {
      for {set column $column0} {$column < $column1} {incr column} {
        if {($column + $row) % $step == 0} {
          lset pixels [expr {$row * $width + $column}] $index
        }
      }
    }
  }

  proc hatch_box {name x0 y0 x1 y1 step} {
    hatch_pixels $name {*}[span $x0 $y0 $x1 $y1] $step
  }

  # Area of a box that falls into each pixel, for shading by density
  proc cover_box {x0 y0 x1 y1} {
    variable origin
    variable scale
    variable width
    variable height
    variable cover
    lassign $origin left top
    set u0 [expr {$left + $x0 * $scale}]
    set u1 [expr {$left + $x1 * $scale}]
    set v0 [expr {$top - $y1 * $scale}]
    set v1 [expr {$top - $y0 * $scale}]
    for {set row [expr {int($v0)}]} {$row < $v1 && $row < $height} {incr row} {
      set dv [expr {min($v1, $row + 1) - max($v0, $row)}]
      for {set column [expr {int($u0)}]} {$column < $u1 && $column < $width} {incr column} {
        set index [expr {$row * $width + $column}]
        set area  [expr {$dv * (min($u1, $column + 1) - max($u0, $column))}]
        lset cover $index [expr {[lindex $cover $index] + $area}]
      }
    }
  }

  # Covered pixels take one of the shades, from the lightest up
  proc shade_cover {shades} {
    variable pixels
    variable cover
    variable colour
    set levels [llength $shades]
    set index 0
    foreach area $cover {
      if {$area > 0.05} {
        set level [expr {min($levels - 1, int($area * $levels))}]
        lset pixels $index [dict get $colour [lindex $shades $level]]
      }
      incr index
    }
  }

  proc line_pixels {name column0 row0 column1 row1 {thick 0}} {
    variable pixels
    variable width
    variable height
    variable colour
    set index [dict get $colour $name]
    set dx [expr {abs($column1 - $column0)}]
    set dy [expr {-abs($row1 - $row0)}]
    set sx [expr {$column0 < $column1 ? 1 : -1}]
    set sy [expr {$row0 < $row1 ? 1 : -1}]
    set balance [expr {$dx + $dy}]
    while 1 {
      if {$column0 >= 0 && $column0 < $width - 1 && $row0 >= 0 && $row0 < $height - 1} {
        set at [expr {$row0 * $width + $column0}]
        lset pixels $at $index
        if {$thick} {
          lset pixels [expr {$at + 1}] $index
          lset pixels [expr {$at + $width}] $index
        }
      }
      if {$column0 == $column1 && $row0 == $row1} {
        break
      }
      set twice [expr {2 * $balance}]
      if {$twice >= $dy} {
        incr balance $dy
        incr column0 $sx
      }
      if {$twice <= $dx} {
        incr balance $dx
        incr row0 $sy
      }
    }
  }

  proc line {name x0 y0 x1 y1 {thick 0}} {
    line_pixels $name {*}[point $x0 $y0] {*}[point $x1 $y1] $thick
  }

  # Text in a 5 x 7 font, scaled by whole pixels; a vertical text reads
  # from the bottom up.
  proc text_size {text size} {
    return [list [expr {(6 * [string length $text] - 1) * $size}] [expr {7 * $size}]]
  }

  proc text {name column row text size {vertical 0}} {
    variable font
    set index 0
    foreach char [split [string toupper $text] ""] {
      if {[dict exists $font $char]} {
        set line 0
        foreach bits [dict get $font $char] {
          set bits [scan $bits %x]
          for {set bit 0} {$bit < 5} {incr bit} {
            if {$bits & (16 >> $bit)} {
              set along [expr {(6 * $index + $bit) * $size}]
              set across [expr {$line * $size}]
              if {$vertical} {
                set c [expr {$column + $across}]
                set r [expr {$row - $along - $size}]
              } else {
                set c [expr {$column + $along}]
                set r [expr {$row + $across}]
              }
              fill_pixels $name $c $r [expr {$c + $size}] [expr {$r + $size}]
            }
          }
          incr line
        }
      }
      incr index
    }
  }

  # Text on a plate centred on a point of the layout
  proc label {name plate x y text size {vertical 0}} {
    lassign [point $x $y] column row
    lassign [text_size $text $size] along across
    set pad [expr {2 * $size}]
    if {$vertical} {
      set column0 [expr {$column - $across / 2}]
      set row0    [expr {$row + $along / 2}]
      fill_pixels $plate [expr {$column0 - $pad}] [expr {$row0 - $along - $pad}] \
        [expr {$column0 + $across + $pad}] [expr {$row0 + $pad}]
      text $name $column0 $row0 $text $size 1
    } else {
      set column0 [expr {$column - $along / 2}]
      set row0    [expr {$row - $across / 2}]
      fill_pixels $plate [expr {$column0 - $pad}] [expr {$row0 - $pad}] \
        [expr {$column0 + $along + $pad}] [expr {$row0 + $across + $pad}]
      text $name $column0 $row0 $text $size
    }
  }

  # Legend entries run left to right and wrap onto further rows; the
  # caption goes to the right end of the last row.
  proc entry_width {kind words} {
    variable size
    set swatch [expr {$kind eq "line" ? 21 * $size : 7 * $size}]
    return [expr {$swatch + 2 * $size + [lindex [text_size $words $size] 0]}]
  }

  proc legend_layout {entries caption} {
    variable width
    variable size
    set places {}
    set row    0
    set column 10
    foreach {swatch kind words} $entries {
      set entry [entry_width $kind $words]
      if {$column > 10 && $column + $entry > $width - 10} {
        incr row
        set column 10
      }
      lappend places [list $row $column $swatch $kind $words]
      set column [expr {$column + $entry + 8 * $size}]
    }
    set along [lindex [text_size $caption $size] 0]
    if {$column > 10 && $column + $along > $width - 10} {
      incr row
    }
    lappend places [list $row [expr {$width - 10 - $along}] ink text $caption]
    return $places
  }

  proc draw_legend {} {
    variable legend
    variable height
    variable size
    set rows [expr {[lindex $legend end 0] + 1}]
    set pitch [expr {7 * $size + 8}]
    set box   [expr {7 * $size}]
    foreach place $legend {
      lassign $place row column swatch kind words
      set top [expr {$height - ($rows - $row) * $pitch}]
      switch $kind {
        line {
          fill_pixels $swatch $column [expr {$top + $box / 2 - 1}] \
            [expr {$column + 3 * $box}] [expr {$top + $box / 2 + 1}]
          set column [expr {$column + 3 * $box + 2 * $size}]
        }
        box {
          fill_pixels $swatch $column $top [expr {$column + $box}] [expr {$top + $box}]
          set column [expr {$column + $box + 2 * $size}]
        }
        hatch {
          fill_pixels paper $column $top [expr {$column + $box}] [expr {$top + $box}]
          hatch_pixels $swatch $column $top [expr {$column + $box}] [expr {$top + $box}] 4
          set column [expr {$column + $box + 2 * $size}]
        }
      }
      text ink $column $top $words $size
    }
  }

  proc chunk {channel type body} {
    puts -nonewline $channel [binary format I [string length $body]]
    puts -nonewline $channel $type$body
    puts -nonewline $channel [binary format I [zlib crc32 $type$body]]
  }

  # The legend goes on last, then the picture is written as an indexed
  # PNG with a note of what drew it
  proc save {path note} {
    variable width
    variable height
    variable pixels
    variable palette
    draw_legend
    set raw ""
    for {set row 0} {$row < $height} {incr row} {
      set first [expr {$row * $width}]
      append raw \x00 [binary format c* [lrange $pixels $first [expr {$first + $width - 1}]]]
    }
    set colours ""
    foreach rgb $palette {
      append colours [binary format H6 $rgb]
    }
    set channel [open $path wb]
    puts -nonewline $channel "\x89PNG\r\n\x1a\n"
    chunk $channel IHDR [binary format IIccccc $width $height 8 3 0 0 0]
    chunk $channel PLTE $colours
    chunk $channel tEXt Comment\x00$note
    chunk $channel IDAT [zlib compress $raw 9]
    chunk $channel IEND ""
    close $channel
  }
}

# ======================================================================
# Macros and caption
# ======================================================================

set caption [expr {[info exists ::env(IMAGE_CAPTION)] ? $::env(IMAGE_CAPTION) : [$block getName]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc group_centre {insts} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# ======================================================================
# Layout picture
# ======================================================================

if {[info exists ::env(IMAGE)]} {
  set keepout_layers {}
  foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {$layer ni $keepout_layers} {
      lappend keepout_layers $layer
    }
  }
  if {[llength $keepout_layers] > 1} {
    set keepout_text "no routing [lindex $keepout_layers 0]-[lindex $keepout_layers end]"
  } else {
    set keepout_text "no routing $keepout_layers"
  }

  picture::start $die 900 10 {
    paper    ffffff
    core     f7f7f5
    ink      303030
    edge     808080
    sram     d8c8a0
    sram_rim 8a7650
    halo     f1e2b8
    pll      c8b4dc
    pll_rim  5e4478
    pll_halo e6daf0
    keepout  b83030
    plate    ffffff
  } [list \
    cells3 box cells \
    halo box [format "SRAM halo %g um" $macro_row_halo] \
    pll_halo box [format "PLL halo %g um" $pll_halo] \
    keepout hatch $keepout_text] $caption
  set shades {}
  foreach level {0 1 2 3} part {0.25 0.4 0.55 0.7} {
    picture::add_colour cells$level [picture::mix f7f7f5 3d6ea8 $part]
    lappend shades cells$level
  }

  picture::fill_box core [$die xMin] [$die yMin] [$die xMax] [$die yMax]

  # Placed cells
  set cell_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set box [$inst getBBox]
    picture::cover_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr cell_count
  }
  picture::shade_cover $shades

  # Placement blockages hold the PLL halo. The SRAMs keep a row halo,
  # which the DEF does not carry, so it is drawn from the settings.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    picture::fill_box pll_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set row_halo [ord::microns_to_dbu $macro_row_halo]
  foreach inst $macros {
    if {[$inst getName] ne $pll_instance} {
      set box [$inst getBBox]
      picture::fill_box halo [expr {[$box xMin] - $row_halo}] [expr {[$box yMin] - $row_halo}] \
        [expr {[$box xMax] + $row_halo}] [expr {[$box yMax] + $row_halo}]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getName] eq $pll_instance} {
      picture::fill_box pll [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      picture::frame_box pll_rim [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
      picture::fill_box sram [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      picture::frame_box sram_rim [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # Routing keep-outs, hatched over whatever lies below them
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    picture::hatch_box keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] 7
    picture::frame_box keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  picture::frame_box edge [$die xMin] [$die yMin] [$die xMax] [$die yMax]

  # Block labels at the centre of each group of macros
  set groups [dict create]
  foreach inst $macros {
    dict lappend groups [[$inst getMaster] getName] $inst
  }
  foreach {master text vertical} [list $pll_master PLL 0 $table_master "carry table" 0 \
                                    $buffer_master "input buffers" 1] {
    if {[dict exists $groups $master]} {
      picture::label ink plate {*}[group_centre [dict get $groups $master]] $text 2 $vertical
    }
  }

  picture::save $::env(IMAGE) "Generated by flow/image.tcl from [file tail $::env(LAYOUT_DEF)], $caption"
  puts "image: $cell_count cells, [llength $macros] macros, keep-out on $keepout_layers"
}

# ======================================================================
# Clock trees
# ======================================================================

if {[info exists ::env(CLOCK_IMAGE)]} {
  source [file join $flow_dir clock_image.tcl]
}
