# The tree builder would give the macros a tree of their own, clocked well
# before the registers that drive them. Their clock gates are taken off the
# clock net here, with the macro clock pins off the gates, and both are hung
# on an early tree of their own once the register tree is built.
set ::macro_clock_gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts_pre_port: [$inst getName] [[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    dict lappend ::macro_clock_gates [[$driver getInst] getName] $iterm
    $iterm disconnect
  }
}
dict for {gate iterms} $::macro_clock_gates {
  [[[ord::get_db_block] findInst $gate] findITerm CLK] disconnect
  puts "Took $gate and its [llength $iterms] macro clock pins off the clock tree."
}
