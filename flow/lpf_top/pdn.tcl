# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_pitch 5.4

# PARTITION STRAPS
# The partitions' power pins are their M6 straps. The top's M6 and M8 straps take the same place, width and spacing,
# so M8 runs directly over every partition strap and the spine's M6 continues it.
set partition ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set partition $inst
    break
  }
}
set vdd_boxes {}
set vss_boxes {}
foreach iterm [$partition getITerms] {
  set type [[$iterm getMTerm] getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] != "M6" } {
        continue
      }
      if { $type == "POWER" } {
        lappend vdd_boxes [list [$box yMin] [$box yMax]]
      } else {
        lappend vss_boxes [list [$box yMin] [$box yMax]]
      }
    }
  }
}
if { ![llength $vdd_boxes] || ![llength $vss_boxes] } {
  utl::error FLW 941 "[[$partition getMaster] getName] has no M6 power straps."
}
set vdd_low [lindex [lsort -integer -index 0 $vdd_boxes] 0]
set vss_low [lindex [lsort -integer -index 0 $vss_boxes] 0]
if { [lindex $vdd_low 0] < [lindex $vss_low 0] } {
  set first POWER
  lassign [list $vdd_low $vss_low] lower upper
} else {
  set first GROUND
  lassign [list $vss_low $vdd_low] lower upper
}
set m6_width [expr { ([lindex $lower 1] - [lindex $lower 0]) / double($dbu) }]
set m6_spacing [expr { ([lindex $upper 0] - [lindex $lower 1]) / double($dbu) }]
if { $m6_spacing < 0 || 2 * $m6_width + $m6_spacing > $strap_pitch } {
  utl::error FLW 942 "The partition's lowest M6 power and ground straps do not form one pair of the strap pitch."
}

# Strap offsets count to the centre of the first strap of a pair
set partition_y [lindex [$partition getLocation] 1]
set centre [expr { ($partition_y + ([lindex $lower 0] + [lindex $lower 1]) / 2.0 - [$core yMin]) / $dbu }]
set m6_offset [expr { fmod($centre, $strap_pitch) }]

# MESH GAPS
# The mesh period is taken between two unclipped stripes, since the first one is cut at the die edge. Every gap then
# carries an M7 and M9 column, VDD and VSS alternately, so that any bump covers an M9 strap of its own net. Over the
# spine the M7 columns come in pairs with a pair of gaps left free between them, so that the spine keeps its tracks.
# Over the partitions, whose grids replace the core grid's M7, there is one in every gap. M9 runs in every gap.
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
if { [llength $stripes] < 3 } {
  utl::error FLW 943 "The M7 mesh stripes are missing; the floorplan must reserve them first."
}
set period [expr { [lindex $stripes 2 0] - [lindex $stripes 1 0] }]
set first_gap [expr { ([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2.0 }]
set gap_pitch [expr { $period / double($dbu) }]
set m7_width 0.544
set m8_width 1.6
set m9_width 1.6
set column_offset [expr { ($first_gap - [$core xMin]) / double($dbu) }]

# STANDARD CELL GRID
# The spine and the side margins get the partition's own grid; M1 to M6 stop at the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with $first
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.544
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset

# UPPER GRID
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr { $gap_pitch - $m7_width }] \
  -pitch [expr { 4 * $gap_pitch }] -offset $column_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr { $strap_pitch / 2 - $m8_width }] -pitch $strap_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $gap_pitch - $m9_width }] \
  -pitch [expr { 2 * $gap_pitch }] -offset $column_offset

# VIAS
# V6 and V8 arrays get wider cut pitches than pdngen's default, which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION PINS
# The M7 straps land on the partitions' M6 straps where they cross. Each column of partitions has a grid of its own,
# since an instance grid counts its offsets from the instance's edge.
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    dict lappend columns [[$inst getBBox] xMin] [$inst getName]
  }
}
set index 0
dict for {x_min names} $columns {
  set edge [expr { ($x_min - [$core xMin]) / double($dbu) }]
  set gap [expr { int(ceil(($edge - $column_offset + $m7_width / 2) / $gap_pitch)) }]
  set offset [expr { $column_offset + $gap * $gap_pitch - $edge }]
  set starts_with [expr { $gap % 2 == 0 ? $first : ($first == "POWER" ? "GROUND" : "POWER") }]
  set grid partitions_$index
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $names -halo {0 0 0 0} -starts_with $starts_with
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr { $gap_pitch - $m7_width }] \
    -pitch [expr { 2 * $gap_pitch }] -offset $offset
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
  incr index
}
