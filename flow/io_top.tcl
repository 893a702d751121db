source [file join [file dirname [info script]] io_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Each row of partitions owns the stretch of the west and east edges from
# the middle of the channel above it to the middle of the channel below. On
# each edge the port of the partition beside it takes the part that faces
# its pins, and the port that crosses the other partition takes the rest, at
# least a band in which its wires fill PIN_CROSSING_FILL of the M6 tracks.
# That band stays beside the partition, so that the crossing wires do not run
# along a channel through the top's own logic. The west port stays north of
# the east port.
proc pin_extent {inst pattern} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$low eq "" || $y < $low} { set low $y }
      if {$high eq "" || $y > $high} { set high $y }
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {$low / $dbu}] [expr {$high / $dbu}]
}

set rows {}
for {set row 0} {$row < 4} {incr row} {
  set box [[$block findInst u_port[expr {2 * $row}]] getBBox]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set crossing_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_CROSSING)]
set crossing_pitch [expr {[$crossing_layer getPitch] / double($dbu)}]
set rx_count [llength [ports_matching rx0_data*]]
set lane_count [llength [ports_matching lane0_*]]
set rx_band [expr {$rx_count * $crossing_pitch / $::env(PIN_CROSSING_FILL)}]
set lane_band [expr {$lane_count * $crossing_pitch / $::env(PIN_CROSSING_FILL)}]
set spans [dict create]
for {set row 0} {$row < 4} {incr row} {
  lassign [lindex $rows $row] bottom top
  set upper [expr {$row == 0 ? $core_uy : ($top + [lindex $rows [expr {$row - 1}] 0]) / 2}]
  set lower [expr {$row == 3 ? $core_ly : ($bottom + [lindex $rows [expr {$row + 1}] 1]) / 2}]

  lassign [pin_extent [$block findInst u_port[expr {2 * $row}]] rx_data*] rx_low rx_high
  set rx_step [expr {($rx_high - $rx_low) / ($rx_count - 1)}]
  set west_split [expr {max($bottom + $rx_band, $rx_low - $rx_step / 2)}]
  dict set spans west [expr {2 * $row}] [list $upper $west_split]
  dict set spans west [expr {2 * $row + 1}] [list $west_split $bottom]

  lassign [pin_extent [$block findInst u_port[expr {2 * $row + 1}]] lane*] lane_low lane_high
  set lane_step [expr {($lane_high - $lane_low) / ($lane_count - 1)}]
  set east_split [expr {min($top - $lane_band, $lane_high + $lane_step / 2)}]
  dict set spans east [expr {2 * $row}] [list $top $east_split]
  dict set spans east [expr {2 * $row + 1}] [list $east_split $lower]
}

# WEST: RECEIVE WORDS IN PORT ORDER
# Crossing words have their pins on M6, the layer they cross on, which
# leaves the M4 tracks at the edge to the partition beside it.
for {set port 0} {$port < 8} {incr port} {
  set layer [expr {$port % 2 ? $::env(PIN_LAYER_CROSSING) : $::env(PIN_LAYER_H)}]
  place_edge west $layer [ports_matching rx${port}_data*] {*}[dict get $spans west $port]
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
  set layer [expr {$port % 2 ? $::env(PIN_LAYER_H) : $::env(PIN_LAYER_CROSSING)}]
  place_edge east $layer $pins {*}[dict get $spans east $port]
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
set north [concat [ports_matching rst*] [ports_matching cfg*] [ports_matching mac*] [ports_matching det*]]
# The clocks enter at the north end of the spine, where the trunk to the
# eight partitions is shortest. The other pins keep their even spread and
# make room for them.
set step [expr {($core_ux - $core_lx) / double([llength $north] + 2)}]
set split [expr {int(round(($spine_lx + $spine_ux) / 2.0 - $core_lx) / $step) - 1}]
set north [linsert $north $split {*}[ports_matching clk*]]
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
