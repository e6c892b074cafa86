foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBS HANDOFF_ODB HANDOFF_SPEF HANDOFF_CONSTRAINTS
    HANDOFF_SDC HANDOFF_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: give $name"
    exit 2
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] handoff_figures.tcl]

# DATABASE AS SIGNED OFF
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The project's constraints of this mode, read as the sign-off reads them on the built tree
set ::clock_tree_built 1
foreach file $::env(HANDOFF_CONSTRAINTS) {
  read_sdc $file
}
set figures [timing_figures]
puts "handoff_sdc: $level $mode $corner [format_figures $figures]"

# REFERENCE ARRIVALS
# A port delay with a reference pin counts from that register's clock arrival, late for -max and early for -min, with
# no reconvergence credit. Input delays add the arrival and output delays subtract it, which leaves each delay counted
# from the ideal clock edge at this corner.
set raw [file rootname $::env(HANDOFF_SDC)].raw
write_sdc $raw
set input [open $raw]
set text [string map [list "\\\n" " "] [read $input]]
close $input

set output [open $::env(HANDOFF_SDC) w]
puts $output "# $level, [dict get {func functional shift {scan shift}} $mode] mode, $corner corner"
puts $output "# Written from the routed database with its extracted parasitics. Every port delay counts from the"
puts $output "# ideal clock edge and holds this corner's mean register clock arrival, so it holds at $corner only."
set started 0
set expanded 0
set references {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line] || [string first -reference_pin $line] < 0} {
    if {[regexp {^current_design } $line]} {
      set started 1
      puts $output $line
      puts $output "set_units -time ps -capacitance fF"
    } elseif {$started} {
      puts $output $line
    }
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
          -> direction delay before pin_name after]} {
    puts "handoff_sdc: could not read this port delay: $line"
    exit 2
  }
  if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $line]} {
    puts "handoff_sdc: a port delay on a falling or latency-included reference cannot be expanded: $line"
    exit 2
  }
  set chosen [array names ::clock_arrival::chosen *,$pin_name]
  set pin [expr {[llength $chosen] ? $::clock_arrival::chosen([lindex $chosen 0]) : [get_pins -quiet $pin_name]}]
  if {[llength $pin] != 1} {
    puts "handoff_sdc: reference pin $pin_name not found"
    exit 2
  }
  set sides [lmap word [regexp -all -inline -- {-(?:max|min)\M} "$before $after"] {string range $word 1 end}]
  if {![llength $sides]} {
    set sides {max min}
  }
  set before [string trim [regsub -all -- {-(max|min)\M} $before ""]]
  set after [string trim [regsub -all -- {-(max|min)\M} $after ""]]
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "handoff_sdc: no clock arrives at reference pin $pin_name"
      exit 2
    }
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    puts $output [format "set_%s_delay %.4f %s -%s %s" $direction $value [regsub -all {\s+} $before " "] $side $after]
    dict set references $pin_name $side $arrival
    incr expanded
  }
}
close $output
file delete $raw

dict for {pin_name sides} $references {
  puts "handoff_sdc: reference $pin_name [dict map {side arrival} $sides {format %.1f $arrival}] ps"
}
puts "handoff_sdc: $expanded port delays expanded"

set output [open $::env(HANDOFF_FIGURES) w]
puts $output $figures
close $output
