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
# The routed layout is extracted as the sign-off does it, by OpenROAD on a DEF
# of the layout (flow/rcx.tcl). The router's own extraction gave M2 about 20%
# more capacitance and spread long wires' capacitance along them, and so read
# hold at the register files' data pins up to 6.6 ps better than the sign-off,
# and setup in the partition up to 11.5 ps worse.
set ::rcx_script [file join [file dirname [info script]] rcx.tcl]
proc extract_corners {spef} {
  set stem [file rootname $spef]
  write_def $stem.def
  set ::env(RCX_DEF) $stem.def
  set ::env(RCX_SPEF) $spef
  set ::env(RCX_LEFS) [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  exec $::env(RCX_EXE) -no_splash -no_init -exit $::rcx_script > $stem.rcx.log 2>@1
  file delete $stem.def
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
