set corner $::env(CORNER_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)

# The port budgets count from the built tree, so the constraints come after the parasitics.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The chip's clock source latency is its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bsa_top_$corner $::env(OUT)/bsa_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/bsa_top.lef
}
