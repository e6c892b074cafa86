# Turn the first tag bank by 90 degrees in a copy of a placed database
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation {*}$location
    puts "Turned [$inst getName] to R90"
    break
  }
}
write_db $::env(CASE_OUT)
