# POST-ROUTE ECO
# Runs in the fill-cell stage's PRE hook on the routed database. eco_repair.tcl extracts it and reads timing on the
# parasitics in sessions of its own, since extraction rewrites the wires of the database it runs on, and the GDS
# written from such a database lost wires. Where setup or hold misses its margin, the second session repairs, routes,
# places the fillers and writes this stage's database, and this session ends. Where nothing misses, or the repair session fails, this session
# goes on with the routed database as it was; a failure is reported with a warning, for sign-off to judge.
set results $::env(RESULTS_DIR)
set log $::env(LOG_DIR)/5_3_eco.log
file delete $results/5_3_fillcell.odb
set script [file join [file dirname [info script]] eco_repair.tcl]
set status [catch {
  exec env ECO_STEP=extract openroad -no_init -no_splash -threads [thread_count] -exit $script >& $::env(LOG_DIR)/5_3_eco_extract.log
  exec env ECO_STEP=repair openroad -no_init -no_splash -threads [thread_count] -exit $script >& $log
} message]
catch { puts [exec grep -E "^ECO" $log] }
if { !$status && [file exists $results/5_3_fillcell.odb] } {
  utl::report "ECO: repaired and routed, see [file tail $log]"
  exit 0
}
if { $status || [catch { exec grep -q "^ECO: nothing to repair" $log }] } {
  utl::warn FLW 961 "ECO session failed ([lindex [split $message "\n"] end]); the routed database goes on unrepaired"
}
