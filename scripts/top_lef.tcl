foreach name {LEF_ODB LEF_BUMPS LEF_FILE} {
  if {![info exists ::env($name)]} {
    puts "top_lef: give LEF_ODB, the routed top, LEF_BUMPS, its bump map, and LEF_FILE, the abstract to write"
    exit 2
  }
}

read_db $::env(LEF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set decimals [expr {int(ceil(log10($dbu)))}]

proc um {value} {
  global dbu decimals
  return [format %.${decimals}f [expr {double($value) / $dbu}]]
}

# Coordinates in the abstract count from the die's lower left corner
proc rect {box} {
  global die
  lassign $box x1 y1 x2 y2
  return "RECT [um [expr {$x1 - [$die xMin]}]] [um [expr {$y1 - [$die yMin]}]] [um [expr {$x2 - [$die xMin]}]]\
    [um [expr {$y2 - [$die yMin]}]] ;"
}

# Area of an extent less its openings, as rectangles: the extent is cut into vertical slabs at every opening edge, each
# slab keeps what no opening covers, and neighbouring slabs with the same spans are joined.
proc cover {extent openings} {
  lassign $extent left bottom right top
  set xs [list $left $right]
  foreach opening $openings {
    lassign $opening x1 y1 x2 y2
    lappend xs [expr {max($left, min($right, $x1))}] [expr {max($left, min($right, $x2))}]
  }
  set xs [lsort -integer -unique $xs]
  set slabs {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set xa [lindex $xs [expr {$i - 1}]]
    set xb [lindex $xs $i]
    set spans {}
    foreach opening $openings {
      lassign $opening x1 y1 x2 y2
      if {$x1 <= $xa && $x2 >= $xb && $y2 > $bottom && $y1 < $top} {
        lappend spans [list [expr {max($y1, $bottom)}] [expr {min($y2, $top)}]]
      }
    }
    set kept {}
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend kept [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend kept [list $y $top]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $kept && [lindex $slabs end 1] == $xa} {
      lset slabs end 1 $xb
    } else {
      lappend slabs [list $xa $xb $kept]
    }
  }
  set boxes {}
  foreach slab $slabs {
    lassign $slab xa xb kept
    foreach span $kept {
      lappend boxes [list $xa [lindex $span 0] $xb [lindex $span 1]]
    }
  }
  return $boxes
}

# SIGNAL PINS
set lines {}
set openings [dict create]
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  set use [[$bterm getNet] getSigType]
  if {$use in {POWER GROUND}} continue
  if {$use ni {CLOCK ANALOG}} {
    set use SIGNAL
  }
  lappend lines "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend lines "      LAYER [$layer getName] ;" "        [rect $shape]"
      dict lappend openings [$layer getName] $shape
    }
    lappend lines "    END"
  }
  lappend lines "  END [$bterm getName]"
}

# SUPPLY PINS
# Each bump of the map is a row of source points along every M9 strap of its net under its pad. The pin is that strap
# over the length of the points, which is metal of the routed top.
set channel [open $::env(LEF_BUMPS)]
set map [read $channel]
close $channel
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "sources\\.$net = \\\[\n(.*?)\n\\\]" $map -> body]} {
    puts "top_lef: the bump map has no sources.$net"
    exit 1
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend lines "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
  set bumps 0
  foreach bump [split $body "\n"] {
    if {[string match "*#*" $bump]} continue
    set points [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $bump]
    if {![llength $points]} continue
    incr bumps
    set rows [dict create]
    foreach {- x y} $points {
      dict lappend rows [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    dict for {x ys} $rows {
      set ys [lsort -integer $ys]
      set strap ""
      foreach box $straps {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $x && $x <= $x2 && $y1 <= [lindex $ys 0] && [lindex $ys end] <= $y2} {
          set strap $box
        }
      }
      if {$strap eq ""} {
        puts "top_lef: no M9 strap of $net under the bump point at x [um $x] um"
        exit 1
      }
      lassign $strap x1 - x2
      set half [expr {($x2 - $x1) / 2}]
      set shape [list $x1 [expr {[lindex $ys 0] - $half}] $x2 [expr {[lindex $ys end] + $half}]]
      lappend lines "        [rect $shape]"
      dict lappend openings M9 $shape
    }
  }
  lappend lines "    END" "  END $net"
  puts "top_lef: $net on M9 under $bumps bumps"
}

# OBSTRUCTIONS
# Every layer from M1 to M9 is covered over the die and over any supply metal past its edge (the M9 straps reach 9 nm
# beyond the north and south edges). A pin is left open on its own layer by the widest spacing that the layer's table
# asks of the obstruction around it.
set extents [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {![dict exists $extents $name]} {
        dict set extents $name [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      }
      lassign [dict get $extents $name] x1 y1 x2 y2
      dict set extents $name [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}

# The mesh's M7 tracks are left open as far as a wire on the outermost one keeps its spacing. The obstruction between
# stripes is given the layer's minimum width as its design rule width, since a 4 um block would otherwise ask the wide
# metal spacing of 0.072 um and cost the mesh its outermost tracks, while our metal beside the stripes is minimum width.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set inside {}
  foreach track $tracks {
    if {$track >= [$box xMin] && $track <= [$box xMax]} {
      lappend inside $track
    }
  }
  if {![llength $inside]} continue
  lappend stripes [list [expr {[lindex $inside 0] - $reach}] [$die yMin] [expr {[lindex $inside end] + $reach}] \
    [$die yMax]]
}
if {![llength $stripes]} {
  puts "top_lef: the routed top has no M7 mesh stripes"
  exit 1
}

lappend lines "  OBS"
set summary {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 9} continue
  set name [$layer getName]
  set extent [expr {[dict exists $extents $name] ? [dict get $extents $name] :
    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]
  set clear [$layer getSpacing [expr {[$die dx] + [$die dy]}] [expr {[$die dx] + [$die dy]}]]
  set holes {}
  if {[dict exists $openings $name]} {
    foreach shape [dict get $openings $name] {
      lassign $shape x1 y1 x2 y2
      lappend holes [list [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]
    }
  }
  if {$name eq "M7"} {
    set holes [concat $holes $stripes]
    lappend lines "    LAYER $name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
  } else {
    lappend lines "    LAYER $name ;"
  }
  set boxes [cover $extent $holes]
  foreach box $boxes {
    lappend lines "      [rect $box]"
  }
  lappend summary "$name [llength $boxes]"
}
lappend lines "  END"

# ABSTRACT
set design [$block getName]
set out [open $::env(LEF_FILE) w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $out [join $lines "\n"]
puts $out "END $design\n\nEND LIBRARY"
close $out
puts "top_lef: [llength $stripes] M7 stripes left open, obstruction rectangles by layer: [join $summary {, }]"
puts "top_lef: wrote $::env(LEF_FILE)"
