# Sourced by flow/repair_common.tcl in place of its procedures.

# By default laypnr's hold repair also pads ends that meet the margin
# narrowly, judged on wires taken a little worse: at the top's global route
# that put 4,401 buffers on about 4,100 lane and feedthrough ends for 21 ends
# that missed (route-top-9), and 4,299 delay cells for 12 (clock-top-3).
# -hold_missed_only pads only the ends under the margin.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell _ASAP7_75t_*}]]
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
  set_dont_use $::env(DONT_USE_CELLS)
}
