# PLACED TIMING AT THE SLOW CORNER
# Only the SS libraries are read, so every figure here is at SS 0.63 V 100 C. The committed SDC brings the 5% derates
# and the 35 ps setup uncertainty; the SRAM views are typical only, so their figures are estimates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE AND CELLS
set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Outline       %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "Utilization   %.1f%% of the core (cells, taps and macros)" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
puts [format "Cells         %d standard cells without taps, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# SLACK
puts "\nSetup at SS, derated 0.95 and 1.05 (0.90 and 1.10 on the SRAMs), 35 ps uncertainty"
report_wns -digits 1
report_tns -digits 1
puts "Hold before the clock tree (ideal clocks)"
report_worst_slack -min -digits 1

puts "\nWorst endpoints: slack (ps), cells on the path (of them buffers and inverters), startpoint, endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} continue
    dict set instances [get_full_name $inst] [get_property $inst ref_name]
  }
  foreach pin [list $start $end] {
    if {[$pin instance] ne "NULL"} {
      dict unset instances [get_full_name [$pin instance]]
    }
  }
  set buffers [llength [lsearch -all -regexp [dict values $instances] {^(BUF|INV|HB)}]]
  puts [format "%8.1f  %3d (%2d)  %s  ->  %s" [get_property $path_end slack] [dict size $instances] $buffers \
    [get_full_name $start] [get_full_name $end]]
}
