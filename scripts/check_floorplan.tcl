if {![info exists ::env(CHECK_ODB)] || ![info exists ::env(CHECK_SETTINGS)]} {
  puts "check_floorplan: give CHECK_ODB (the placed database) and CHECK_SETTINGS (settings files, later ones override)"
  exit 2
}

set misses 0

proc result {target measured pass} {
  global misses
  puts [format "%-48s %-40s %s" $target $measured [expr {$pass ? "pass" : "MISS"}]]
  if {!$pass} {
    incr misses
  }
}

proc um {dbu value} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

# SETTINGS
set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
foreach key {SLICE_UTILIZATION SLICE_ASPECT SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    puts "check_floorplan: setting $key not found in $::env(CHECK_SETTINGS)"
    exit 2
  }
}

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

puts [format "%-48s %-40s %s" Target Measured Result]

# OUTLINE
set width [$die dx]
set height [$die dy]
set aspect [expr {double($width) / $height}]
result "Outline about 3:2 wide (1.4 to 1.6)" "[um $dbu $width] x [um $dbu $height] um, [format %.3f $aspect]" \
  [expr {abs($aspect - [dict get $settings SLICE_ASPECT]) <= 0.1}]
result "Height in whole 0.27 um rows" "[expr {double($height) / $row_height}] rows" [expr {$height % $row_height == 0}]
result "Height 76.4 to 86.4 um (86.4 um row pitch)" "[um $dbu $height] um" \
  [expr {$height >= round(76.4 * $dbu) && $height <= round(86.4 * $dbu)}]
result "Core over the full width" "[um $dbu [$core xMin]] to [um $dbu [$core xMax]] um" \
  [expr {[$core xMin] == [$die xMin] && [$core xMax] == [$die xMax]}]
result "Core bottom on a row and an M4 pitch" "[um $dbu [$core yMin]] um" \
  [expr {([$core yMin] - [$die yMin]) % $row_height == 0 && ([$core yMin] - [$die yMin]) % round(0.048 * $dbu) == 0}]
result "Core in whole rows" "[expr {double([$core dy]) / $row_height}] rows" [expr {[$core dy] % $row_height == 0}]

# UTILIZATION
# The target holds for the routed partition to 1 point. A placed one lacks the tree and the later repair, so it is
# held to 2 points. Filler and decap cells of a routed database are left out.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tolerance [expr {$routed ? 1 : 2}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
set target [dict get $settings SLICE_UTILIZATION]
result "Utilization [expr {round($target * 100)}]% +-$tolerance points ([expr {$routed ? "routed" : "placed"}])" \
  [format "%.1f%% of the core (cells, taps, macros)" [expr {$utilization * 100}]] \
  [expr {abs($utilization - $target) <= $tolerance / 100.0 + 1e-9}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result "Macros: one fakeregfile_128x64, four fakeram7_256x32" [lsort [lmap macro $macros { [$macro getMaster] getName }]] \
  [expr {[lsort [lmap macro $macros { [$macro getMaster] getName }]] eq [lsort [list fakeregfile_128x64 {*}[lrepeat 4 fakeram7_256x32]]]}]

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  result "$name orientation R0 or MY" $orient [expr {$orient in {R0 MY}}]
  result "$name flush with the south core edge" "y [um $dbu [expr {[$box yMin] - [$core yMin]}]] um" [expr {[$box yMin] == [$core yMin]}]

  # Pins are on the west edge in R0 and the east edge in MY; the channel runs to the next macro or the core edge
  if {$orient eq "R0"} {
    set channel [expr {[$box xMin] - [$core xMin]}]
  } else {
    set channel [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $macro || [$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    if {$orient eq "R0" && [$obox xMax] <= [$box xMin]} {
      set channel [expr {min($channel, [$box xMin] - [$obox xMax])}]
    }
    if {$orient eq "MY" && [$obox xMin] >= [$box xMax]} {
      set channel [expr {min($channel, [$obox xMin] - [$box xMax])}]
    }
  }
  result "$name pin-side channel at least 6 um" "[um $dbu $channel] um" [expr {$channel >= round(6.0 * $dbu)}]

  # A placement blockage at least 2 um deep covers the whole pin side
  set keepout 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox yMin] > [$box yMin] || [$bbox yMax] < [$box yMax]} continue
    if {$orient eq "R0" && [$bbox xMax] == [$box xMin]} {
      set keepout [expr {max($keepout, [$bbox getDX])}]
    }
    if {$orient eq "MY" && [$bbox xMin] == [$box xMax]} {
      set keepout [expr {max($keepout, [$bbox getDX])}]
    }
  }
  result "$name pin-side keep-out at least 2 um" "[um $dbu $keepout] um" [expr {$keepout >= round(2.0 * $dbu)}]
}

# PINS
set period [expr {round(0.192 * $dbu)}]
set pin_side {}
set off_period {}
set layers {}
set pin_y {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin [lindex [$bterm getBPins] 0]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  dict lappend layers [$layer getName] $name
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict set pin_side $name $side
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pin_y $name $centre
  set first_track [lindex [[$block findTrackGrid $layer] getGridY] 0]
  if {($centre - $first_track) % $period} {
    lappend off_period $name
  }
}
set counts {west 0 east 0 elsewhere 0}
set west_ok 1
set east_ok 1
dict for {name side} $pin_side {
  dict incr counts [expr {$side in {west east} ? $side : "elsewhere"}]
  if {[string match obs_* $name] && $side ne "west"} {
    set west_ok 0
  }
  if {[regexp {^(clk|rst_n|cand_|evt_|thr_|cfg_|scan_)} $name] && $side ne "east"} {
    set east_ok 0
  }
}
result "Slice-side pins (obs_*) on the west edge" "[dict get $counts west] on west" $west_ok
result "Spine-side, clk, rst_n and scan pins on the east edge" "[dict get $counts east] on east" $east_ok
result "No pins on the north or south edge" "[dict get $counts elsewhere] elsewhere" [expr {![dict get $counts elsewhere]}]
result "Pin layers M4 and M6 only" [lsort [dict keys $layers]] [expr {[llength [dict keys $layers]] && [lsort [dict keys $layers]] in {M4 M6 {M4 M6}}}]
result "Pins on the 0.192 um period of their tracks" "[llength $off_period] off the period" [expr {![llength $off_period]}]

set in_order 1
for {set bit 1} {$bit < 64} {incr bit} {
  if {[dict get $pin_y "obs_data\[$bit\]"] <= [dict get $pin_y "obs_data\[[expr {$bit - 1}]\]"]} {
    set in_order 0
  }
}
result "obs_data in bit order, bit 0 lowest" [expr {$in_order ? "ascending" : "out of order"}] $in_order
set clock_offset [expr {abs([dict get $pin_y clk] - $height / 2.0)}]
result "clk at mid-height (within 0.192 um)" "[um $dbu $clock_offset] um from mid-height" [expr {$clock_offset <= $period}]

# POWER PINS
set straps {}
foreach bpin [[$block findBTerm VDD] getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend straps [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]
set strap_pitch [expr {round(5.4 * $dbu)}]
set pair_centre [expr {round(2.7 * $dbu) + round(0.192 * $dbu)}]
set aligned [expr {[llength $straps] > 1}]
foreach strap $straps {
  if {($strap - $pair_centre) % $strap_pitch} {
    set aligned 0
  }
}
result "VDD pins are M6 straps at 2.892 + 5.4k um" "[llength $straps] straps, first at [um $dbu [lindex $straps 0]] um" $aligned

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and inverters to scan flop SI pins and on to its scan output
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_stage [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_count [dict get $settings SCAN_CHAINS]
set on_chain {}
set lengths {}
set chains_ok 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    set chains_ok 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set stages [next_stage $net]
    set flops [lsearch -all -inline -index 0 $stages flop]
    set ports [lsearch -all -inline -index 0 $stages port]
    if {[llength $flops] == 1 && ![llength $ports]} {
      set flop [lindex $flops 0 1]
      if {[dict exists $on_chain [$flop getName]]} {
        set end "loop"
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {![llength $flops] && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      set end "branch"
      break
    }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    set chains_ok 0
  }
  result "Chain $chain: scan_in\[$chain\] to scan_out\[$chain\]" "$length flops, ends at [expr {$end eq "" ? "nothing" : $end}]" \
    [expr {$end eq "scan_out\[$chain\]"}]
}
result "$chain_count chains" "[llength $lengths] traced" [expr {[llength $lengths] == $chain_count && $chains_ok}]
result "Every scan flop on one chain" "[dict size $on_chain] of $scan_flops" [expr {$scan_flops > 0 && [dict size $on_chain] == $scan_flops}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result "Balanced chains (lengths within 1)" [join $lengths " "] [expr {$spread >= 0 && $spread <= 1}]

# ROUTING LAYERS
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
result "Signal routing within M1 to M6" "$low to $high" [expr {$low in {M1 M2} && $high eq "M6"}]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        lappend above [$net getName]
      }
    }
  }
}
result "No supply metal above M6" "[llength [lsort -unique $above]] nets above" [expr {![llength $above]}]

puts [expr {$misses ? "FLOORPLAN CHECK: $misses misses" : "FLOORPLAN CHECK: all targets met"}]
exit [expr {$misses ? 1 : 0}]
