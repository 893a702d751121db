# MACRO CLOCKS
# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the net one level above the nearest leaf buffer, so it is clocked
# with the registers around it. Only branches free of clock gates and
# inverters qualify. Leaf nets with the macro pins on them ran 80 to 150 ps
# late (a long wire to the far end of the channel) and skewed their
# registers.
proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc free_branch {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [tree_input [$driver getInst]]
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}

set block [ord::get_db_block]
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[dict exists $leaf_buffers [$buffer getName]]} continue
    if {[free_branch [$iterm getNet]]} {
      dict set leaf_buffers [$buffer getName] $buffer
    }
  }
}

set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set pins_of [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set buffer_count 0
dict for {macro iterms} $pins_of {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best_distance 1e30
  dict for {name leaf} $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set parent [tree_input $leaf]
      set best_distance $distance
    }
  }
  set name "clkbuf_macro_[incr buffer_count]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "$macro clocked by $name from [$parent getName]"
}
global_connect
detailed_placement

source [file join [file dirname [info script]] post_cts.tcl]
