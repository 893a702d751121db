foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so each takes the kit's
# figure from its RC settings, in ohms.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {$kilohms * 1000.0}]
    }
  }
}
close $settings

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
