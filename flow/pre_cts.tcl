# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them far from their
# flops. Their clock pins come off before the tree, and post_cts.tcl hangs them on its leaves.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *clk [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 931 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"
