# A view whose input constraint does not match view_derate's rule must stop view_derate. The partition's fast view is
# written as slice_views.tcl writes it, one hold constraint is raised by 1 ps, and view_derate must refuse the file.
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(SLICE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(CASE_DIR)
set view $::env(CASE_DIR)/lpf_slice_fast_raised.lib
write_timing_model -library_name lpf_slice_fast $view

set input [open $view]
set text [read $input]
close $input
if {![regexp -indices {hold_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> figure]} {
  puts "view_derate_bad: no hold constraint found in the view"
  exit 2
}
set value [string range $text {*}$figure]
set text [string replace $text {*}$figure [format %.5f [expr {$value + 1.0}]]]
set output [open $view w]
puts -nonewline $output $text
close $output
puts "view_derate_bad: one hold constraint raised from $value to [expr {$value + 1.0}] ps"

source [file join $::env(LPF_TOP_DIR) view_derate.tcl]
if {[catch {view_derate $view} message]} {
  puts "view_derate_bad: refused as it must: $message"
  exit 0
}
puts "view_derate_bad: view_derate accepted a view that its rule does not give"
exit 1
