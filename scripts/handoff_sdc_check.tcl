foreach name {HANDOFF_LEVEL HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc_check: give $name"
    exit 2
  }
}
source [file join [file dirname [info script]] handoff_figures.tcl]
set label "[file tail $::env(HANDOFF_SDC)]:"

# NETLIST, LIBERTY AND PARASITICS ONLY
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLIST) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# Every message while the file is read is a miss: an unmatched object only warns and is then dropped
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} error]
set messages [string trim [sta::redirect_string_end]]
set misses 0
if {$failed} {
  puts "$label read_sdc failed: $error MISS"
  incr misses
}
set lines [expr {$messages eq "" ? {} : [split $messages \n]}]
foreach line [lrange $lines 0 9] {
  puts "$label $line MISS"
}
if {[llength $lines] > 10} {
  puts "$label [expr {[llength $lines] - 10}] more messages MISS"
}
incr misses [llength $lines]
if {$failed || $::env(HANDOFF_FIGURES) eq "-"} {
  puts "$label [expr {$misses ? "MISS ($misses)" : "PASS"}]"
  exit [expr {$misses ? 1 : 0}]
}

# SAME SLACK AS THE PROJECT'S CONSTRAINTS
set input [open $::env(HANDOFF_FIGURES)]
set expected [read $input]
close $input
set figures [timing_figures]
dict for {name slack} $expected {
  if {![dict exists $figures $name]} {
    puts [format "%s %-30s %10.2f ps, none here MISS" $label $name $slack]
    incr misses
    continue
  }
  set found [dict get $figures $name]
  set met [expr {abs($found - $slack) <= 0.01}]
  puts [format "%s %-30s %10.2f ps, %10.2f ps here %s" $label $name $slack $found [expr {$met ? "pass" : "MISS"}]]
  incr misses [expr {!$met}]
}
dict for {name slack} $figures {
  if {![dict exists $expected $name]} {
    puts [format "%s %-30s %10.2f ps here, none before MISS" $label $name $slack]
    incr misses
  }
}
puts "$label [expr {$misses ? "MISS ($misses)" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
