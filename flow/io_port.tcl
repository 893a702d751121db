source [file join [file dirname [info script]] io_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# WEST: RECEIVE WORD
set west [ports_matching {rx_data*}]
place_edge west $::env(PIN_LAYER_H) $west $core_uy $core_ly

# EAST: LANES IN ORDER
set east {}
foreach lane {0 1 2 3} {
  foreach field {data* valid sob first last frac* ready} {
    lappend east {*}[ports_matching lane${lane}_$field]
  }
}
place_edge east $::env(PIN_LAYER_H) $east $core_uy $core_ly

# NORTH: CONTROL, STATUS, CLOCK, RESET AND SCAN
# These serve the detector, so they stay west of the macro block.
set edges [dict create]
foreach name [concat $west $east] {
  dict set edges $name 1
}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $edges [$bterm getName]]} {
    lappend north [$bterm getName]
  }
}
# The clock pin goes last, at the east end of the stretch, so that the tree's
# root wire to the core's centre is short and the top's trunk reaches it from
# the spine.
set north [lsort -dictionary $north]
set north [concat [lsearch -all -inline -not -exact $north clk_smp] clk_smp]
set macro_lx $core_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_lx [expr {min($macro_lx, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
place_edge north $::env(PIN_LAYER_V) $north $core_lx [expr {$macro_lx - $::env(MACRO_HALO)}]
