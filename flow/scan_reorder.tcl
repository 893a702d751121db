source [file join [file dirname [info script]] scan_common.tcl]

# CHAINS IN CLOCK LEAF ORDER
# The chains were stitched by place before the tree existed, so about one
# neighbour in four sat on another leaf buffer, and the derates on the tree
# below their common buffer cost hold repair on the shift path. Once the tree
# is built, each clock's chains are stitched again leaf group by leaf group,
# and cut at the same lengths as before.

# Repair may have put buffers and inverter pairs on the shift path, clock
# inverters among them, and an SI may hang off a functional inverter.
proc scan_buffer_like {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The scan flop or port buffer whose SI or A pin a net reaches, through
# buffers and inverters.
proc chain_loads {net depth} {
  set found {}
  if {$depth > 64} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found $iterm
    } elseif {[scan_buffer_like $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc drop_dead_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    if {![scan_buffer_like $inst] || [string match scan_out_buffer_* [$inst getName]]} return
    set input [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest neighbour first, from a start point.
proc nearest_order {points start} {
  set order {}
  set here $start
  while {[llength $points] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach point $points {
      set d [distance $point $here]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set here [lindex $points $best]
    lappend order [lindex $here 2]
    set points [lreplace $points $best $best]
  }
  return $order
}

set block [ord::get_db_block]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock first count

  # Present chains, head net and tail buffer of each
  set members {}
  set heads {}
  set tails {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set steps 0
    while {1} {
      set loads [chain_loads $net 0]
      if {[llength $loads] != 1} {
        utl::error FLW 931 "Chain $chain: [llength $loads] scan loads after $steps flops."
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {$steps == 0} { lappend heads [$load getNet] }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        lappend tails $load
        break
      }
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      incr steps
    }
    lappend lengths $steps
  }

  # Leaf groups, in nearest-neighbour order from the first chain's input
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf insts} $groups {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [center $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $leaf]
  }
  set pin [lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0]
  set here [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]]
  set ordered {}
  foreach leaf [nearest_order $centres $here] {
    set points [lmap inst [dict get $groups $leaf] { list {*}[center $inst] $inst }]
    foreach inst [nearest_order $points $here] {
      lappend ordered $inst
      set here [center $inst]
    }
  }

  # Stitch again at the old lengths
  set old_nets {}
  foreach inst $members {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ni $heads} { lappend old_nets [[$iterm getNet] getName] }
    $iterm disconnect
  }
  set start 0
  foreach length $lengths head $heads tail $tails {
    set previous $head
    foreach inst [lrange $ordered $start [expr {$start + $length - 1}]] {
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $inst QN]
    }
    lappend old_nets [[$tail getNet] getName]
    set buffer [$tail getInst]
    $buffer setDoNotTouch 0
    $tail disconnect
    $tail connect $previous
    $buffer setDoNotTouch 1
    incr start $length
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_dead_repeaters $net }
  }

  utl::info FLW 932 "Clock $clock: [llength $ordered] flops on [dict size $groups] leaf nets, chains of [join $lengths { }]."
  unset lengths
}
