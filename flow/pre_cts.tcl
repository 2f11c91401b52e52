# the SRAM clock pins leave core_clk, so that the tree neither balances them
# nor counts them as sinks; post_cts.tcl hangs them back with their lead
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match {?_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 910 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."
