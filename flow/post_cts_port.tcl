# MACRO CLOCKS
# The register files are clocked ahead of the registers, from a tree of their
# own on the clock pin's net: a root beside the first tree buffer, the bank's
# write and read clock gates at the bank's centre, and one buffer a gate beside
# each macro's clock pin. How early, and why, is in the plan (Clocking).
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm $::env(MACRO_CLOCK_PORT)] getNet]
set trunk_master [$db findMaster $::env(MACRO_TRUNK_BUFFER)]
set gate_master [$db findMaster $::env(MACRO_CLOCK_GATE)]
set leaf_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]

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

set first_buffer ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { set first_buffer [$iterm getInst] }
}
lassign [$first_buffer getLocation] root_x root_y
set root_net [clock_buffer $trunk_master clkbuf_macro_root $clock_net $root_x $root_y]

set count 0
dict for {gate_name iterms} $::macro_clock_gates {
  set gate [$block findInst $gate_name]
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  $gate swapMaster $gate_master
  $gate setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $root_net
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach point $points {
    lassign $point x y iterm
    set net [clock_buffer $leaf_master clkbuf_macro_[incr count] $gated_net $x $y]
    $iterm connect $net
    puts "[[$iterm getInst] getName] [[$iterm getMTerm] getName] clocked by clkbuf_macro_$count behind $gate_name"
  }
}
# PORT BUFFERS
# The placer can leave a port buffer far from its pin: in clock-port-8 the
# buffers of st_level[0] to [3] stood 170 um from their pins, and the top saw
# 332 ps of slew there. Port buffers farther than 30 um go beside their pins.
source [file join [file dirname [info script]] port_buffers.tcl]
set dbu [$block getDefUnits]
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
