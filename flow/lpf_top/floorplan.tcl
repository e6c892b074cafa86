set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set row_pitch $::env(SLICE_ROW_PITCH)
lassign $::env(SLICE_COLUMN_X) left_x right_x

# PARTITIONS
# Slice 2r sits left (R0) and slice 2r+1 right (MY) in row r, row 0 at the top. MY keeps the pin order top to bottom,
# so both columns present their spine-side pins to the spine.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    if { ![regexp {u_slice_(\d)$} [$inst getName] -> k] } {
      utl::error FLW 911 "Partition [$inst getName] is not named u_slice_<k>."
    }
    dict set slices $k $inst
  }
}
set slice_width [expr { [[[dict get $slices 0] getMaster] getWidth] / double($dbu) }]
set slice_height [expr { [[[dict get $slices 0] getMaster] getHeight] / double($dbu) }]

foreach k [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $k]
  set row [expr { $k / 2 }]
  set y [expr { (3 - $row) * $row_pitch }]
  if { $k % 2 == 0 } {
    place_macro -macro_name [$inst getName] -location [list $left_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# ROWS
# Cell rows are kept only in the side margins and the spine, a halo away from the partition columns, so the channels
# between partitions carry wires only. The rows on the die's north and south edges are left out, since their outer
# rails would lie half outside the die.
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set columns [list [list [expr { round($left_x * $dbu) }] [expr { round(($left_x + $slice_width) * $dbu) }]] \
  [list [expr { round($right_x * $dbu) }] [expr { round(($right_x + $slice_width) * $dbu) }]]]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set x [lindex $origin 0]
  set y [lindex $origin 1]
  set orient [$row getOrient]
  set row_end [expr { $x + [$row getSiteCount] * $site_width }]
  set name [$row getName]
  odb::dbRow_destroy $row
  if { $y == [$die yMin] || $y + [$site getHeight] == [$die yMax] } {
    continue
  }
  set spans {}
  foreach column $columns {
    lappend spans [list $x [expr { [lindex $column 0] - $halo }]]
    set x [expr { [lindex $column 1] + $halo }]
    set x [expr { $x + ($site_width - ($x - [lindex $origin 0]) % $site_width) % $site_width }]
  }
  lappend spans [list $x $row_end]
  set part 0
  foreach span $spans {
    set sites [expr { ([lindex $span 1] - [lindex $span 0]) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$part $site [lindex $span 0] $y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}

# CLUSTER MESH
# A third of the M7 tracks, in stripes of MESH_TRACKS in every MESH_PERIOD, belong to the chip's mesh over the die.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_x [$m7_grid getGridX]
set m7_pitch [expr { [lindex $m7_x 1] - [lindex $m7_x 0] }]
# The pattern runs on from the west edge: a stripe that the east edge cuts is reserved as far as the die reaches.
for { set i 0 } { $i < [llength $m7_x] } { incr i $::env(MESH_PERIOD) } {
  set last [expr { min($i + $::env(MESH_TRACKS), [llength $m7_x]) - 1 }]
  set x1 [expr { max([$die xMin], [lindex $m7_x $i] - $m7_pitch / 2) }]
  set x2 [expr { min([$die xMax], [lindex $m7_x $last] + $m7_pitch / 2) }]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
}

# SLICE PINS
# Each slice port lies on the die edge of its partition's column, level with the partition pin it feeds and on the
# same layer, so the margin holds a straight wire with its port buffer.
proc pin_layer { iterm } {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
        return [$layer getName]
      }
    }
  }
  utl::error FLW 912 "Pin [$iterm getName] has no routing shape."
}

set pin_length 0.240
foreach k [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $k]
  set edge_x [expr { $k % 2 == 0 ? $pin_length / 2 : $die_width - $pin_length / 2 }]
  set pairs [list obs_valid slice_valid\[$k\]]
  for { set i 0 } { $i < 64 } { incr i } {
    lappend pairs obs_data\[$i\] slice_data\[[expr { 64 * $k + $i }]\]
  }
  foreach { inner port } $pairs {
    set iterm [$inst findITerm $inner]
    set layer [pin_layer $iterm]
    set rect [$iterm getBBox]
    set y [expr { ([$rect yMin] + [$rect yMax]) / 2.0 / $dbu }]
    set height [expr { [$rect dy] / double($dbu) }]
    place_pin -pin_name $port -layer $layer -location [list $edge_x $y] -pin_size [list $pin_length $height]
  }
}

# SPINE PINS
# Bottom edge: request and completion ports, clock, reset and scan, with clk at the spine's centre. Top edge: the ring.
# Pins sit on M5 every fourth track, 0.192 um apart.
proc spine_pins { names edge_y centre length } {
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set grid [[ord::get_db_block] findTrackGrid $m5]
  set origin [lindex [$grid getGridX] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr { 4 * ([lindex [$grid getGridX] 1] - $origin) }]
  set centre_track [expr { $origin + round(($centre * $dbu - $origin) / $step) * $step }]
  set first [expr { $centre_track - ([llength $names] / 2) * $step }]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr { $first / double($dbu) }] $edge_y] \
      -pin_size [list 0.024 $length]
    set first [expr { $first + $step }]
  }
}

proc bits { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names $name\[$i\]
  }
  return $names
}

set spine_centre [expr { ($left_x + $slice_width + $right_x) / 2.0 }]
set bottom_pins [concat \
  [bits scan_in 11] scan_en \
  req_valid\[0\] req_ready\[0\] [bits req_data 48] \
  cpl_valid\[0\] [lrange [bits cpl_pid 8] 0 3] \
  clk rst_n \
  cpl_valid\[1\] [lrange [bits cpl_pid 8] 4 7] \
  req_valid\[1\] req_ready\[1\] [lrange [bits req_data 96] 48 95] \
  [bits scan_out 11]]
spine_pins $bottom_pins [expr { $pin_length / 2 }] $spine_centre $pin_length

set top_pins [concat \
  ring_in_valid [bits ring_in_data 8] ring_id\[0\] ring_id\[1\] \
  ring_clk ring_rst_n \
  ring_id\[2\] ring_id\[3\] ring_out_valid [bits ring_out_data 8]]
spine_pins $top_pins [expr { $die_height - $pin_length / 2 }] $spine_centre $pin_length

# Every signal port must have its place here, since the flow's pin placer does not run
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    utl::error FLW 913 "Port [$bterm getName] has no place on the die edge."
  }
}
