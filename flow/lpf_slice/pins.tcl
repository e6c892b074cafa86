# PIN PLACEMENT
# Pins alternate between M4 and M6 on a 0.192 um period, which holds whole numbers of both layers' tracks. MY swaps
# the east and west edges but keeps the vertical order, so this one order serves both columns of the top.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set period [expr {round(0.192 * $dbu)}]
set pin_length 0.2
set edge_margin [expr {round(1.0 * $dbu)}]

# M6 pins keep two track pitches from the power straps
set strap_clearance [expr {round(0.128 * $dbu)}]

set layers {}
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  dict set layers $name [list $layer [lindex [$grid getGridY] 0] [$layer getWidth]]
}

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
if {![llength $straps]} {
  utl::error FLW 920 "No M6 power straps found, and the grid must be built before the pins"
}

# Slot k sits on an M4 track when k is even and on an M6 track when k is odd
proc slot_layer {slot} {
  return [expr {$slot % 2 ? "M6" : "M4"}]
}

proc slot_y {layers slot period} {
  set offset [lindex [dict get $layers [slot_layer $slot]] 1]
  return [expr {$offset + $slot * $period}]
}

proc slot_free {layers straps slot period clearance} {
  if {[slot_layer $slot] ne "M6"} {
    return 1
  }
  set width [lindex [dict get $layers M6] 2]
  set low [expr {[slot_y $layers $slot $period] - $width / 2 - $clearance}]
  set high [expr {[slot_y $layers $slot $period] + $width / 2 + $clearance}]
  foreach strap $straps {
    if {$high > [lindex $strap 0] && $low < [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

# Bits of a bus, or the port itself, from bit 0 up
proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 921 "Port $base not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spread a group evenly between two slots. Consecutive pins take M4 and M6 in turn, and M6 pins skip the straps.
proc place_group {block layers straps period clearance names first last side length} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($last - $first) / ([llength $names] + 1)}]
  set inset [expr {round($length * $dbu / 2)}]
  set x [expr {$side eq "west" ? [$die xMin] + $inset : [$die xMax] - $inset}]
  set slot $first
  set index 0
  foreach name $names {
    incr index
    set slot [expr {max($first + $index * $step, $slot + 1)}]
    if {$slot % 2 != ($index - 1) % 2} {
      incr slot
    }
    while {![slot_free $layers $straps $slot $period $clearance]} {
      incr slot
    }
    if {$slot >= $last} {
      utl::error FLW 922 "[llength $names] pins do not fit between slots $first and $last"
    }
    set width [lindex [dict get $layers [slot_layer $slot]] 2]
    place_pin -pin_name $name -layer [slot_layer $slot] \
      -location [list [expr {double($x) / $dbu}] [expr {double([slot_y $layers $slot $period]) / $dbu}]] \
      -pin_size [list $length [expr {double($width) / $dbu}]] -force_to_die_boundary
  }
}

set lowest [expr {($edge_margin + $period - 1) / $period}]
set highest [expr {([$die dy] - $edge_margin) / $period}]
set middle [expr {round(([$die dy] / 2.0 - [lindex [dict get $layers M4] 1]) / $period / 2) * 2}]

# WEST EDGE
set west [concat [port_bits $block obs_valid] [port_bits $block obs_data]]
place_group $block $layers $straps $period $strap_clearance $west $lowest $highest west $pin_length

# EAST EDGE
# The clock pin sits on the M4 track nearest mid-height, with the inputs from the spine below it and the outputs above
set east_low {}
foreach base {thr_level thr_full cfg_alloc_threshold cfg_enable rst_n scan_en scan_in} {
  lappend east_low {*}[port_bits $block $base]
}
set east_high {}
foreach base {scan_out cand_credit cand_valid cand_data evt_valid evt_useful evt_pid evt_drop} {
  lappend east_high {*}[port_bits $block $base]
}
place_group $block $layers $straps $period $strap_clearance $east_low $lowest $middle east $pin_length
place_group $block $layers $straps $period $strap_clearance [port_bits $block clk] [expr {$middle - 1}] [expr {$middle + 1}] east $pin_length
place_group $block $layers $straps $period $strap_clearance $east_high $middle $highest east $pin_length

# Every signal port must have been placed here
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![string match *FIRM* [$bterm getFirstPinPlacementStatus]] && ![string match *FIXED* [$bterm getFirstPinPlacementStatus]]} {
    utl::error FLW 923 "Port [$bterm getName] has no place in the pin order"
  }
}
