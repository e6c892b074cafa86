# FLOW CHECK AFTER GLOBAL PLACEMENT
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set misses {}

# CONSTRAINTS
# The committed SDC is read again with every STA warning counted as a miss, so a query that matches nothing fails here
# rather than vanishing from the copy that the flow writes.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  upvar #0 misses misses
  lappend misses "SDC: STA-$id $message"
  ::sta::sta_warn_plain $id $message
}
foreach sdc $::env(CHECK_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    lappend misses "SDC: $sdc does not read: $message"
  }
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend misses "Timing: [lindex $problem 0] [lrange $problem 1 5]"
}

# MACROS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend misses "Macro $name is not placed"
    continue
  }
  if {[$macro getOrient] ni {R0 MY}} {
    lappend misses "Macro $name is turned to [$macro getOrient], and only R0 and MY keep its pins on a side"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "Macro $name lies partly outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend misses "Macro $name is off the site grid"
  }

  # Signal pins must sit on their layer's routing tracks
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {$centre ni $tracks} {
      lappend misses "Macro $name pin [[$iterm getMTerm] getName] lies off the [$layer getName] tracks"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend misses "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend misses "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    lappend misses "Supply net $net is not one connected grid"
  }
}

# RESULT
foreach miss $misses {
  puts "FLOW CHECK MISS: $miss"
}
if {[llength $misses]} {
  utl::error FLW 940 "Flow check after global placement: [llength $misses] misses"
}
utl::report "Flow check after global placement: constraints, [llength $macros] macros and every supply pin pass"
