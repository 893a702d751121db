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
source [file join [file dirname [info script]] port_buffers.tcl]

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
source [file join [file dirname [info script]] scan_reorder.tcl]

# SCAN ENABLE LEAVES
# The scan_en tree was grouped on the first global placement, so a group's
# loads can lie 300 um apart once placement is done. Case analysis holds
# scan_en in the functional constraints, so repair never sees the tree's slew,
# and a BUFx4 on such a group broke the limit at a partition's scan_en pin by
# 30 ps (signoff-top-13). The first level takes the tree's upper buffer.
set scan_en_upper [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set scan_en_swapped 0
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]] && [[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
    $inst setDoNotTouch 0
    $inst swapMaster $scan_en_upper
    $inst setDoNotTouch 1
    incr scan_en_swapped
  }
}
puts "scan_en tree: $scan_en_swapped first-level buffers now BUFx12f"
detailed_placement
repair_design_helper

# REPAIR AT BOTH CORNERS
# On placement estimates, thousands of ports read hold 5 to 10 ps better than
# global routing then found, and the repair there padded them all again.
# Repair reads a first global route instead.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_timing_helper -setup

# With 5% derates on the tree and budgets counted from the mean arrival, a port
# with a zero minimum delay starts about 0.1 times the tree's depth short of
# hold, which delay cells mend.
source [file join [file dirname [info script]] repair_common.tcl]
repair_hold 5
detailed_placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
