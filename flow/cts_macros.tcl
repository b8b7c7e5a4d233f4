# macro clock pins
# the SRAM clock pins leave the clock net while the tree is built, so that the tree builder neither balances them
# with the registers nor pads other branches to match them; they return on an earlier tap once the tree stands
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
utl::report "macro clock pins held off the tree: [llength $::macro_clock_pins]"
