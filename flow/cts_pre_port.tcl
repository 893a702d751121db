# The tree builder would give the macros a tree of their own, clocked well
# before the registers that drive them. Their clock pins are taken off the
# clock net here and fed from the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the clock net."
