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

# CLOCK ARRIVALS
# Timer's own latency, for the driver to compare
report_clock_latency -digits 2 > $::env(OUT)/clock_latency.rpt

# Register and register-file clock pins
# all_registers leaves out the register file's write clock, which has no arc to an output, so the register files'
# clock pins are taken from the cells.
set macro_cells [get_cells -hier -filter "ref_name == $::env(MACRO_CELL)"]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] ne $::env(MACRO_CELL)} {
    lappend clock_pins $pin partitions
  }
}
foreach pin [get_pins -of_objects $macro_cells -filter "is_clock == 1"] {
  lappend clock_pins $pin macros
}

# Only paths from a clock's rising source edge count, so a pin that only an inverted clock reaches is unclocked.
proc rise_arrivals {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {[dict exists $found $clock]} {
      set time [tcl::mathfunc::$side $time [dict get $found $clock]]
    }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

# Arrivals by class and copy
# Min takes the early derates and max the late ones. A pin counts in the mean midway between the two.
set arrivals {}
set unclocked {}
set table [open $::env(OUT)/clock_pins.rpt w]
puts $table "clock class early_ps late_ps pin"
foreach {pin class} $clock_pins {
  set name [get_full_name $pin]
  set copy [lindex [split $name /] 0]
  set groups [list $class all $copy]
  if {$copy ni $copies} {
    set groups {top all}
  }
  set early [rise_arrivals $pin min]
  set late [rise_arrivals $pin max]
  if {![dict size $early] || [lsort [dict keys $early]] ne [lsort [dict keys $late]]} {
    lappend unclocked $name
    continue
  }
  dict for {clock earliest} $early {
    set latest [dict get $late $clock]
    puts $table [format "%s %s %.3f %.3f %s" $clock [lindex $groups 0] $earliest $latest $name]
    foreach key [lmap group $groups { list $clock $group }] {
      if {![dict exists $arrivals $key]} {
        dict set arrivals $key [list 0 $earliest 0.0 $latest]
      }
      lassign [dict get $arrivals $key] count least sum most
      dict set arrivals $key [list [incr count] [expr {min($least, $earliest)}] \
        [expr {$sum + ($earliest + $latest) / 2}] [expr {max($most, $latest)}]]
    }
  }
}
close $table

foreach key [lsort [dict keys $arrivals]] {
  lassign [dict get $arrivals $key] count least sum most
  puts [format "arrival %s %s pins %d min %.2f mean %.2f max %.2f" {*}$key $count $least [expr {$sum / $count}] $most]
}
foreach name [lrange $unclocked 0 9] {
  puts "unclocked pin $name"
}
puts "unclocked [llength $unclocked]"

puts "finished"
