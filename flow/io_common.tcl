suppress_message PPL 70

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the pins evenly over a stretch of one die edge, in list order: west
# and east run from north to south, north and south from west to east.
proc place_edge {edge layer names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
