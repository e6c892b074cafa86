# MACRO PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]

# Pin-side channels, all at least 6 um wide
set west_channel [expr {round(8.64 * $dbu)}]
set middle_channel [expr {round(8.1 * $dbu)}]
set east_channel [expr {round(8.1 * $dbu)}]

# Cells stay a row halo away from every pin side, so the M4 stubs keep their escape routes. The rows end there, and a
# placement blockage of the same depth keeps global placement out too.
set pin_keepout [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Flush with the south core edge. R0 has its pins on the west side and MY on the east side.
proc place_on_south_edge {block inst left orient keepout} {
  set core [$block getCoreArea]
  $inst setOrient $orient
  $inst setLocation $left [$core yMin]
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  if {$orient eq "R0"} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
  } else {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]
  }

  set dbu [$block getDbUnitsPerMicron]
  utl::report [format "Macro %s (%s) %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Find the macros by master
set register_files {}
set tag_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend register_files [list [$inst getName] $inst] }
    fakeram7_256x32 { lappend tag_banks [list [$inst getName] $inst] }
  }
}
if {[llength $register_files] != 1 || [llength $tag_banks] != 4} {
  utl::error FLW 902 "Expected one fakeregfile_128x64 and four fakeram7_256x32, found [llength $register_files] and [llength $tag_banks]"
}
set register_file [lindex $register_files 0 1]
set tag_banks [lmap entry [lsort -dictionary -index 0 $tag_banks] { lindex $entry 1 }]

# Stride table near the west edge, its pins facing the slice ports
place_on_south_edge $block $register_file [expr {[$core xMin] + $west_channel}] R0 $pin_keepout

# Tag banks in two back-to-back pairs in the east half, one pair for each half of the tracking tags
set bank_width [expr {(([[[lindex $tag_banks 0] getMaster] getWidth] + $site - 1) / $site) * $site}]
set pair_east [expr {[$core xMax] - $east_channel - 2 * $bank_width}]
set pair_east [expr {[$core xMin] + (($pair_east - [$core xMin]) / $site) * $site}]
set pair_west [expr {$pair_east - $middle_channel - 2 * $bank_width}]
place_on_south_edge $block [lindex $tag_banks 0] $pair_west R0 $pin_keepout
place_on_south_edge $block [lindex $tag_banks 1] [expr {$pair_west + $bank_width}] MY $pin_keepout
place_on_south_edge $block [lindex $tag_banks 2] $pair_east R0 $pin_keepout
place_on_south_edge $block [lindex $tag_banks 3] [expr {$pair_east + $bank_width}] MY $pin_keepout
