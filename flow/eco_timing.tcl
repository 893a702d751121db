# LIBRARIES AND DESIGN
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so every corner reads the same file.
proc extract_corners {spef args} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$args
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_stage {label} {
  # The timer's own unit is the second, the SDC's the picosecond.
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "%s setup %.1f tns %.1f hold %.1f slew %d cap %d" $label $setup $tns $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}
