# Usage: make top-report; reports the placed top at the slow corner with the partition's Liberty
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set logic 0
set physical 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    incr physical
    continue
  }
  incr logic
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}
utl::report [format "Spine cells %d (%.1f um2), taps and end caps %d" $logic $area $physical]

# TIMING AT THE SLOW CORNER
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
utl::report [format "Setup at slow: WNS %s ps, TNS %s ps" \
  [sta::format_time [expr { min(0.0, [sta::worst_slack_scene $slow max]) }] 1] \
  [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]]
utl::report [format "Hold at fast: worst slack %s ps" [sta::format_time [sta::worst_slack_scene $fast min] 1]]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}

# SPINE PATHS
# Register to register inside the spine, without the partitions' own arcs
set spine_registers {}
foreach cell [all_registers -cells] {
  if { [get_property $cell ref_name] != "lpf_slice" } {
    lappend spine_registers $cell
  }
}
report_checks -path_delay max -scenes slow -from $spine_registers -to $spine_registers -group_path_count 5 \
  -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -from $spine_registers -to $spine_registers -fields {slew cap fanout}
