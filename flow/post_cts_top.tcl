# Port budgets count from the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# TREE AGAINST THE PARTITIONS
# The partitions' own tree delay comes from their views, so their clock pins
# should lead the top's registers by about that much.
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# PORT BUFFERS
# The placer leaves some port buffers far from their pins. Chain 9 ends in the
# register port, 420 um from scan_out[9], and its BUFx2 broke the slew limit.
# Inputs of the far column cross the partition beside the edge, and where
# their buffer stood in the spine the port's driver saw 190 um of wire and
# broke it too. Such buffers go beside their pins, free to be sized, and the
# repair buffers the wire behind them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc move_beside_pin {buffer bterm limit} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < $limit} {
    return
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2000)}]
  unset_dont_touch [get_cells [$buffer getName]]
  $buffer setLocation $x $y
  puts "moved [$buffer getName] beside [$bterm getName]"
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[string match scan_out* [$bterm getName]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      move_beside_pin [$driver getInst] $bterm [expr {50 * $dbu}]
    }
  } elseif {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      move_beside_pin $buffer $bterm [expr {100 * $dbu}]
    }
  }
}
detailed_placement
repair_design_helper

# REPAIR AT BOTH CORNERS
repair_timing_helper -setup

# The tree is over 500 ps deep at SS to meet the partitions' latency, and the
# 5% derates on it leave every port with a zero minimum delay about 80 ps
# short of hold. Plain buffers took 6,700 cells for that, so hold repair
# alone may use the delay cells that the platform bars with the weak cells.
# The global route reads hold up to 33 ps worse at the same ends, so hold is
# padded to 30 ps here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 30 -verbose
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
