# Bad input for the scan shift check at the top: chain 1 is cut between two partitions of the left column, and one
# chain of the spine at a flop in its middle.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set pin [[$block findInst u_slice_2] findITerm "scan_in\[1\]"]
puts "Cut scan_in\[1\] of u_slice_2 from [[$pin getNet] getName]"
$pin disconnect

set cut 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr cut
  if {$cut == 300} {
    set pin [$inst findITerm SI]
    puts "Cut the scan input of [$inst getName] from [[$pin getNet] getName]"
    $pin disconnect
    break
  }
}
write_db $::env(CASE_OUT)
