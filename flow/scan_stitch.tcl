source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own placement here. A quick one
# without timing gives the locations that the chains follow.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Orders {x y item} points along rows that run east and west in turn, from
# the north, so that neighbours in the list are neighbours on the die.
proc serpentine {points bands} {
  set core [[ord::get_db_block] getCoreArea]
  set band_h [expr {max(1, ([$core yMax] - [$core yMin]) / $bands)}]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set band [expr {([$core yMax] - $y) / $band_h}]
    if {$band % 2} { set x [expr {-$x}] }
    lappend keyed [list $band $x $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc located {insts} {
  lmap inst $insts { list {*}[center $inst] $inst }
}

# Drives an output port from a net through a new buffer, in place of what the
# netlist tied it to. The flow sources this file inside a proc, hence the
# global name.
set ::scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]
proc drive_port {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  if {$net eq $port_net} {
    return ""
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_dead $old
    }
  }
  set buffer [odb::dbInst_create $block $::scan_buffer "scan_out_buffer_[string map {[ _ ] {}} $port]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

proc port_net {port} {
  [[ord::get_db_block] findBTerm $port] getNet
}

# CHAINS OF THE OWN FLOPS
# SCAN_CHAINS lists clock:first:count, the chains that each clock's flops
# fill, balanced to within one flop.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
set new_cells {}
set chain_lengths [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock first count
  if {![dict exists $domains $clock]} {
    utl::error FLW 921 "No scan flops on clock $clock."
  }
  # Rows of at most about 5 um: with four rows a chain, the top's one clk_smp
  # chain ran through rows 110 um tall and zigzagged across each of them.
  set core [$block getCoreArea]
  set rows [expr {max(4 * $count, round(([$core yMax] - [$core yMin]) / (5.0 * $dbu)))}]
  set ordered [serpentine [located [dict get $domains $clock]] $rows]
  dict unset domains $clock
  set total [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set chain [expr {$first + $k}]
    set members [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $inst QN]
    }
    lappend new_cells [drive_port "scan_out\[$chain\]" $previous]
    dict set chain_lengths $chain [llength $members]
  }
}
if {[dict size $domains] > 0} {
  utl::error FLW 922 "Scan flops on clocks without chains: [dict keys $domains]"
}

# CHAINS THROUGH THE PARTITIONS
# Chain k runs through chain k of each partition in the order that the netlist wires them, from scan_in[k]
# onwards; only the buffer at scan_out[k] is added here.
if {[info exists ::env(SCAN_PARTITION)] && $::env(SCAN_PARTITION) ne ""} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_PARTITION)} {
      lappend partitions $inst
    }
  }
  for {set chain 0} {$chain < $::env(SCAN_PARTITION_CHAINS)} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set order {}
    while {1} {
      set next ""
      foreach inst $partitions {
        if {[[$inst findITerm "scan_in\[$chain\]"] getNet] eq $previous} {
          set next $inst
        }
      }
      if {$next eq "" || [lsearch -exact $order [$next getName]] >= 0} {
        break
      }
      lappend order [$next getName]
      set previous [net_of_output $next "scan_out\[$chain\]"]
    }
    if {[llength $order] != [llength $partitions]} {
      utl::error FLW 924 "Scan chain $chain passes [llength $order] of [llength $partitions] partitions"
    }
    lappend new_cells [drive_port "scan_out\[$chain\]" $previous]
    dict set chain_lengths $chain "[llength $order] partitions, [join $order { }]"
  }
}
dict for {chain length} $chain_lengths {
  utl::info FLW 923 "Scan chain $chain: $length"
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in the functional constraints, so repair
# leaves it alone. Its loads get buffers of at most 24 loads each, grouped by
# place, and so on up to the port.
# The first level drives the flops of one place, and the levels above it drive
# buffers spread over the core, where a BUFx4 broke the slew limit by 10 ps
# at SS (clock-port-8).
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set upper_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set level_master $tree_buffer
set fanout 24
set net [port_net scan_en]
set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set net [[$port_buffer findITerm Y] getNet]
  }
}
set count 0
while {[llength [$net getITerms]] > $fanout} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set sorted [serpentine [lmap iterm $loads { list {*}[center [$iterm getInst]] $iterm }] \
    [expr {max(1, int(sqrt($groups)))}]]
  for {set start 0} {$start < [llength $sorted]} {incr start $fanout} {
    set group [lrange $sorted $start [expr {$start + $fanout - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [center [$iterm getInst]] ix iy
      incr x $ix
      incr y $iy
    }
    # A cell and a net of one name break the Verilog netlist.
    set buffer [odb::dbInst_create $block $level_master "scan_en_buffer_$count"]
    set branch [odb::dbNet_create $block "scan_en_tree_$count"]
    incr count
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
  }
  set level_master $upper_buffer
}
utl::info FLW 924 "scan_en tree: $count buffers."

# Global placement with timing removes buffers that it did not put in.
foreach cell $new_cells {
  if {$cell ne ""} {
    set_dont_touch [get_cells [$cell getName]]
  }
}

# The new cells' supply pins
global_connect
