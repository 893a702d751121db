foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# The grid's own resistance, where given, in ohms a square for metal and a cut for vias: the kit's LEF has none
# above M7, and its values below differ from the extraction rules.
if {[info exists ::env(IR_LAYER_OHMS)] && $::env(IR_LAYER_OHMS) ne ""} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::env(IR_LAYER_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# POWER
set_power_activity -input -activity $::env(IR_ACTIVITY)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(IR_MACRO_POWER) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(IR_MACRO_POWER) $master]
  }
}
report_power

# DROP
# The net is fed along its pins on the top supply layer, one source every
# 5 um of strap, as the parent's vias will land there.
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  set sources [open $::env(OUT)/$net.vsrc w]

  # Bump sites, where given, replace the pins: each line is a net and a point on a strap.
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set points [open $::env(IR_SOURCES)]
    foreach line [split [read $points] \n] {
      if {[llength $line] == 3 && [lindex $line 0] eq $net} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [lindex $line 1] [lindex $line 2] $::env(IR_SOURCE_SIZE) $volts]
      }
    }
    close $points
    close $sources
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $::env(OUT)/$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv
    continue
  }

  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set lx [ord::dbu_to_microns [$box xMin]]
      set ly [ord::dbu_to_microns [$box yMin]]
      set ux [ord::dbu_to_microns [$box xMax]]
      set uy [ord::dbu_to_microns [$box yMax]]
      set size [expr {min($ux - $lx, $uy - $ly)}]
      set length [expr {max($ux - $lx, $uy - $ly)}]
      for {set along 2.5} {$along < $length} {set along [expr {$along + 5.0}]} {
        if {$ux - $lx < $uy - $ly} {
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {($lx + $ux) / 2}] [expr {$ly + $along}] $size $volts]
        } else {
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {$lx + $along}] [expr {($ly + $uy) / 2}] $size $volts]
        }
      }
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(OUT)/$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv
}
