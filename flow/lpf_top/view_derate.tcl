# ON-CHIP VARIATION IN A TIMING VIEW'S INPUT CHECKS
# view_derate rewrites the setup and hold constraints of a Liberty view that write_timing_model has just written in
# this session, so that they carry the derates of the SDC read here. Ports other than the clock are timed from an input
# delay of 0 on the ideal edge, with no uncertainty and no output delays, so that the worst slack through a port and
# transition is that of the checks inside the partition. The constraint of a transition at a port is:
#   hold_rising  = - (worst hold slack)
#   setup_rising = period - (worst setup slack)
# The rule is first checked against the file with every derate set to 1, where it must give write_timing_model's own
# figures within 0.01 ps; every constraint is then written again from the derated slacks. A constraint that the rule
# does not give, a table that is not a scalar, or a timing type other than these two on an input stops the session.

proc view_derate_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    foreach rf {rise fall} {
      foreach {type property} {hold_rising slack_min setup_rising slack_max} {
        set slack [get_property [get_ports $port] ${property}_$rf]
        if {$slack eq "" || abs($slack) > 1e20} {
          continue
        }
        dict set slacks $port $type $rf $slack
      }
    }
  }
  return $slacks
}

proc view_derate_value {slacks port type rf period} {
  if {![dict exists $slacks $port $type $rf]} {
    return ""
  }
  set slack [dict get $slacks $port $type $rf]
  return [expr {$type eq "hold_rising" ? -$slack : $period - $slack}]
}

proc view_derate {view} {
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "view_derate: one clock expected, found [llength $clocks]"
  }
  set period [get_property $clocks period]
  set clock_ports [lmap pin [get_property $clocks sources] {get_full_name $pin}]
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend ports $name
    }
  }
  set_input_delay 0 -clock $clocks [get_ports $ports]
  unset_output_delay [all_outputs]
  set_clock_uncertainty 0 $clocks
  set derated [view_derate_slacks $ports]

  # The same slacks with no derate, which must give the figures of write_timing_model
  set srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_256x32}]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  if {[llength $srams]} {
    set_timing_derate -early 1.0 -cell_delay $srams
    set_timing_derate -late 1.0 -cell_delay $srams
  }
  set nominal [view_derate_slacks $ports]

  set input [open $view]
  set lines [split [read $input] "\n"]
  close $input
  set pin ""
  set type ""
  set rf ""
  set checked 0
  set worst_gap 0.0
  set largest 0.0
  set largest_at ""
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> name]} {
      set type $name
      if {$pin in $ports && $type ni {hold_rising setup_rising}} {
        error "view_derate: $pin has a $type arc, which the rule does not cover"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table]} {
      if {$pin ni $ports} {
        error "view_derate: a constraint on $pin, which is not a data input"
      }
      if {$table ne "scalar"} {
        error "view_derate: $pin $type $edge is a $table table, not a scalar"
      }
      set rf $edge
    } elseif {$rf ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head written tail]} {
      set expected [view_derate_value $nominal $pin $type $rf $period]
      set value [view_derate_value $derated $pin $type $rf $period]
      if {$expected eq "" || $value eq ""} {
        error "view_derate: no path gives $pin $type $rf, written as $written"
      }
      set gap [expr {abs($expected - $written)}]
      set worst_gap [expr {max($worst_gap, $gap)}]
      if {$gap > 0.01} {
        error "view_derate: $pin $type $rf is $written in the view and $expected by the rule"
      }
      if {$value - $written > $largest} {
        set largest [expr {$value - $written}]
        set largest_at "$pin $type $rf"
      }
      set line "$head[format %.5f $value]$tail"
      set rf ""
      incr checked
    }
    lappend out $line
  }
  if {$checked == 0} {
    error "view_derate: no input constraint found in $view"
  }
  set output [open $view w]
  puts -nonewline $output [join $out "\n"]
  close $output
  puts [format "view_derate: %d constraints of %d inputs rewritten with the derates; rule within %.4f ps of the\
    nominal view; largest change %.1f ps at %s" $checked [llength $ports] $worst_gap $largest $largest_at]
}
