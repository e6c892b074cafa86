if {![info exists ::env(CHECK_ODB)]} {
  puts "check_vt_share: give CHECK_ODB, a database with the kit's LEFs in it"
  exit 2
}

# SLVT SHARE
# Logic cells only: taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER), SRAMs and partitions are not
# counted
set limit 0.25
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set cells 0
set slvt 0
set counts {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [string match lpf_* [$master getName]]} {
    dict incr partitions [$master getName]
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    puts "check_vt_share: cell [$master getName] of [$inst getName] has no threshold voltage in its name"
    exit 2
  }
  dict incr counts $flavour
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {!$cells} {
  puts "check_vt_share: no standard cells in $::env(CHECK_ODB)"
  exit 2
}

set share [expr {double($slvt) / $cells}]
dict for {name count} $partitions {
  puts "Standard cells of [$block getName] alone. The $count $name instances are counted in the partition's own check."
}
dict for {flavour count} $counts {
  puts [format "%-6s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-48s %-40s %s" "SLVT at most [expr {round($limit * 100)}]% of cells" \
  [format "%d of %d, %.1f%%" $slvt $cells [expr {100 * $share}]] [expr {$share <= $limit ? "pass" : "MISS"}]]
exit [expr {$share <= $limit ? 0 : 1}]
