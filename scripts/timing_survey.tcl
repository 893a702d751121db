puts "session $::env(LEVEL) $::env(CONSTRAINTS) $::env(CORNER) $::env(SIDE) $::env(PASS)"

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
# The sign-off's final.odb has a schema the router does not read, so a routed level comes in as its final.def, written
# beside it in the same step. The flat level has no layout and is linked from the two netlists.
if {[info exists ::env(DEF_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  foreach netlist $::env(NETLIST_FILES) {
    read_verilog $netlist
  }
  link_design -hier $::env(TOP_CELL)
}

set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $::env(PARTITION_CELL)" *] { get_full_name $cell }]]
puts "copies $copies"

# PARASITICS
# Read ahead of the constraints, so that the port budgets are measured on the built tree
read_spef $::env(SPEF_FILE)
if {[info exists ::env(PARTITION_SPEF)]} {
  foreach copy $copies {
    read_spef -path $copy $::env(PARTITION_SPEF)
  }
}

# An unannotated driver counts only where its net has a load, since the extraction leaves out unloaded nets.
report_parasitic_annotation -report_unannotated > $::env(OUT)/annotation.rpt
set unannotated 0
set loaded 0
set report [open $::env(OUT)/annotation.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr unannotated
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
    puts "unannotated load $name"
  }
}
close $report
puts "unannotated $unannotated loaded $loaded"

# THRESHOLD SWAPS
# A swap list has a header line, then an instance, its cell and the SLVT cell it takes, a line each. The SLVT cell has
# the same footprint and pins, so the parasitics read above still hold after the swap.
proc read_swaps {list_file} {
  set handle [open $list_file]
  set lines [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  return [lmap line $lines { split $line \t }]
}

proc find_swapped {name} {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    error "the swap list names $name, which is not in the design"
  }
  return $instance
}

proc apply_swaps {swaps} {
  foreach swap $swaps {
    lassign $swap name from to
    set instance [find_swapped $name]
    set cell [get_property $instance ref_name]
    if {$cell ne $from} {
      error "$name is a $cell, the swap list has $from"
    }
    set target [get_lib_cells -quiet */$to]
    if {[llength $target] != 1} {
      error "[llength $target] library cells are named $to"
    }
    if {![replace_cell $instance $target]} {
      error "$name did not take $to"
    }
  }
  return [llength $swaps]
}

if {[info exists ::env(SWAP_LIST)] && $::env(PASS) ne "power"} {
  puts "applied [apply_swaps [read_swaps $::env(SWAP_LIST)]] swaps"
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at the top's own registers, as in its sign-off, so the
# registers of flattened partition copies are hidden from all_registers while the SDC is read.
rename all_registers all_registers_full
proc all_registers {args} {
  set kept {}
  foreach object [all_registers_full {*}$args] {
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
rename all_registers_full all_registers
set_propagated_clock [all_clocks]

check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose \
  > $::env(OUT)/check_setup.rpt

# Endpoint rows and setup totals
proc endpoint_row {end} {
  set row [list [format %.3f [sta::time_sta_ui [$end slack]]] [$end check_role] [$end path_group_name]]
  foreach pin [list [get_property $end endpoint] [get_property $end startpoint]] {
    set port [$pin is_top_level_port]
    set cell [expr {$port ? "-" : [get_property [get_property $pin instance] ref_name]}]
    lappend row [get_full_name $pin] $cell $port
  }
  foreach clock [list [get_property $end startpoint_clock] [$end target_clk]] {
    lappend row [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
  }
  return $row
}

proc setup_totals {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# SWAP ROUNDS
# A round moves to SLVT every LVT and RVT standard cell on the worst path of each endpoint under the margin, leaving
# out registers, clock gates and the clock tree. The rounds stop when a round gains neither WNS nor TNS, and the last
# collection swaps nothing, so it shows what is left.
if {$::env(PASS) eq "swap"} {
  set margin $::env(MARGIN_PS)
  lassign [setup_totals] worst tns
  puts [format "before worst %.3f tns %.3f violations %d" $worst $tns [sta::endpoint_violation_count max]]
  set ends_file [open $::env(OUT)/collected_ends.tsv w]
  puts $ends_file [join {round slack_ps role group end end_cell end_port start start_cell start_port launch capture} \t]
  set cells_file [open $::env(OUT)/collected_cells.tsv w]
  puts $cells_file [join {round end instance cell} \t]
  set swaps_file [open $::env(OUT)/swaps.tsv w]
  puts $swaps_file [join {round instance from to} \t]
  set round 0
  set stalled 0
  while 1 {
    incr round
    set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000000 -endpoint_path_count 1 \
      -slack_max $margin]
    set found [dict create]
    set candidates [dict create]
    foreach end $ends {
      puts $ends_file [join [linsert [endpoint_row $end] 0 $round] \t]
      set endpoint [get_full_name [get_property $end endpoint]]
      set start [get_property $end startpoint]
      set on_path [dict create]
      foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port] && ![sta::is_clock $pin]} {
          set instance [get_property $pin instance]
          set cell [get_property $instance ref_name]
          if {![get_property $instance is_sequential] && [regexp {_ASAP7_75t_(L|R|SL)$} $cell]} {
            dict set on_path [get_full_name $instance] $cell
          }
        }
        if {$pin eq $start} break
      }
      dict for {name cell} $on_path {
        puts $cells_file [join [list $round $endpoint $name $cell] \t]
        dict set found $name $cell
        if {[regexp {^(.*_ASAP7_75t)_(L|R)$} $cell -> base]} {
          dict set candidates $name [list $cell ${base}_SL]
        }
      }
    }
    if {![dict size $candidates] || $round > $::env(ROUNDS) || $stalled} {
      puts [format "remaining %d of %d cells on %d endpoints after round %d" [dict size $candidates] \
        [dict size $found] [llength $ends] [expr {$round - 1}]]
      break
    }
    set swaps {}
    dict for {name pair} $candidates {
      lassign $pair from to
      lappend swaps [list $name $from $to]
      puts $swaps_file [join [list $round $name $from $to] \t]
    }
    apply_swaps $swaps
    lassign [setup_totals] new_worst new_tns
    puts [format "round %d endpoints %d cells %d swapped %d worst %.3f tns %.3f" $round [llength $ends] \
      [dict size $found] [llength $swaps] $new_worst $new_tns]
    set stalled [expr {$new_worst < $worst + 0.001 && $new_tns < $tns + 0.001}]
    set worst $new_worst
    set tns $new_tns
  }
  close $ends_file
  close $cells_file
  close $swaps_file
}

# SLACK
set side $::env(SIDE)
report_worst_slack -$side -digits 3
report_tns -$side -digits 3
puts "violations $side [sta::endpoint_violation_count $side]"

# ENDPOINTS
# One path an endpoint and path group, each with what the classes are told apart by
if {$::env(PASS) in {endpoints swap}} {
  set table [open $::env(OUT)/endpoints.tsv w]
  puts $table [join {slack_ps role group end end_cell end_port start start_cell start_port launch capture} \t]
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
    puts $table [join [endpoint_row $end] \t]
    incr count
  }
  close $table
  puts "endpoints $count"
}

# PATHS
# The driver names the worst path of each class by its startpoint and endpoint pins, one pair a line.
if {$::env(PASS) eq "paths"} {
  set list [open $::env(PATH_LIST)]
  set pairs [split [string trim [read $list]] \n]
  close $list
  set rpt $::env(OUT)/paths.rpt
  close [open $rpt w]
  foreach pair $pairs {
    lassign [split $pair \t] start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
      -fields {input_pin slew cap fanout net} -digits 2 >> $rpt
  }
  puts "paths [llength $pairs]"
}

# LEAKAGE
# The level and the cells of the swap list at this corner, as placed and then swapped, under the default activity
if {$::env(PASS) eq "power"} {
  set swaps [read_swaps $::env(SWAP_LIST)]
  set cells [lmap swap $swaps { find_swapped [lindex $swap 0] }]
  if {[llength $cells]} {
    report_power -digits 6 -format json > $::env(OUT)/level_before.json
    report_power -instances $cells -digits 6 -format json > $::env(OUT)/power_before.json
    puts "applied [apply_swaps $swaps] swaps"
    report_power -instances $cells -digits 6 -format json > $::env(OUT)/power_after.json
    report_power -digits 6 -format json > $::env(OUT)/level_after.json
  } else {
    puts "applied 0 swaps"
  }
  puts "power [llength $cells] instances"
}

puts "finished"
