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
# M7 straps stand in the gaps between the mesh's M7 stripes, VDD and VSS in alternate gaps every second stripe
# period, and each carries an M9 strap above it so that V6 to V8 form stacks.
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
set period [expr { [lindex $stripes 1 0] - [lindex $stripes 0 0] }]
set first_gap [expr { ([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2.0 }]
set m7_width 0.544
set m9_width 1.6
set column_pitch [expr { 4 * $period / double($dbu) }]
set column_offset [expr { ($first_gap - [$core xMin]) / double($dbu) }]

# STANDARD CELL GRID
# The spine and the side margins get the partition's own grid; M1 to M6 stop at the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with $first
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.544
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset

# UPPER GRID
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr { $column_pitch / 2 - $m7_width }] \
  -pitch $column_pitch -offset $column_offset
add_pdn_stripe -grid core -layer M8 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $column_pitch / 2 - $m9_width }] \
  -pitch $column_pitch -offset $column_offset

# VIAS
# V6 and V8 arrays get wider cut pitches than pdngen's default, which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION PINS
# The M7 straps land on the partitions' M6 straps where they cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list [[$partition getMaster] getName]] \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
