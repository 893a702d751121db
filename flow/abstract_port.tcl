set corner $::env(CORNER_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition is timed on its extraction with the built tree, so the
# constraints come after the parasitics.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# The clock's source latency belongs to the top, not to the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bsa_port_$corner $::env(OUT)/bsa_port_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/bsa_port.lef
}
