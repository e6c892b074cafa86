# SCAN CHAIN STITCHING
# Flops are split by height into one band per chain, and each band is walked in stripes that alternate east to west
# and west to east. An even number of stripes ends every chain on the east side again, beside the scan ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Stripes about 4 um tall keep each link between neighbours short
set stripe_height [expr {round(4.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 930 "Scan flop [$inst getName] is not placed, so it has no place in a chain"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 931 "$flop_count scan flops cannot fill $chain_count chains"
}

# Order a band in stripes of alternating direction, starting from the east
proc stripe_order {band stripe_count} {
  set band [lsort -integer -index 1 $band]
  set order {}
  for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set first [expr {$stripe * [llength $band] / $stripe_count}]
    set last [expr {($stripe + 1) * [llength $band] / $stripe_count - 1}]
    set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 0 [lrange $band $first $last]]
  }
  return [lmap flop $order { lindex $flop 2 }]
}

# The QN net of a flop, made if the flop had no load yet
proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# A scan output is driven through its own buffer, in place of the tie cell of the RTL
proc drive_port {block port_name flop buffer_master} {
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  set loads [llength [lsearch -all [lmap iterm [$old_net getITerms] { $iterm isInputSignal }] 1]]
  if {!$loads && ![$old_net getBTermCount]} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }

  foreach mterm [$buffer_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin([$mterm getIoType]) [$mterm getName]
  }
  set index [regsub -all {\D} $port_name {}]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $pin(INPUT)] connect [output_net $block $flop]
  set net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm $pin(OUTPUT)] connect $net
  $bterm connect $net
}

set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]

set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set height [expr {[lindex $band end 1] - [lindex $band 0 1]}]
  set stripe_count [expr {max(2, 2 * round($height / (2.0 * $stripe_height)))}]
  set order [stripe_order $band $stripe_count]

  set scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $order 0] findITerm SI] connect $scan_input
  for {set k 1} {$k < [llength $order]} {incr k} {
    [[lindex $order $k] findITerm SI] connect [output_net $block [lindex $order [expr {$k - 1}]]]
  }
  drive_port $block "scan_out\[$chain\]" [lindex $order end] $buffer_master
  utl::report "Scan chain $chain: [llength $order] flops in $stripe_count stripes, scan_in\[$chain\] to scan_out\[$chain\]"
}

# The new buffers join the supply nets like every other cell
global_connect
