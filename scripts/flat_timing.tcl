puts "session $::env(MODE) $::env(CORNER)"

# LIBRARIES AND NETLISTS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_CELL)

set copies [lmap cell [get_cells -filter "ref_name == $::env(PORT_CELL)" *] { get_full_name $cell }]
puts "copies [lsort $copies]"

# PARASITICS
# The port budgets are measured on the built tree, so the parasitics are read ahead of the constraints.
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PORT_SPEF)
}

# A full adder's unused output has a net with no load and no wire, which the extraction leaves out.
report_parasitic_annotation -report_unannotated > $::env(OUT)/annotation.rpt
set unannotated 0
set loaded 0
set report [open $::env(OUT)/annotation.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr unannotated
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] > 1} {
    incr loaded
    puts "unannotated load $name"
  }
}
close $report
puts "unannotated $unannotated loaded $loaded"

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own registers, as in its sign-off, where every
# partition is a macro. The partitions' registers are therefore hidden from all_registers while the SDC is read.
rename all_registers all_registers_flat
proc all_registers {args} {
  set kept {}
  foreach object [all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::copies} {
      lappend kept $object
    }
  }
  return $kept
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
rename all_registers ""
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)/constraints.sdc

# CHECKS
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose \
  > $::env(OUT)/check_setup.rpt

# SLACK
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2

set paths $::env(PATHS)
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $::env(OUT)/hold.rpt

puts "finished"
