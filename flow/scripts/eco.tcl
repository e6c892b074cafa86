# POST-ROUTE ECO
# Runs in the fill-cell stage's PRE hook on the routed database. Timing is read on extracted parasitics, each corner
# with its own copy. Where setup or hold misses its margin, eco_repair.tcl repairs and routes in a session of its own,
# places the fillers and writes this stage's database, and this session ends. A repair session that fails leaves the
# routed database as it was, with a warning, so that sign-off judges it.
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_eco.spef
file delete $::env(DESIGN_NAME).totCap
set misses {}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_2_route_eco.spef
}
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  utl::report [format "ECO check: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if { $setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) } {
    lappend misses $corner
  }
}
if { ![llength $misses] } {
  utl::report "ECO: setup and hold meet their margins ($::env(ECO_SETUP_MARGIN) and $::env(ECO_HOLD_MARGIN) ps), nothing to repair"
  return
}

# REPAIR SESSION
utl::report "ECO: margins missed at [join $misses {, }], repairing in a session of its own"
set log $::env(LOG_DIR)/5_3_eco_repair.log
file delete $results/5_3_fillcell.odb
set status [catch { exec openroad -no_init -no_splash -threads [thread_count] -exit \
  [file join [file dirname [info script]] eco_repair.tcl] >& $log } message]
if { !$status && [file exists $results/5_3_fillcell.odb] } {
  utl::report "ECO: repaired and routed, see [file tail $log]"
  catch { puts [exec grep -E "^ECO " $log] }
  exit 0
}
utl::warn FLW 961 "ECO repair session failed ([lindex [split $message "\n"] end]); the routed database goes on unrepaired"
