# Turn the right-column partition u_slice_3 to R0 in place, in a copy of the top's floorplan database
read_db $::env(CASE_ODB)
set inst [[ord::get_db_block] findInst u_slice_3]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "Turned [$inst getName] to [$inst getOrient] at $x $y"
write_db $::env(CASE_OUT)
