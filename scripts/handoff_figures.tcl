# Worst setup and hold slack, overall and for each capturing clock, in ps
proc timing_figures {} {
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      puts "handoff: no constrained $check path was timed"
      exit 2
    }
    dict set figures "$check worst" $worst
    dict set figures "$check total" [total_negative_slack -$side]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set name "$check to [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]"
      set slack [get_property $path slack]
      if {![dict exists $figures $name] || $slack < [dict get $figures $name]} {
        dict set figures $name $slack
      }
    }
  }
  return $figures
}

proc format_figures {figures} {
  join [lmap {name slack} $figures {format "%s %.2f" $name $slack}] ", "
}
