# Usage: make top-report; reports the placed top at the slow corner with the partition's Liberty
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set logic 0
set slvt 0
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
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
utl::report [format "Spine cells %d (%.1f um2), taps and end caps %d" $logic $area $physical]
utl::report [format "SLVT cells %d, %.1f%% of the spine's cells" $slvt [expr { 100.0 * $slvt / $logic }]]

# SLICE PORT BUFFERS
# Buffers of the slice_ ports over a partition column, and the farthest from its pin
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set buffers 0
set outside 0
set farthest 0
foreach bterm [$block getBTerms] {
  if { ![string match slice_* [$bterm getName]] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    incr buffers
    set box [$inst getBBox]
    foreach column $columns {
      if { [$box xMax] > [lindex $column 0] && [$box xMin] < [lindex $column 1] } {
        incr outside
      }
    }
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
    set farthest [expr { max($farthest, $distance) }]
  }
}
utl::report [format "Slice port buffers %d, %d over a partition column, farthest %.2f um from its pin" \
  $buffers $outside [expr { $farthest / double($dbu) }]]

# TIMING AT THE SLOW CORNER
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
utl::report [format "Setup at slow: WNS %s ps, TNS %s ps, worst slack %s ps" \
  [sta::format_time [expr { min(0.0, [sta::worst_slack_scene $slow max]) }] 1] \
  [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] \
  [sta::format_time [sta::worst_slack_scene $slow max] 1]]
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

# PARTITION OUTPUTS INTO THE SPINE
report_checks -path_delay max -scenes slow -through [get_pins {u_slice_*/cand_*}] -group_path_count 5 \
  -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -through [get_pins {u_slice_*/cand_*}] -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -through [get_pins {u_slice_*/evt_*}] -group_path_count 5 \
  -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -through [get_pins {u_slice_*/evt_*}] -fields {slew cap fanout}

# QUOTA LOOP
# In-flight counts and quota flags through the grant back into themselves
set in_flight {}
foreach cell $spine_registers {
  if { [string match u_spine.u_inflight.* [get_full_name $cell]] } {
    lappend in_flight $cell
  }
}
report_checks -path_delay max -scenes slow -from $in_flight -to $in_flight -group_path_count 5 \
  -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -from $in_flight -to $in_flight -fields {slew cap fanout}
