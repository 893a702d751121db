foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# AREA AND CELLS
report_design_area
set counts [dict create total 0 SL 0 L 0 R 0 macro 0 tap 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[string match {TAPCELL*} [$master getName]]} {
    dict incr counts tap
    continue
  }
  dict incr counts total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
puts "cells [dict get $counts total] (taps and endcaps [dict get $counts tap], macros [dict get $counts macro])"
puts [format "SLVT %d (%.1f%%), LVT %d, RVT %d" [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}] \
  [dict get $counts L] [dict get $counts R]]

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1

source [file join [file dirname [info script]] check_legal.tcl]
