# CLOCK WIRES
# The tree is routed on the upper layers, so its wires are estimated at M5 rather than at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops
# around them. Their clock pins leave the clock net here and join the register tree after it is built.
set ::wsu_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::wsu_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
  puts "WSU: [$inst getName]/clk taken off the clock net for the tree"
}
