# Usage: openroad -gui -exit flow/lpf_top/congestion.tcl, with CONGESTION_ODB and CONGESTION_DIR set
# (QT_QPA_PLATFORM=offscreen without a display)
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [file normalize $::env(CONGESTION_DIR)]
file mkdir $out

# SPINE CROSSING
# Nets with pins both above and below the horizontal cut just above row 3. These are the wires that must rise through
# the spine between rows 0 to 2 and the grant logic at its bottom.
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend rows [[$inst getBBox] yMax]
  }
}
set cut [lindex [lsort -integer $rows] 0]
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set low 0
  set high 0
  foreach iterm [$net getITerms] {
    set y [lindex [$iterm getAvgXY] 2]
    if { $y < $cut } { set low 1 } else { set high 1 }
  }
  foreach bterm [$net getBTerms] {
    set y [lindex [$bterm getFirstPinLocation] 2]
    if { $y < $cut } { set low 1 } else { set high 1 }
  }
  if { $low && $high } {
    incr crossing
  }
}
utl::report [format "Nets across the cut at %.3f um above row 3: %d" [expr { double($cut) / $dbu }] $crossing]

# GLOBAL ROUTE
# The same layers and derating as the flow's global route, on the placed design
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt
report_wire_length -net * -global_route -summary

# PICTURE
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [$block getDieArea]
save_image -resolution 0.25 -area [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
  $out/congestion.png
gui::dump_heatmap Routing $out/congestion.csv
