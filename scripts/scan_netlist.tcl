# NETLIST AND SCAN FLOP COUNT
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "SCAN FLOPS $scan_flops"

# CHAIN TRACE
# Each chain is followed from its scan_in port through scan inputs, buffers, inverters and partition instances to the
# scan_out port it reaches. Every kit scan flop inverts, since it has only QN.
proc stage_kind {master} {
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} [$master getName]]} {
    return inverter
  }
  return other
}

# The next scan stops on a net, each as {kind object inversions}
proc scan_stops {net inversions} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
      if {[string match scan_in* $pin]} {
        lappend stops [list block $iterm $inversions]
      }
    } elseif {[string match SDF* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend stops [list flop $inst $inversions]
      }
    } elseif {[stage_kind $master] ne "other" && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set more [expr {$inversions + ([stage_kind $master] eq "inverter")}]
        lappend stops {*}[scan_stops $output $more]
      }
    }
  }
  return $stops
}

# The port a clock pin is driven from, through buffers, inverters and clock gates
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  if {[dict exists $clock_ports [$net getName]]} {
    return [dict get $clock_ports [$net getName]]
  }
  set port none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {$port ne "none" || [$driver getIoType] ne "OUTPUT"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[stage_kind $master] ne "other"} {
      set port [clock_port [$inst findITerm A]]
    } elseif {[string match ICG* [$master getName]]} {
      set port [clock_port [$inst findITerm CLK]]
    }
  }
  dict set clock_ports [$net getName] $port
  return $port
}

set clock_ports {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} {
    lappend scan_inputs [list $k $bterm]
  }
}
foreach input [lsort -integer -index 0 $scan_inputs] {
  lassign $input k bterm
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set clocks {}
  set partitions {}
  set seen {}
  set end open
  while {$net ne "NULL"} {
    set stops [scan_stops $net 0]
    if {[llength $stops] != 1} {
      set end [expr {[llength $stops] ? "[llength $stops]-way-branch" : "open"}]
      break
    }
    lassign [lindex $stops 0] kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $seen [$object getName]]} {
        set end loop
        break
      }
      dict set seen [$object getName] 1
      incr flops
      incr inversions
      dict set clocks [clock_port [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
      continue
    }

    # A partition instance: its chain of the same index carries the data to its scan_out pin of that index
    set inst [$object getInst]
    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
    if {[dict exists $seen "[$inst getName] $index"]} {
      set end loop
      break
    }
    dict set seen "[$inst getName] $index" 1
    lappend partitions "[$inst getName]:$index"
    dict set clocks [clock_port [$inst findITerm clk]] 1
    set output [$inst findITerm "scan_out\[$index\]"]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  set clock [expr {[dict size $clocks] ? [join [lsort [dict keys $clocks]] ,] : "none"}]
  puts "CHAIN $k FLOPS $flops INVERSIONS $inversions CLOCK $clock END $end PARTITIONS [llength $partitions] $partitions"
}
