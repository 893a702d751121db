source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ROUTED TIMING
# The router may leave a few markers, so the first extraction takes the
# layout as it is. The nets in those markers are routed again below.
extract_as_routed $::env(OUT)/routed.spef
lassign [report_stage before] setup hold slews caps
report_check_types -violators -max_slew -max_capacitance -max_count 20 > $::env(OUT)/limits_before.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(OUT)/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT)/hold_before.rpt

# ROUTER MARKERS
# The markers left sat on stacks of pin-dense cells (OA332x1 and kin) that
# share nets, where no way into the pins was found. Those cells get a site
# of room on each side, move two sites east out of line with the stack (with
# padding alone, two shorts stayed through three calls of the router), and
# all their nets are routed again.
set marked [dict create]
set crowded {}
if {[file exists $::env(DRC_REPORT)]} {
  set report [open $::env(DRC_REPORT)]
  set text [read $report]
  close $report
  set dbu [$block getDefUnits]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set marker [odb::Rect]
    $marker init [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isFixed]} continue
      if {[[[$inst getBBox] getBox] intersects $marker]} {
        lappend crowded $inst
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set marked [$net getName] 1
          }
        }
      }
    }
  }
}
puts "before [llength $crowded] cells and [dict size $marked] nets in router markers"

set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {$setup >= 0 && $hold >= $hold_margin && $slews == 0 && $caps == 0 && [dict size $marked] == 0} {
  puts "changed nothing: no setup, hold, limit or router misses"
  write_db $::env(OUT_DB)
  return
}

# REPAIR
# Cells that the repair leaves alone are locked during legalization, so only
# new and resized cells move and the routing around them stays.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
if {$slews > 0 || $caps > 0} {
  repair_design
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold < $hold_margin} {
  repair_hold $hold_margin
}

set locked {}
set changed 0
if {[llength $crowded]} {
  set_placement_padding -instances [get_cells [lmap inst $crowded {$inst getName}]] -left 1 -right 1
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $crowded {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site_width}] $y
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $crowded} {
    incr changed
  } elseif {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "changed $changed cells"

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# A call that leaves markers can be followed by another, which goes on from
# its wires.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt -verbose 1
  set report [open $::env(OUT)/eco_drc.rpt]
  set markers [regexp -all {violation type:} [read $report]]
  close $report
  puts "detailed route call $call: $markers markers"
  if {$markers == 0} break
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners $::env(OUT)/eco.spef
report_stage after
report_check_types -violators -max_slew -max_capacitance -max_count 20 > $::env(OUT)/limits_after.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(OUT)/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT)/hold_after.rpt
write_db $::env(OUT_DB)
