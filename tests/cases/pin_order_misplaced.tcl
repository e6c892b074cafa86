# Turn or move one partition instance in a copy of the top's routed database, leaving the top's wires where they are
read_db $::env(CASE_ODB)
set inst [[ord::get_db_block] findInst $::env(CASE_INSTANCE)]
set box [$inst getBBox]
set x [$box xMin]
set y [expr {[$box yMin] + round($::env(CASE_SHIFT_UM) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
$inst setPlacementStatus PLACED
$inst setOrient $::env(CASE_ORIENT)

# The location is the origin, which a mirror moves away from the lower left corner
$inst setLocation $x $y
set moved [$inst getBBox]
$inst setLocation [expr {2 * $x - [$moved xMin]}] [expr {2 * $y - [$moved yMin]}]
$inst setPlacementStatus FIRM
puts "[$inst getName] in [$inst getOrient] at [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
write_db $::env(CASE_OUT)
