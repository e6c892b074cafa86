# PARTITION VIEWS
# One session per corner: with several corners loaded, every view would get the slow clock-to-output. The SDC has no
# set_driving_cell, which write_timing_model would count into every arc.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(SLICE_ODB)

# A routed partition is timed through its own tree with its extracted parasitics, and the port delays count from the
# tree's mean arrival. A placed one is timed with ideal clocks and estimated wires.
set routed [expr {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLICE_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The top's tree drives the clock pin, so no source latency enters the arcs
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/lpf_slice_$corner.lib
write_timing_model -library_name lpf_slice_$corner $view

# ON-CHIP VARIATION IN THE INPUT CHECKS
# write_timing_model leaves out the SDC's derates: each setup and hold constraint at an input is the nominal difference
# of the partition's own data and clock paths. The top derates the view's delay arcs (clock to output) with its own
# derates, but not its constraints, so its hold check at obs_data[61] read 72.9 ps where the derated paths give 82.1.
# Each constraint is therefore taken again from the partition's own paths with the SDC's derates, as the worst slack
# through the input with no input delay and no uncertainty: hold is minus the hold slack, setup the period less the
# setup slack. The same figures taken without derates must first equal the constraints that write_timing_model wrote,
# within 0.01 ps, or the session stops, so that the view is never patched by a rule that does not match it.
source [file join [file dirname [info script]] view_derate.tcl]
view_derate $view
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lpf_slice.lef
}
