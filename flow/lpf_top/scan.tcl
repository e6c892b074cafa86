# SPINE SCAN CHAINS
# The partitions' chains are joined in the RTL. The spine's own flops form two core chains and one ring chain, stitched
# by location. Each chain climbs one half of its flops and comes down the other, so it starts and ends at the scan
# ports on the spine's bottom edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe_height [expr { round(4.0 * $dbu) }]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]

# FLOPS BY CLOCK DOMAIN
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set ring_chain {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 950 "Scan flop [$inst getName] is not placed, so it has no place in a chain."
  }
  set box [$inst getBBox]
  set flop [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
  if { [dict exists $ring_flops [$inst getName]] } {
    lappend ring_chain $flop
  } else {
    lappend core_flops $flop
  }
}

# Core flops west of their median go to chain 8, the rest to chain 9
set core_flops [lsort -integer -index 0 $core_flops]
set half [expr { [llength $core_flops] / 2 }]
set chains [list \
  8 [lrange $core_flops 0 [expr { $half - 1 }]] \
  9 [lrange $core_flops $half end] \
  10 $ring_chain]

# ORDER
# Stripes of alternating direction, bottom to top, or top to bottom when descending
proc stripe_walk { flops stripe_height descending } {
  set order {}
  set flops [lsort -integer -index 1 {*}[expr { $descending ? "-decreasing" : "" }] $flops]
  set stripe {}
  set stripe_index -1
  foreach flop $flops {
    set index [expr { [lindex $flop 1] / $stripe_height }]
    if { $index != $stripe_index && [llength $stripe] } {
      set direction [expr { [llength $order] % 2 ? "-decreasing" : "-increasing" }]
      lappend order [lsort -integer $direction -index 0 $stripe]
      set stripe {}
    }
    set stripe_index $index
    lappend stripe $flop
  }
  if { [llength $stripe] } {
    set direction [expr { [llength $order] % 2 ? "-decreasing" : "-increasing" }]
    lappend order [lsort -integer $direction -index 0 $stripe]
  }
  return [concat {*}$order]
}

# The QN net of a flop, made if the flop had no load yet
proc output_net { block flop } {
  set iterm [$flop findITerm QN]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# STITCH
foreach { port flops } $chains {
  if { [llength $flops] < 2 } {
    utl::error FLW 951 "Chain $port has [llength $flops] flops."
  }
  set flops [lsort -integer -index 0 $flops]
  set half [expr { [llength $flops] / 2 }]
  set order [concat \
    [stripe_walk [lrange $flops 0 [expr { $half - 1 }]] $stripe_height 0] \
    [stripe_walk [lrange $flops $half end] $stripe_height 1]]
  set order [lmap flop $order { lindex $flop 2 }]

  # A chain never ends on a synchronizer's first stage, whose output must feed its second stage alone
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order end] getName]] } {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # The RTL leaves the port unread, so the port buffers skipped it; a buffer beside the port drives the first flop
  set input_bterm [$block findBTerm "scan_in\[$port\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  set pin_box [[lindex [$input_bterm getBPins] 0] getBBox]
  $input_buffer setLocation [$pin_box xMin] [expr { [$pin_box yMin] + $stripe_height }]
  $input_buffer setPlacementStatus PLACED
  [$input_buffer findITerm A] connect [$input_bterm getNet]
  set scan_input [odb::dbNet_create $block "scan_in_net_$port"]
  [$input_buffer findITerm Y] connect $scan_input
  [[lindex $order 0] findITerm SI] connect $scan_input
  for { set k 1 } { $k < [llength $order] } { incr k } {
    [[lindex $order $k] findITerm SI] connect [output_net $block [lindex $order [expr { $k - 1 }]]]
  }

  # The RTL ties the port low; a buffer from the last flop takes the tie's place
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set drivers [lmap iterm [$tie_net getITerms] { $iterm getInst }]
  if { [$tie_net getBTermCount] == 0 && [llength [$tie_net getITerms]] == [llength $drivers] } {
    foreach tie $drivers {
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$tie_net getITerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [output_net $block $last]
  set net [odb::dbNet_create $block "scan_out_net_$port"]
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  utl::report "Scan chain $port: [llength $order] flops, scan_in\[$port\] to scan_out\[$port\], last [$last getName]"
}
