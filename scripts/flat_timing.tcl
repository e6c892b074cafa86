foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: give $name"
    exit 2
  }
}
set started [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {slow typ fast} || $mode ni {func shift}} {
  puts "flat_timing: FLAT_CORNER is slow, typ or fast, FLAT_MODE is func or shift"
  exit 2
}
set tag [dict get {slow SS typ TT fast FF} $corner]/$mode
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED) eq "1"}]
set misses 0

proc result {label figure met} {
  global misses tag
  if {!$met} {
    incr misses
  }
  puts [format "%-8s %-46s %-52s %s" $tag $label $figure [expr {$met ? "pass" : "MISS"}]]
}

if {$estimated} {
  puts "flat_timing: the top's wires are estimated from its placement, so no figure below is a sign-off figure"
}

# LIBRARIES AND NETLISTS
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design lpf_top

set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
result "leaf cells with a Liberty view" "[expr {$leaves - [llength $unlinked]}] of $leaves [lrange $unlinked 0 2]" \
  [expr {$leaves > 0 && ![llength $unlinked]}]

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lpf_slice" *] {get_full_name $cell}]]
result "partition instances" "[llength $partitions]: $partitions" [expr {[llength $partitions] == 8}]

# PARASITICS
# The partition's own SPEF is read once for each copy, under that copy's instance name. The top's SPEF must come
# first and be read once only. A second read of it replaced each net that crosses into a partition with its top part
# alone, so a cand_valid output buffer saw 0.6 fF instead of 11.1 fF.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The top's mode SDC as the sign-off reads it, with the tree built, so that its port delays count from the mean
# arrival over every register of both levels
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints lpf_top_$mode.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The fake SRAMs have a typical view only, so their delays carry twice the corner derate, as in the partition's own
# constraints
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
puts "flat_timing: typical-only SRAM views derated by 10% early and late"

# UNANNOTATED NETS
# A driver with nothing on its net (a tie cell left by scan stitching, a dummy load of the clock tree) has no wire to
# annotate. Every other driver must have parasitics from a SPEF, because the timer would otherwise estimate its wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set counts {}
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend $section $pin
  } elseif {$section eq "partial" && [regexp {^  +\S} $line]} {
    continue
  } else {
    puts "flat_timing: could not read this line of the annotation report: $line"
    exit 2
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]
    || [dict get $counts unannotated] != [llength $unannotated] || [dict get $counts partial] != [llength $partial]} {
  puts "flat_timing: the annotation report does not list the drivers that it counts"
  exit 2
}
set unloaded 0
set missing {}
foreach name $unannotated {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "flat_timing: $unloaded unannotated drivers have no load"
result "unannotated drivers with a load" "[llength $missing] [lrange $missing 0 2]" [expr {![llength $missing]}]
result "partially annotated drivers" "[llength $partial] [lrange $partial 0 2]" [expr {![llength $partial]}]

# SETUP AND HOLD
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure [list $setup_wns $hold_wns] {
  if {![string is double -strict $figure] || abs($figure) > 1e6} {
    puts "flat_timing: no constrained path was timed (worst slack $figure)"
    exit 2
  }
}
result "setup WNS" [format "%.1f ps" $setup_wns] [expr {$setup_wns >= 0}]
result "setup TNS" [format "%.1f ps" $setup_tns] [expr {$setup_tns >= 0}]
# The plan's hold margin leaves at least 10 ps across both levels
result "hold WNS at least 10 ps" [format "%.1f ps" $hold_wns] [expr {$hold_wns >= 10}]
result "hold TNS" [format "%.1f ps" $hold_tns] [expr {$hold_tns >= 0}]

# WORST PATHS
file mkdir $::env(FLAT_REPORTS)
set stem [file join $::env(FLAT_REPORTS) ${corner}_$mode]
foreach {check side} {setup max hold min} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
    lassign $end slack from to
    result "$check [format %.1f $slack] ps" "$from -> $to" [expr {$slack >= 0}]
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${stem}_$check.rpt
}

# PORT REGISTER SKEW
# Each register's arrival is taken midway between early and late, as the port budgets count it. Scan ports are left
# out, since they join two partitions of a column rather than a partition and the spine, and shift mode times them
# with hold. The tree is the same in both modes, so only the functional session measures skew.
proc arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      puts "flat_timing: no clock arrives at register pin $name"
      exit 2
    }
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  return [dict get $arrivals $name]
}

proc register_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend clocks $pin
    } elseif {[string first / [get_full_name $pin]] >= 0} {
      set cell [get_cells -of_objects $pin]
      lappend clocks {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return $clocks
}

if {$mode eq "func"} {
  set arrivals {}
  set worst {}
  set measured {}
  set skew_limit 100.0
  set table [open ${stem}_skew.txt w]
  puts $table [format "%-30s %10s %10s %10s %10s %10s" port inside_min inside_max outside_min outside_max skew]
  foreach instance $partitions {
    if {![regexp {u_slice_(\d+)$} $instance -> index]} {
      puts "flat_timing: partition $instance is not named u_slice_<k>"
      exit 2
    }
    set row [expr {$index / 2}]
    set ports [get_pins [list $instance/rst_n $instance/cand_* $instance/evt_* $instance/thr_* $instance/cfg_*]]
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set outside [register_clocks [get_fanin -to $port -startpoints_only -flat]]
        set inside [register_clocks [get_fanout -from $port -endpoints_only -flat]]
      } else {
        set inside [register_clocks [get_fanin -to $port -startpoints_only -flat]]
        set outside [register_clocks [get_fanout -from $port -endpoints_only -flat]]
      }
      set name [get_full_name $port]
      if {![llength $inside] || ![llength $outside]} {
        result "registers on both sides of $name" "[llength $inside] inside, [llength $outside] outside" 0
        continue
      }
      set inside_times [lsort -real [lmap pin $inside {arrival $pin}]]
      set outside_times [lsort -real [lmap pin $outside {arrival $pin}]]
      set late_inside [expr {[lindex $inside_times end] - [lindex $outside_times 0]}]
      set late_outside [expr {[lindex $outside_times end] - [lindex $inside_times 0]}]
      set skew [expr {max($late_inside, $late_outside)}]
      set where [expr {$late_inside >= $late_outside ? "partition later" : "spine later"}]
      puts $table [format "%-30s %10.1f %10.1f %10.1f %10.1f %10.1f" $name [lindex $inside_times 0] \
        [lindex $inside_times end] [lindex $outside_times 0] [lindex $outside_times end] $skew]
      if {![dict exists $worst $row] || $skew > [lindex [dict get $worst $row] 0]} {
        dict set worst $row [list $skew $name $where]
      }
      dict incr measured $row
    }
  }
  close $table
  foreach row [lsort -integer [dict keys $worst]] {
    lassign [dict get $worst $row] skew name where
    result "port register skew row $row" [format "%.1f ps at %s, %s (%d ports)" $skew $name $where \
      [dict get $measured $row]] [expr {$skew <= $skew_limit}]
  }
  if {[dict size $worst] != 4} {
    result "rows measured for skew" [dict size $worst] 0
  }
} else {
  puts "flat_timing: port register skew is measured in the functional session"
}

# VERDICT
if {$estimated} {
  result "top wires from extraction" "estimated from placement, not a sign-off figure" 0
}
puts "flat_timing: [expr {[clock seconds] - $started}] s"
puts "$tag FLAT TIMING [expr {$misses ? "MISS ($misses)" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
