# LANE FRAC RESET ECO
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The same hold uncertainty on the register files' clock pins as the routed ECO of the release (flow/eco.tcl).
if {[info exists ::env(MACRO_HOLD_PINS)]} {
  set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [get_pins -hierarchical $::env(MACRO_HOLD_PINS)]
}

# THE PATCH IN GATES
# The smallest AND2 that the flow may use (DONT_USE_CELLS bars the xp sizes), LVT as the registers, and one for each
# frac bit of each lane.
set frac_gate AND2x2_ASAP7_75t_L
set frac_bits 24
set gate_master [[ord::get_db] findMaster $frac_gate]
if {$gate_master eq "NULL"} {
  error "no cell $frac_gate"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc write_list {path items} {
  set stream [open $path w]
  foreach item $items {
    puts $stream $item
  }
  close $stream
}

# BEFORE
extract_corners $::env(OUT)/before.spef
lassign [report_stage before] setup_before hold_before slews_before caps_before
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(OUT)/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT)/hold_before.rpt

# THE REGISTERS AND THE RESET
set registers {}
set synchronizer NULL
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_launch\.g_lane\[\d\]\.u_lane\.held_frac\[\d\]} $name] && [string match *DF* $master]} {
    lappend registers $inst
  }
  if {[string match {u_reset.stages\[1\]*} $name] && [string match DFF* $master]} {
    set synchronizer $inst
  }
}
if {[llength $registers] != $frac_bits || $synchronizer eq "NULL"} {
  error "found [llength $registers] frac registers of $frac_bits, and synchronizer $synchronizer"
}

# The nets that carry the synchronized reset, active low: the last stage's QN and all that buffers pass on of it
# with that polarity, through the reset's buffer tree.
set queue [list [[$synchronizer findITerm QN] getNet] 1]
set reset_nets {}
while {[llength $queue]} {
  set queue [lassign $queue net active_low]
  if {$active_low} {
    lappend reset_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set next [output_net [$iterm getInst]]
    if {$next eq "NULL"} continue
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend queue $next $active_low
    } elseif {[string match INV* $master]} {
      lappend queue $next [expr {!$active_low}]
    }
  }
}
puts "reset nets, active low: [llength $reset_nets]"

# FREE SITES
# Filler cells of each row, by their left edge. A new cell may take the place of a run of abutting fillers whose
# widths add up exactly to its own, so that no gap is left to fill.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
set width [$gate_master getWidth]
set places {}
dict for {y row} $fillers {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set first 0} {$first < $count} {incr first} {
    set span 0
    set run {}
    set edge [lindex $row $first 0]
    for {set index $first} {$index < $count && $span < $width} {incr index} {
      lassign [lindex $row $index] x w inst
      if {$x != $edge} break
      lappend run $inst
      incr span $w
      incr edge $w
    }
    if {$span == $width} {
      lappend places [list [lindex $row $first 0] $y $run]
    }
  }
}
puts "exact places for $frac_gate: [llength $places]"

# THE CHANGE
# Each AND2 goes into a place that fillers held beside its register, so no placed cell moves.
global_route -start_incremental
set added {}
set removed {}
set touched [dict create]
set taken [dict create]
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  regexp {g_lane\[(\d)\]\.u_lane\.held_frac\[(\d)\]} [plain [$register getName]] -> lane bit
  set d_pin [$register findITerm D]
  set old_net [$d_pin getNet]
  set box [$register getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]

  # The reset net with a pin nearest the register.
  set best ""
  foreach net $reset_nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  set reset_net [lindex $best 1]

  # The nearest free place, by the new cell's centre.
  set best ""
  foreach place $places {
    lassign $place x y run
    if {[dict exists $taken "$x $y"]} continue
    set overlap 0
    foreach inst $run {
      if {[dict exists $taken $inst]} {
        set overlap 1
      }
    }
    if {$overlap} continue
    set distance [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place]
    }
  }
  if {$best eq ""} {
    error "no free place for the gate of [$register getName]"
  }
  lassign [lindex $best 1] x y run
  set orient [[lindex $run 0] getOrient]
  foreach inst $run {
    dict set taken $inst 1
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict set taken "$x $y" 1

  set name "eco_frac_reset_${lane}_${bit}"
  set gate [odb::dbInst_create $block $gate_master $name]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "eco_frac_d_${lane}_${bit}"]
  $d_pin disconnect
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $new_net
  $d_pin connect $new_net
  lappend added $name
  foreach net [list $old_net $reset_net $new_net] {
    dict set touched [$net getName] 1
  }
  puts [format "%s: %s at %.3f %.3f %s, %.1f um from %s/D, reset from %s" $name $frac_gate \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {double([lindex $best 0]) / $dbu}] \
    [plain [$register getName]] [$reset_net getName]]
}
global_connect
puts "added [llength $added] cells, removed [llength $removed] fillers, [dict size $touched] nets touched"

# ROUTING OF THE TOUCHED NETS
# Only the old D nets, the new nets and the reset net lose their wires and are routed again, incrementally, so the
# rest of release 1.3's routing stays as it was.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(OUT)/frac_drc.rpt -verbose 1
  set report [open $::env(OUT)/frac_drc.rpt]
  set text [read $report]
  close $report
  set markers [regexp -all {violation type:} $text]
  puts "detailed route call $call: $markers markers"
  if {$markers == 0} break
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$markers} {
  error "the router left $markers markers"
}
set before_fill [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set new_fillers [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
check_placement
puts "fillers placed after routing: $new_fillers"

# AFTER
# OpenRCX (flow/rcx.tcl) extracts the layout again. The script fails if the new cells leave a setup, hold, slew or
# capacitance miss that was not there before.
extract_corners $::env(OUT)/after.spef
lassign [report_stage after] setup hold slews caps
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(OUT)/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT)/hold_after.rpt
report_checks -path_delay max -through [get_pins eco_frac_reset_*/Y] -group_path_count 24 -digits 1 \
  > $::env(OUT)/frac_setup.rpt
report_checks -path_delay min -through [get_pins eco_frac_reset_*/Y] -group_path_count 24 -digits 1 \
  > $::env(OUT)/frac_hold.rpt

write_list $::env(OUT)/added.txt $added
write_list $::env(OUT)/removed.txt $removed
write_list $::env(OUT)/touched.txt [lsort [dict keys $touched]]

set broken {}
if {$setup < min($setup_before, $::env(ECO_SETUP_MARGIN))} {
  lappend broken "setup $setup ps"
}
if {$hold < min($hold_before, $::env(ECO_HOLD_MARGIN))} {
  lappend broken "hold $hold ps"
}
if {$slews > $slews_before} {
  lappend broken "$slews slew misses"
}
if {$caps > $caps_before} {
  lappend broken "$caps capacitance misses"
}
if {$new_fillers} {
  lappend broken "$new_fillers fillers added"
}
if {[llength $broken]} {
  error "the ECO broke: [join $broken {, }]"
}
puts "broke nothing: setup, hold and limits as before or within the margins"
# The database stands in for the flow's 5_route.odb of the ECO's own variant.
write_db $::env(OUT_DB)
