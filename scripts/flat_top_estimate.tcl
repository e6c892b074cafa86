foreach name {FLAT_TOP_ODB FLAT_OUT FLAT_LIBS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_top_estimate: give $name"
    exit 2
  }
}

# TOP DATABASE
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_db $::env(FLAT_TOP_ODB)
file mkdir $::env(FLAT_OUT)

# NETLIST
# Taps, fill and other cells without logic stay out, as in the flow's final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_OUT)/lpf_top.v

# ESTIMATED WIRES
# Wires are estimated from the placement with the flow's own layer values, so every figure timed on them is only an
# estimate of the routed top
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLAT_OUT)/lpf_top_estimated.spef
puts "flat_top_estimate: wrote $::env(FLAT_OUT)/lpf_top.v and lpf_top_estimated.spef"
