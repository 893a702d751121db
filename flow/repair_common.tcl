# HOLD REPAIR
# Delay cells are barred with the platform's weak cells, and those that
# HOLD_DELAY_CELLS names are freed for hold repair alone.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell _ASAP7_75t_*}]]
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $::env(DONT_USE_CELLS)
}

# EXTRACTION AS ROUTED
# The detailed router may leave a few markers, which the ECO mends; until then
# the layout is extracted as it is.
proc extract_as_routed {spef} {
  extract_corners $spef
}

# The router's own hook may replace these procedures.
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
  source $::env(ROUTER_HOOK)
}
