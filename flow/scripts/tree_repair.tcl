# TIMING REPAIR ON THE BUILT TREE
# The constraints are read again with the tree built, so the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LPF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [env_var_exists_and_non_empty TREE_REPORT_TCL] } {
  source $::env(TREE_REPORT_TCL)
}

# Setup repair from here on keeps a margin for the detailed route's wires. It is not set for the floorplan's repair,
# which would swap cells to SLVT before placement.
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

puts "Slack after the repair on the built tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
