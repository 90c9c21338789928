# the tree is built on M5 (19 ohm/um), not on the platform's 51 ohm/um clock estimate
set_wire_rc -clock -layer M5

# the register files' clock pins leave the net before the tree, so that the builder makes no macro
# tree for them, and hang on the register tree after it (post_cts.tcl)
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::report "clock: [llength $sram_clock_pins] register file clock pins taken off the tree"
