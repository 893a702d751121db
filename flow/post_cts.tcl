# Port budgets count from the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] repair_common.tcl]
repair_timing_helper -setup
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
