foreach name {BUDGET_TABLE BUDGET_PLACEMENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_budgets: give $name"
    exit 2
  }
}

# Orientation of each instance, as the pin order check read it from the top's database
set placements {}
set input [open $::env(BUDGET_PLACEMENTS)]
foreach line [split [string trim [read $input]] \n] {
  dict set placements [lindex $line 0] [lindex $line 1]
}
close $input

# FLAT SESSION
# flat_timing.tcl loads both levels, checks the annotation and writes its own figures and reports. Its closing exit is
# caught here so that the same session goes on to the partition ports.
rename exit flat_exit
proc exit {{status 0}} {
  return -code error -errorcode [list FLAT_EXIT $status] "flat timing exits with $status"
}
set failed [catch {source [file join [file dirname [info script]] flat_timing.tcl]} message options]
rename exit {}
rename flat_exit exit
set flat_status [expr {$failed && [lindex [dict get $options -errorcode] 0] eq "FLAT_EXIT"
  ? [lindex [dict get $options -errorcode] 1] : 2}]
if {$flat_status > 1} {
  puts "port_budgets: the flat session did not finish: $message"
  exit 2
}
set started [clock seconds]

# PORT GROUPS
# Name, direction, ports and external delay in ps in each mode, as the partition's constraints set them
set groups {
  obs         input  {obs_valid obs_data[*]}                 550 3000
  rst_n       input  {rst_n}                                 700 3000
  cand_credit input  {cand_credit}                           700 3000
  thr         input  {thr_level[*] thr_full[*]}              700 3000
  cfg         input  {cfg_enable cfg_alloc_threshold[*]}     700 3000
  scan_en     input  {scan_en}                               700 3000
  scan_in     input  {scan_in[*]}                            700 3000
  cand        output {cand_valid cand_data[*]}               700 3000
  evt         output {evt_valid evt_useful evt_pid[*] evt_drop} 700 3000
  scan_out    output {scan_out[*]}                           700 3000
}

# Each partition pin's slack is the worst over the leaf pins that it drives: inside the partition for an input, in
# the top or the next partition for an output. Every path through such a pin passes through the partition pin.
proc port_slack {pin side} {
  set worst ""
  set where ""
  foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
    if {[get_property $load direction] ne "input"} continue
    set slack [get_property $load slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $load]
    }
  }
  return [list $worst $where]
}

set table [open $::env(BUDGET_TABLE) w]
puts $table [join {corner mode instance orientation group direction budget_ps setup_ps setup_pin hold_ps hold_pin} \t]
set budget_misses 0
foreach instance $partitions {
  if {![dict exists $placements $instance]} {
    puts "port_budgets: $instance is not in $::env(BUDGET_PLACEMENTS)"
    exit 2
  }
  set orientation [dict get $placements $instance]
  foreach {group direction patterns func shift} $groups {
    set budget [expr {$mode eq "func" ? $func : $shift}]
    set pins [get_pins [lmap pattern $patterns {string cat $instance / $pattern}]]
    set figures {}
    foreach side {max min} {
      set worst ""
      set where ""
      foreach pin $pins {
        lassign [port_slack $pin $side] slack load
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set where [get_full_name $pin]
        }
      }
      lappend figures [expr {$worst eq "" ? "" : [format %.1f $worst]}] $where
    }
    lassign $figures setup setup_pin hold hold_pin
    puts $table [join [list $corner $mode $instance $orientation $group $direction $budget $setup $setup_pin $hold \
      $hold_pin] \t]
    set untimed [expr {$setup eq "" && $hold eq ""}]
    set met [expr {$untimed || (($setup eq "" || $setup >= 0) && ($hold eq "" || $hold >= 0))}]
    incr budget_misses [expr {!$met}]
    set figure [expr {$untimed ? "not timed" : "setup [expr {$setup eq "" ? "none" : "$setup ps"}],\
      hold [expr {$hold eq "" ? "none" : "$hold ps"}]"}]
    puts [format "%-8s %-46s %-52s %s" $tag "budget $instance $group ($budget ps)" $figure \
      [expr {$met ? "pass" : "MISS"}]]
  }
}
close $table
puts "port_budgets: [expr {[clock seconds] - $started}] s"
puts "$tag PORT BUDGETS [expr {$budget_misses ? "MISS ($budget_misses)" : "PASS"}] with flat timing\
  [expr {$flat_status ? "MISS" : "PASS"}]"
exit [expr {$budget_misses ? 1 : 0}]
