# Bad input for the scan shift check: the scan input of one flop in the middle of a chain is cut from its chain.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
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
