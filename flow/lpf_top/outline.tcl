# PARTITION OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 8 } {
  utl::error FLW 901 "Expected 8 partitions, found [llength $partitions]."
}
set master [[lindex $partitions 0] getMaster]
set slice_width [expr { [$master getWidth] / double($dbu) }]
set slice_height [expr { [$master getHeight] / double($dbu) }]

# ROW PITCH
# The pitch is a multiple of 43.2 um, the least common multiple of the 0.27 um row, the 0.192 um pin period and the
# 5.4 um strap pitch, so that every partition lands on the top's cell rows, M4 and M6 tracks and straps.
set step $::env(ROW_PITCH_STEP)
set row_pitch [expr { ceil($slice_height / $step) * $step }]
set channel [expr { $row_pitch - $slice_height }]
if { $channel > $::env(MAX_CHANNEL) } {
  utl::error FLW 902 [format "Channel of %.3f um exceeds %s um." $channel $::env(MAX_CHANNEL)]
}

# COLUMNS
# Column edges fall on a 1.728 um grid, a whole number of sites and of the M1 to M7 track pitches, as the partition's
# width does. The side margins and the spine are therefore at least their nominal widths.
set column_step 1.728
set margin $::env(SIDE_MARGIN)
set spine $::env(SPINE_WIDTH)
set left_x [expr { ceil($margin / $column_step) * $column_step }]
set right_x [expr { ceil(($left_x + $slice_width + $spine) / $column_step) * $column_step }]

# DIE
set die_width [expr { $right_x + $slice_width + $left_x }]
set die_height [expr { 4 * $row_pitch }]

# CORE
# Row 3 stands on the die's south edge and every row has its channel above it. The partitions then lie at whole
# multiples of the row pitch from the die origin, where the top's rows, tracks and straps start.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]
set core_left [expr { 4 * $site_width }]
set core_sites [expr { int(floor(($die_width - 2 * $core_left) / $site_width)) }]
set core_right [expr { $core_left + $core_sites * $site_width }]
set core_bottom 0.0
set core_top $die_height

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
set ::env(SLICE_ROW_PITCH) $row_pitch
set ::env(SLICE_COLUMN_X) [list $left_x $right_x]
puts [format "Partition %.3f x %.3f um, row pitch %.1f um, channel %.3f um, spine %.3f um" \
  $slice_width $slice_height $row_pitch $channel [expr { $right_x - $left_x - $slice_width }]]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
