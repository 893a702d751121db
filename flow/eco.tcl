source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The sign-off read hold at the register files' data pins in the partition 5
# ps worse than this extraction does (+7.7 against +13.0 ps), and at the
# partitions' input pins in the top 6 ps worse (+6.7 against +12.8 ps). The
# clock pins that MACRO_HOLD_PINS names get the larger hold uncertainty, so
# the repair pads the ends that they capture by that much more.
if {[info exists ::env(MACRO_HOLD_PINS)]} {
  set macro_clock_pins [get_pins -hierarchical $::env(MACRO_HOLD_PINS)]
  set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
  puts "hold uncertainty $::env(MACRO_HOLD_UNCERTAINTY) ps on [llength $macro_clock_pins] macro clock pins"
}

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
# of room on each side and move two sites out of line with the stack, east
# in even rows and west in odd ones (with padding alone, two shorts stayed
# through three calls of the router), and all their nets are routed again.
set marked [dict create]
set crowded {}
if {[file exists $::env(DRC_REPORT)]} {
  set report [open $::env(DRC_REPORT)]
  set text [read $report]
  close $report
  set dbu [$block getDefUnits]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    # The cells in the rows just above and below the marker count too: one
    # moved out of line alone met the next cell of the stack instead.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set marker [odb::Rect]
    $marker init [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu) - $row_height}] [expr {round($x2 * $dbu)}] \
      [expr {round($y2 * $dbu) + $row_height}]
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
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {$setup >= $setup_margin && $hold >= $hold_margin && $slews == 0 && $caps == 0 && [dict size $marked] == 0} {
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
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold < $hold_margin} {
  repair_hold $hold_margin
}

set locked {}
set changed 0
if {[llength $crowded]} {
  set_placement_padding -instances [get_cells [lmap inst $crowded {$inst getName}]] -left 1 -right 1
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst $crowded {
    lassign [$inst getLocation] x y
    set step [expr {($y / $row_height) % 2 ? -2 : 2}]
    $inst setLocation [expr {$x + $step * $site_width}] $y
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
# A call that leaves markers is followed by another. Going on from its own
# wires, the router kept one M2 short between two stacked OA332x1 cells
# through three calls, so the nets in the markers lose their wires first and
# are routed afresh on their guides.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt -verbose 1
  set report [open $::env(OUT)/eco_drc.rpt]
  set text [read $report]
  close $report
  set markers [regexp -all {violation type:} $text]
  puts "detailed route call $call: $markers markers"
  if {$markers == 0} break
  set rerouted {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && $name ni $rerouted} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $name
    }
  }
  puts "detailed route call $call: [llength $rerouted] nets in its markers unrouted"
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
