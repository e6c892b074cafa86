# SRAM CLOCK PINS OFF THE CLOCK NET
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops. Their clock pins
# leave the clock net here, and the repair hook after the tree joins each to the nearest leaf of the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
if {![llength $::sram_clock_pins]} {
  utl::error FLW 950 "No SRAM clock pin found on net [$clock_net getName]"
}
utl::report "SRAM clock pins off the clock net for the tree: [llength $::sram_clock_pins]"
