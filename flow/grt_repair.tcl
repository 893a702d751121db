# REPAIR AT GLOBAL ROUTE
# In place of the flow's own repair, which may use plain buffers only: setup
# first, then hold with the delay cells.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
source [file join [file dirname [info script]] repair_common.tcl]
repair_hold $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
