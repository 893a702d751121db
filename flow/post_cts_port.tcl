source [file join [file dirname [info script]] rf_ties.tcl]

# MACRO CLOCKS
# The register files are clocked ahead of the registers, from a tree of their
# own on the clock pin's net: a root beside the first tree buffer, one buffer
# a bank, and each macro's write and read clock gates beside its clock pins.
# How early, and why, is in the plan (Clocking).
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm $::env(MACRO_CLOCK_PORT)] getNet]
set trunk_master [$db findMaster $::env(MACRO_TRUNK_BUFFER)]
set gate_master [$db findMaster $::env(MACRO_CLOCK_GATE)]

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set banks [dict create]
dict for {gate_name iterms} $::macro_clock_gates {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  dict lappend banks [expr {$y > ([[$block getDieArea] yMax] / 2)}] [list $x $y $gate_name]
}

set first_buffer ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { set first_buffer [$iterm getInst] }
}
lassign [$first_buffer getLocation] root_x root_y
set root_net [clock_buffer $trunk_master clkbuf_macro_root $clock_net $root_x $root_y]

dict for {bank points} $banks {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set bank_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set bank_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set bank_net [clock_buffer $trunk_master clkbuf_macro_bank_$bank $root_net $bank_x $bank_y]
  foreach point $points {
    lassign $point x y gate_name
    set gate [$block findInst $gate_name]
    $gate swapMaster $gate_master
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $bank_net
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [dict get $::macro_clock_gates $gate_name] {
      $iterm connect $gated_net
    }
    puts "$gate_name clocked by clkbuf_macro_bank_$bank"
  }
}
# PORT BUFFERS
# The placer can leave a port buffer far from its pin: in clock-port-8 the
# buffers of st_level[0] to [3] stood 170 um from their pins, and the top saw
# 332 ps of slew there. Port buffers farther than 30 um go beside their pins.
source [file join [file dirname [info script]] port_buffers.tcl]
set dbu [$block getDefUnits]

# The placer's port buffering leaves rst_n, which drives only the reset
# synchronizer's asynchronous set pins, without a buffer. Until release 1.2 a
# slew repair had happened to put one there. Such an input gets a buffer
# beside its pin.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  set pins [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]
  if {[llength $pins] == 0 || [llength [lsearch -all -inline -regexp -not $pins {^(SETN|RESETN)$}]] > 0} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000) / double($dbu)}]
  insert_buffer -net [$net getName] -buffer_cell $::env(INPUT_BUFFER_CELL) -location [list $x $y] \
    -buffer_name input_[$bterm getName]
  puts "buffered [$bterm getName] at its pin"
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      move_beside_pin [$driver getInst] $bterm [expr {30 * $dbu}]
    }
  } elseif {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      move_beside_pin $buffer $bterm [expr {30 * $dbu}]
    }
  }
}

source [file join [file dirname [info script]] scan_reorder.tcl]
global_connect
detailed_placement
repair_design_helper

source [file join [file dirname [info script]] post_cts.tcl]
