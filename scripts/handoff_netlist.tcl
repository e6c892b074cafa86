foreach name {HANDOFF_ODB HANDOFF_NETLIST HANDOFF_STUBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_netlist: give $name"
    exit 2
  }
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)

# MASTERS AS EMPTY MODULES
# Every library master but the design's own partition, with its supply pins, for a check that the netlists elaborate
set output [open $::env(HANDOFF_STUBS) w]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getName] eq "lpf_slice"} continue
    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set index -1
      regexp {^(.*)\[(\d+)\]$} $pin -> pin index
      dict set widths $pin [expr {max([dict exists $widths $pin] ? [dict get $widths $pin] : -1, $index)}]
      dict set directions $pin [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    }
    puts $output "(* blackbox *)"
    puts $output "module [$master getName] ([join [dict keys $widths] {, }]);"
    dict for {pin top} $widths {
      puts $output "  [dict get $directions $pin] [expr {$top >= 0 ? "\[$top:0\] " : ""}]$pin;"
    }
    puts $output "endmodule"
  }
}
close $output
puts "handoff_netlist: $design written with its supply pins"
