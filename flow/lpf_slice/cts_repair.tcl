# SRAM CLOCK PINS ON THE REGISTER TREE
set block [ord::get_db_block]

# Leaves of the register tree are nets that a tree buffer drives and that reach flop clock pins. Branches behind the
# clock gates are left out, so the SRAMs stay on the free-running clock as in the netlist.
proc register_tree_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves {*}[register_tree_leaves [$output getNet]]
      }
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}

set clock_net [[$block findBTerm clk] getNet]
set leaf_buffers {}
foreach net [register_tree_leaves $clock_net] {
  if {$net ne $clock_net} {
    lappend leaf_buffers [[$net getFirstOutput] getInst]
  }
}
if {![llength $leaf_buffers]} {
  utl::error FLW 951 "The clock tree has no buffered leaf that reaches a flop"
}

# Each SRAM gets a buffer of its own, fed from the same net as the nearest leaf buffer, so it is clocked at the leaf
# level of the flops around it without loading their leaf. The buffer starts just outside the pin-side keep-out.
set sram_pins {}
foreach iterm $::sram_clock_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set index 0
dict for {sram iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest [lindex [lsort -integer -index 0 [lmap buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $buffer
  }]] 0 1]
  set feed [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # R0 has its pins on the west side and MY on the east side
  set box [$sram getBBox]
  set offset [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - $offset - [[$nearest getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "SRAM %s on buffer %s, fed from %s beside leaf buffer %s" [$sram getName] [$buffer getName] \
    [$feed getName] [$nearest getName]]
  incr index
}
global_connect

source [file join [file dirname [info script]] .. scripts tree_repair.tcl]
