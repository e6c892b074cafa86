# NETLIST AND SCAN FLOP COUNT
read_db $::env(SCAN_ODB)
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "SCAN FLOPS $scan_flops"
