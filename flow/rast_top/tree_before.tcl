# SRAM clock pins come off the clock net before the tree is built. The
# tree builder would put them on the blocks' tree with the tiles, which
# arrives a tile's insertion delay early, and they are timed against the
# top's registers.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "rast_top tree: [$inst getName] has no clock"
  }
  lappend sram_clock_pins [list $iterm $net]
  $iterm disconnect
}
puts "rast_top tree: [llength $sram_clock_pins] SRAM clock pins held back"
if {[llength $sram_clock_pins] != 10} {
  error "rast_top tree: expected 10 SRAMs"
}
