foreach name {BUMP_ODB BUMP_FILE} {
  if {![info exists ::env($name)]} {
    puts "bump_map: give BUMP_ODB, the top's database with its power grid, and BUMP_FILE, the map to write"
    exit 2
  }
}
set model [expr {[info exists ::env(BUMP_MODEL)] ? $::env(BUMP_MODEL) : "pad"}]
if {$model ni {pad point}} {
  puts "bump_map: BUMP_MODEL is pad or point, not $model"
  exit 2
}

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M9 STRAPS
set straps [dict create VDD {} VSS {}]
foreach net [dict keys $straps] {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    puts "bump_map: the database has no net $net"
    exit 1
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] <= [$box getDX]} {
        puts "bump_map: an M9 shape of $net at [$box xMin] [$box yMin] is not a vertical strap"
        exit 1
      }
      dict lappend straps $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength [dict get $straps $net]]} {
    puts "bump_map: $net has no M9 straps"
    exit 1
  }
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  puts "bump_map: expected eight partitions, found [llength $partitions]"
  exit 1
}

# The columns are mirror images about the spine's centre line, and so is the bump grid
set left_edge 0
set right_edge [$die xMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set left_edge [expr {max($left_edge, [$box xMax])}]
  } else {
    set right_edge [expr {min($right_edge, [$box xMin])}]
  }
}
set spine_centre [expr {($left_edge + $right_edge) / 2.0 / $dbu}]

# Tag banks stand flush with the south edge of every partition, in its half beside the spine
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
set bank_height [expr {[[[ord::get_db] findMaster fakeram7_256x32] getHeight] / double($dbu)}]
set band_centres {}
foreach inst $partitions {
  lappend band_centres [expr {[[$inst getBBox] yMin] / double($dbu) + $bank_height / 2}]
}
set band_centres [lsort -unique -real $band_centres]

# BUMP ROWS
# Each rail's bumps lie on a 50 um grid, VSS 25 um from VDD in x and y, so rows of either rail come every 25 um. The
# rows are shifted so that the band centre farthest from a row lies as near to one as it can.
set pitch 50.0
set stagger 25.0
set pad 16.0 ;# side of a bump's square pad
set best_shift 0
set best_distance $stagger
for {set step 0} {$step < 2500} {incr step} {
  set shift [expr {$step / 100.0}]
  set distance 0
  foreach centre $band_centres {
    set phase [expr {fmod(fmod($centre - $shift, $stagger) + $stagger, $stagger)}]
    set distance [expr {max($distance, min($phase, $stagger - $phase))}]
  }
  if {$distance < $best_distance - 1e-6} {
    set best_distance $distance
    set best_shift $shift
  }
}

# BUMPS
proc grid_points {first pitch low high} {
  set first [expr {$first - floor(($first - $low) / $pitch) * $pitch}]
  set points {}
  for {set value $first} {$value <= $high + 1e-6} {set value [expr {$value + $pitch}]} {
    lappend points $value
  }
  return $points
}

set half [expr {$pad / 2}]
set bumps {}
foreach {net x_first y_first} [list VDD $spine_centre $best_shift VSS [expr {$spine_centre + $stagger}] [expr {$best_shift + $stagger}]] {
  foreach y [grid_points $y_first $pitch $half [expr {$die_height - $half}]] {
    foreach x [grid_points $x_first $pitch $half [expr {$die_width - $half}]] {
      lappend bumps [list $net $x $y]
    }
  }
}

# STRAPS UNDER EACH BUMP
# A bump whose pad covers no strap of its own net is moved sideways onto the nearest one, since the sign-off takes a
# source only on the net's wires. Each move is written beside the bump and reported, for the grid to be aligned.
set lines [dict create VDD {} VSS {}]
set moves 0
set largest_move 0
foreach bump $bumps {
  lassign $bump net x y
  set under {}
  set nearest {}
  set nearest_distance 0
  foreach strap [dict get $straps $net] {
    lassign $strap left right bottom top
    if {$y - $half < $bottom || $y + $half > $top} continue
    set distance [expr {abs(($left + $right) / 2 - $x)}]
    if {$distance <= $half} {
      lappend under $strap
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $strap
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    puts [format "bump_map: no M9 strap of %s runs under the whole pad at (%.3f, %.3f)" $net $x $y]
    exit 1
  }
  set note ""
  if {![llength $under]} {
    set note [format "moved %.3f um from x %.3f, since no %s strap runs under its pad" $nearest_distance $x $net]
    puts [format "bump_map: %s bump at (%.3f, %.3f) %s" $net $x $y $note]
    incr moves
    set largest_move [expr {max($largest_move, $nearest_distance)}]
    set under [list $nearest]
  }

  # One point on the strap nearest the bump's centre, or squares of the strap's width along every strap under the pad
  set points {}
  if {$model eq "point"} {
    lassign $nearest left right
    lappend points [list [expr {($left + $right) / 2}] $y]
  } else {
    foreach strap $under {
      lassign $strap left right
      set width [expr {$right - $left}]
      set count [expr {int(floor($pad / $width + 1e-6))}]
      set first [expr {$y - ($count - 1) * $width / 2}]
      for {set i 0} {$i < $count} {incr i} {
        lappend points [list [expr {($left + $right) / 2}] [expr {$first + $i * $width}]]
      }
    }
  }
  set text [join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] ", "]
  if {$note ne ""} {
    dict lappend lines $net "  # $note"
  }
  dict lappend lines $net "  $text,"
}

# MAP
set out [open $::env(BUMP_FILE) w]
puts $out "# Generated by scripts/bump_map.tcl (make bump-map) from the top's M9 straps, [expr {$model eq "pad" ? "each bump a pad of points" : "each bump one point"}]; edit the script, not this file"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out [join [dict get $lines $net] "\n"]
  puts $out "\]"
}
close $out

set count [dict create]
foreach bump $bumps {
  dict incr count [lindex $bump 0]
}
puts [format "bump_map: %d VDD and %d VSS bumps, %.0f um pads, rows within %.2f um of every tag-bank band centre" \
  [dict get $count VDD] [dict get $count VSS] $pad $best_distance]
puts [format "bump_map: %d bumps moved onto a strap of their net, the largest move %.3f um" $moves $largest_move]
puts "bump_map: wrote $::env(BUMP_FILE)"
