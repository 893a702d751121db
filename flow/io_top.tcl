source [file join [file dirname [info script]] io_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Each row of partitions owns the stretch of the west and east edges from
# the middle of the channel above it to the middle of the channel below. Its
# west port takes the north half and its east port the south half.
set rows {}
for {set row 0} {$row < 4} {incr row} {
  set box [[$block findInst u_port[expr {2 * $row}]] getBBox]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set halves {}
for {set row 0} {$row < 4} {incr row} {
  lassign [lindex $rows $row] bottom top
  set upper [expr {$row == 0 ? $core_uy : ($top + [lindex $rows [expr {$row - 1}] 0]) / 2}]
  set lower [expr {$row == 3 ? $core_ly : ($bottom + [lindex $rows [expr {$row + 1}] 1]) / 2}]
  set middle [expr {($upper + $lower) / 2}]
  lappend halves [list $upper $middle] [list $middle $lower]
}

# WEST: RECEIVE WORDS IN PORT ORDER
for {set port 0} {$port < 8} {incr port} {
  place_edge west $::env(PIN_LAYER_H) [ports_matching rx${port}_data*] {*}[lindex $halves $port]
}

# EAST: LANES IN PORT ORDER
set east {}
for {set port 0} {$port < 8} {incr port} {
  set pins {}
  foreach lane {0 1 2 3} {
    foreach field {data* valid sob first last frac* ready} {
      lappend pins {*}[ports_matching lane${port}_${lane}_$field]
    }
  }
  lappend east {*}$pins
  place_edge east $::env(PIN_LAYER_H) $pins {*}[lindex $halves $port]
}

# SOUTH: FEEDTHROUGH IN, SCAN
# Both feedthrough buses spread over the whole width on M7, bit for bit above
# each other, so their wires run straight over the partitions.
set south_wide [ports_matching ft_in*]
place_edge south $::env(PIN_LAYER_WIDE) $south_wide $core_lx $core_ux
set south [concat [ports_matching scan_en] [ports_matching test_mode] [ports_matching scan_in*] \
  [ports_matching scan_out*]]
set spine_lx [expr {[[[$block findInst u_port0] getBBox] xMax] / double($dbu)}]
set spine_ux [expr {[[[$block findInst u_port1] getBBox] xMin] / double($dbu)}]
place_edge south $::env(PIN_LAYER_V) $south $spine_lx $spine_ux

# NORTH: FEEDTHROUGH OUT, CLOCKS, RESETS, REGISTER PORT, GRANTS, DETECTIONS
set north_wide [ports_matching ft_out*]
place_edge north $::env(PIN_LAYER_WIDE) $north_wide $core_lx $core_ux
set north [concat [ports_matching clk*] [ports_matching rst*] [ports_matching cfg*] \
  [ports_matching mac*] [ports_matching det*]]
set edges [dict create]
foreach name [concat [ports_matching rx*] $east $south_wide $south $north_wide $north] {
  dict set edges $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $edges [$bterm getName]]} {
    utl::error FLW 941 "Port [$bterm getName] has no edge."
  }
}
place_edge north $::env(PIN_LAYER_V) $north $core_lx $core_ux
