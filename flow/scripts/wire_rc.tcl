# WIRE PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, which all lie near M5's 19 ohm/um,
# so clock wires are estimated on M5 for the tree builder and every repair after it.
set_wire_rc -clock -layer M5
