if {![info exists ::env(CHECK_ODB)] || ![info exists ::env(CHECK_SETTINGS)]} {
  puts "check_floorplan_top: give CHECK_ODB (the floorplan database) and CHECK_SETTINGS (settings files, last wins)"
  exit 2
}

set misses 0

proc result {target measured pass} {
  global misses
  puts [format "%-56s %-44s %s" $target $measured [expr {$pass ? "pass" : "MISS"}]]
  if {!$pass} {
    incr misses
  }
}

proc um {dbu value} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

# SETTINGS
set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
foreach key {SIDE_MARGIN SPINE_WIDTH MESH_PERIOD MESH_TRACKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    puts "check_floorplan_top: setting $key not found in $::env(CHECK_SETTINGS)"
    exit 2
  }
}

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

puts [format "%-56s %-44s %s" Target Measured Result]

# PARTITIONS
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^u_slice_(\d+)$} [$inst getName] -> k]} {
    dict set slices $k $inst
  }
}
result "Eight partitions u_slice_0 to u_slice_7" "[dict size $slices] found" \
  [expr {[lsort -integer [dict keys $slices]] eq {0 1 2 3 4 5 6 7}}]
if {[dict size $slices] != 8} {
  puts "TOP FLOORPLAN CHECK: partitions missing, nothing further is checked"
  exit 1
}
set master [[dict get $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]

# ROWS
# The row pitch is the partition height rounded up to 43.2 um, the common multiple of the 0.27 um cell row, the 0.192 um
# pin period and the 5.4 um strap pitch. Row 3 stands on the south edge with every channel above its row.
set step [expr {round(43.2 * $dbu)}]
set rows_y [lsort -integer -unique [lmap inst [dict values $slices] { [$inst getBBox] yMin }]]
set pitches {}
for {set row 1} {$row < [llength $rows_y]} {incr row} {
  lappend pitches [expr {[lindex $rows_y $row] - [lindex $rows_y [expr {$row - 1}]]}]
}
set pitch [expr {[llength $pitches] ? [lindex $pitches 0] : 0}]
set measured [join [lmap value $pitches { um $dbu $value }] " "]
result "Row pitch a multiple of 43.2 um (86.4 um planned)" "[llength $rows_y] rows, $measured um" \
  [expr {[llength $rows_y] == 4 && [llength [lsort -unique $pitches]] == 1 && $pitch > 0 && $pitch % $step == 0}]
set channel [expr {$pitch - $slice_height}]
result "Channels at most 10 um" "[um $dbu $channel] um (partition [um $dbu $slice_height] um tall)" \
  [expr {$channel >= 0 && $channel <= round(10.0 * $dbu)}]
set planned_pitch [expr {(($slice_height + $step - 1) / $step) * $step}]

# COLUMNS
# Column edges lie on a 1.728 um grid, so the margins and the spine are their nominal widths rounded up to it
set column_step [expr {round(1.728 * $dbu)}]
set margin_target [expr {round(6.0 * $dbu)}]
set spine_target [expr {round(40.0 * $dbu)}]
set margin [expr {(($margin_target + $column_step - 1) / $column_step) * $column_step}]
set left_x [expr {[$die xMin] + $margin}]
set spine_right [expr {$margin + $slice_width + $spine_target}]
set right_x [expr {[$die xMin] + (($spine_right + $column_step - 1) / $column_step) * $column_step}]

set left_boxes [lmap k {0 2 4 6} { [dict get $slices $k] getBBox }]
set right_boxes [lmap k {1 3 5 7} { [dict get $slices $k] getBBox }]
set left_edges [lsort -integer -unique [lmap box $left_boxes { $box xMax }]]
set right_edges [lsort -integer -unique [lmap box $right_boxes { $box xMin }]]
set west_margin [expr {[tcl::mathfunc::min {*}[lmap box $left_boxes { $box xMin }]] - [$die xMin]}]
set east_margin [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap box $right_boxes { $box xMax }]]}]
set spine [expr {[lindex $right_edges 0] - [lindex $left_edges end]}]
result "Spine 40 um (up to one 1.728 um step more)" "[um $dbu $spine] um" \
  [expr {[llength $left_edges] == 1 && [llength $right_edges] == 1 && $spine >= $spine_target \
    && $spine < $spine_target + $column_step}]
set measured "west [um $dbu $west_margin], east [um $dbu $east_margin] um"
result "Side margins 6 um (up to one 1.728 um step more)" $measured \
  [expr {min($west_margin, $east_margin) >= $margin_target \
    && max($west_margin, $east_margin) < $margin_target + $column_step}]

# DIE
# Two margins, two partitions and the spine wide, each column edge on the grid, and four row pitches tall. The
# settings must give the same die, since the flow builds it from them.
proc die_width {margin spine slice_width column_step} {
  set left [expr {(($margin + $column_step - 1) / $column_step) * $column_step}]
  set right [expr {(($left + $slice_width + $spine + $column_step - 1) / $column_step) * $column_step}]
  return [expr {$right + $slice_width + $left}]
}

set planned_width [die_width $margin_target $spine_target $slice_width $column_step]
set planned_height [expr {4 * $planned_pitch}]
set settings_width [die_width [expr {round([dict get $settings SIDE_MARGIN] * $dbu)}] \
  [expr {round([dict get $settings SPINE_WIDTH] * $dbu)}] $slice_width $column_step]
set area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set measured [format "%s x %s um, %.0f um2" [um $dbu [$die dx]] [um $dbu [$die dy]] $area]
if {$settings_width != $planned_width} {
  append measured ", settings [um $dbu $settings_width] wide"
}
set pass [expr {[$die dx] == $planned_width && [$die dy] == $planned_height && $settings_width == $planned_width}]
if {!$pass} {
  append measured ", plan [um $dbu $planned_width] x [um $dbu $planned_height]"
}
result "Die width of the columns, height of four row pitches" $measured $pass

# Slice 2r left in R0 and slice 2r+1 right in MY, in row r from the top
dict for {k inst} [lsort -stride 2 -integer -index 0 $slices] {
  set row [expr {$k / 2}]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$k % 2 == 0} {
    set target "u_slice_$k row $row left, R0"
    set pass [expr {[$box xMin] == $left_x && $orient eq "R0"}]
  } else {
    set target "u_slice_$k row $row right, MY"
    set pass [expr {[$box xMin] == $right_x && $orient eq "MY"}]
  }
  set y [expr {[$die yMin] + (3 - $row) * $planned_pitch}]
  set pass [expr {$pass && [$box yMin] == $y && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  result $target "([um $dbu [$box xMin]], [um $dbu [$box yMin]]) [$inst getPlacementStatus] $orient" $pass
}

# Cell rows and cells stay out of the partition columns, so the channels carry wires alone
set columns [list [list $left_x [expr {$left_x + $slice_width}]] [list $right_x [expr {$right_x + $slice_width}]]]
set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach column $columns {
    if {[$box xMax] > [lindex $column 0] && [$box xMin] < [lindex $column 1]} {
      incr rows_in
    }
  }
}
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach column $columns {
    if {[$box xMax] > [lindex $column 0] && [$box xMin] < [lindex $column 1]} {
      incr cells_in
    }
  }
}
result "Plain channels: no cell rows or cells in the columns" "$rows_in rows, $cells_in cells" \
  [expr {!$rows_in && !$cells_in}]

# POWER
# The top feeds a partition only where its M7 straps cross the partition's M6 pin straps. Every such strap must be
# crossed by M7 straps of its own net at most two mesh periods apart, and at most two periods from either end.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set mesh_period [expr {[dict get $settings MESH_PERIOD] * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]
set m7_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict lappend m7_straps $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps 0
set fed 0
set widest 0
set widest_end 0
dict for {k inst} $slices {
  # In MY the origin odb keeps is the partition's east edge, and x runs west from it
  lassign [$inst getOrigin] origin_x origin_y
  set mirror [expr {[$inst getOrient] eq "MY" ? -1 : 1}]
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set spans {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set x1 [expr {$origin_x + $mirror * [$box xMin]}]
        set x2 [expr {$origin_x + $mirror * [$box xMax]}]
        set key "[expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]"
        dict lappend spans $key [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
      }
    }
    dict for {key pieces} $spans {
      incr straps
      lassign $key y1 y2
      set low [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
      set high [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 1 }]]
      set crossings {}
      if {[dict exists $m7_straps $net]} {
        foreach strap [dict get $m7_straps $net] {
          lassign $strap x bottom top
          if {$x >= $low && $x <= $high && $bottom <= $y1 && $top >= $y2} {
            lappend crossings $x
          }
        }
      }
      if {![llength $crossings]} {
        set widest_end inf
        continue
      }
      set crossings [lsort -integer $crossings]
      set gap 0
      for {set index 1} {$index < [llength $crossings]} {incr index} {
        set gap [expr {max($gap, ([lindex $crossings $index] - [lindex $crossings $index-1]) / 2.0)}]
      }
      set end [expr {max([lindex $crossings 0] - $low, $high - [lindex $crossings end])}]
      set widest [expr {max($widest, double($gap) / $mesh_period)}]
      set widest_end [expr {max($widest_end, double($end) / $mesh_period)}]
      if {2 * $gap <= 2 * $mesh_period && $end <= 2 * $mesh_period} {
        incr fed
      }
    }
  }
}
result "Partition M6 straps crossed by M7 of their net every 2 mesh periods" \
  "$fed of $straps, spacing [format %.2f [expr {2 * $widest}]], ends [format %.2f $widest_end] periods" \
  [expr {$straps > 0 && $fed == $straps}]

# CLUSTER MESH
set mesh_period [dict get $settings MESH_PERIOD]
set mesh_tracks [dict get $settings MESH_TRACKS]
result "Mesh setting: a third of the M7 tracks" "MESH_TRACKS $mesh_tracks of MESH_PERIOD $mesh_period" \
  [expr {[string is integer -strict $mesh_tracks] && [string is integer -strict $mesh_period] && $mesh_tracks > 0 \
    && 3 * $mesh_tracks == $mesh_period}]

set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set full_height 0
foreach stripe $stripes {
  if {[lindex $stripe 2] == [$die yMin] && [lindex $stripe 3] == [$die yMax]} {
    incr full_height
  }
}
result "M7 stripes over the whole die height" "$full_height of [llength $stripes] stripes" \
  [expr {[llength $stripes] > 0 && $full_height == [llength $stripes]}]

# Each stripe is counted in the M7 tracks it covers, since the first one is clipped at the die edge
set tracks [[$block findTrackGrid $m7] getGridX]
set widths {}
set firsts {}
foreach stripe $stripes {
  set inside {}
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    set track [lindex $tracks $index]
    if {$track >= [lindex $stripe 0] && $track <= [lindex $stripe 1]} {
      lappend inside $index
    }
  }
  lappend widths [llength $inside]
  lappend firsts [expr {[llength $inside] ? [lindex $inside 0] : -1}]
}
set blocked [expr {[llength $widths] ? [tcl::mathop::+ 0 {*}$widths] : 0}]
set share [expr {double($blocked) / [llength $tracks]}]
set measured [format "%d of %d, %.1f%%" $blocked [llength $tracks] [expr {100 * $share}]]
result "A third of the M7 tracks blocked (within 1 point)" $measured \
  [expr {abs($share - 1.0 / 3) <= 0.01}]

# Even spacing: one stripe width and one period in tracks, from a first stripe that starts within a period of the west
# edge to a last one beyond which the pattern starts no other stripe inside the die. A last stripe that the east edge
# cuts is held to the tracks that remain; every other stripe has the full width.
set periods {}
for {set index 1} {$index < [llength $firsts]} {incr index} {
  lappend periods [expr {[lindex $firsts $index] - [lindex $firsts [expr {$index - 1}]]}]
}
set widths_used [lsort -integer -unique [lrange $widths 0 end-1]]
set periods_used [lsort -integer -unique $periods]
set even [expr {[llength $stripes] > 2 && [llength $widths_used] == 1 && [llength $periods_used] == 1
  && [lindex $widths_used 0] == $mesh_tracks}]
if {$even} {
  set period [lindex $periods 0]
  set last_first [lindex $firsts end]
  set last_width [lindex $widths end]
  set east_tracks [expr {[llength $tracks] - $last_first}]
  set even [expr {[lindex $firsts 0] < $period && $last_first + $period >= [llength $tracks]
    && $last_width == min($mesh_tracks, $east_tracks)}]
  set spacing "[llength $stripes] stripes, [lindex $widths 0] of every $period tracks, the last $last_width of\
    $east_tracks tracks to the east edge"
} else {
  set spacing "widths $widths_used, periods $periods_used tracks"
}
result "M7 stripes evenly spaced across the die" $spacing $even

# ROUTING LAYERS
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
result "Signal routing within M1 to M7" "$low to $high" [expr {$low in {M1 M2} && $high eq "M7"}]

set partition_layers {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] eq "ROUTING"} {
    dict set partition_layers [[$box getTechLayer] getRoutingLevel] 1
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
        dict set partition_layers [[$box getTechLayer] getRoutingLevel] 1
      }
    }
  }
}
set partition_top [expr {[dict size $partition_layers] ? [tcl::mathfunc::max {*}[dict keys $partition_layers]] : 0}]
result "Partition abstract within M1 to M6 (M7 free over it)" "up to M$partition_top" \
  [expr {$partition_top >= 1 && $partition_top <= 6}]

# M8 and M9 carry the supply straps and nothing else
set upper_nets {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] >= 8} {
        dict set upper_nets [$net getName] [$net getSigType]
      }
    }
  }
}
set upper_signal [dict keys [dict filter $upper_nets script {name type} {expr {$type ni {POWER GROUND}}}]]
result "M8 and M9 supply only" "[lsort [dict keys $upper_nets]] on M8 and M9, [llength $upper_signal] other" \
  [expr {[lsort [dict keys $upper_nets]] eq {VDD VSS} && ![llength $upper_signal]}]

# PINS
set spine_x1 [expr {$left_x + $slice_width}]
set spine_x2 $right_x
set planned {bottom 0 top 0 west 0 east 0}
set on_edge {bottom 0 top 0 west 0 east 0}
set stray {}
set pin_layers {}
set bterms {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  dict set bterms $name $bterm
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] [[$shape getTechLayer] getRoutingLevel]
    }
  }
  if {[regexp {^(req_|cpl_|scan_|clk$|rst_n$)} $name]} {
    set edge bottom
  } elseif {[string match ring_* $name]} {
    set edge top
  } elseif {[regexp {^slice_(?:valid\[(\d+)\]|data\[(\d+)\])$} $name -> valid_bit data_bit]} {
    set k [expr {$valid_bit ne "" ? $valid_bit : $data_bit / 64}]
    set edge [expr {$k % 2 ? "east" : "west"}]
  } else {
    lappend stray $name
    continue
  }
  dict incr planned $edge
  set box [$bterm getBBox]
  set in_spine [expr {[$box xMin] >= $spine_x1 && [$box xMax] <= $spine_x2}]
  switch $edge {
    bottom { set found [expr {[$box yMin] == [$die yMin] && $in_spine}] }
    top { set found [expr {[$box yMax] == [$die yMax] && $in_spine}] }
    west { set found [expr {[$box xMin] == [$die xMin]}] }
    east { set found [expr {[$box xMax] == [$die xMax]}] }
  }
  if {$found && [$bterm getFirstPinPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    dict incr on_edge $edge
  } else {
    lappend stray $name
  }
}
foreach {edge target} {
  bottom "req_, cpl_, clk, rst_n, scan_ on the spine's bottom edge"
  top "ring_, ring_clk, ring_rst_n on the spine's top edge"
  west "slice_ pins of slices 0, 2, 4, 6 on the west edge"
  east "slice_ pins of slices 1, 3, 5, 7 on the east edge"
} {
  result $target "[dict get $on_edge $edge] of [dict get $planned $edge]" \
    [expr {[dict get $planned $edge] > 0 && [dict get $on_edge $edge] == [dict get $planned $edge]}]
}
result "Every signal port on its planned edge" "[llength $stray] elsewhere or of no group" [expr {![llength $stray]}]
result "Signal ports within M1 to M7" [lsort [dict keys $pin_layers]] \
  [expr {[dict size $pin_layers] && [tcl::mathfunc::max {*}[dict values $pin_layers]] <= 7}]

# Each slice port sits at exactly the height of the obs_ pin it feeds
set pairs 0
set level 0
set worst 0
dict for {k inst} $slices {
  set links [list obs_valid "slice_valid\[$k\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend links "obs_data\[$bit\]" "slice_data\[[expr {64 * $k + $bit}]\]"
  }
  foreach {inner port} $links {
    incr pairs
    set iterm [$inst findITerm $inner]
    if {$iterm eq "NULL" || ![dict exists $bterms $port]} continue
    set inner_box [$iterm getBBox]
    set port_box [[dict get $bterms $port] getBBox]
    set offset [expr {abs(([$inner_box yMin] + [$inner_box yMax]) - ([$port_box yMin] + [$port_box yMax])) / 2.0}]
    set worst [expr {max($worst, $offset)}]
    if {$offset == 0} {
      incr level
    }
  }
}
result "slice_ pins level with their partition's obs_ pins" "$level of $pairs, worst [um $dbu $worst] um off" \
  [expr {$pairs == 8 * 65 && $level == $pairs}]

# The clock enters at the bottom centre of the spine, on the pin period nearest it
set clock_box [[dict get $bterms clk] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ($spine_x1 + $spine_x2) / 2.0)}]
result "clk at the spine's bottom centre (within 0.192 um)" "[um $dbu $clock_offset] um from the centre" \
  [expr {"clk" ni $stray && $clock_offset <= round(0.192 * $dbu)}]

puts [expr {$misses ? "TOP FLOORPLAN CHECK: $misses misses" : "TOP FLOORPLAN CHECK: all targets met"}]
exit [expr {$misses ? 1 : 0}]
