# Remove the easternmost M7 mesh stripe, the one that the east edge cuts, from a copy of the top's floorplan database
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set m7 [[$block getTech] findLayer M7]
set east ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && ($east eq "" || [$box xMin] > [[$east getBBox] xMin])} {
    set east $obstruction
  }
}
if {$east eq ""} {
  puts "lpf_top_no_east_stripe: no M7 stripe in [file tail $::env(CASE_ODB)]"
  exit 2
}
puts "Removed the M7 stripe from [[$east getBBox] xMin] to [[$east getBBox] xMax]"
odb::dbObstruction_destroy $east
write_db $::env(CASE_OUT)
