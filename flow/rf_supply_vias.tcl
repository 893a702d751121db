# REGISTER-FILE SUPPLY VIAS
# The partition's POST_PDN_TCL step, right after the power grid is drawn and
# before any cell is placed.
#
# The power grid (flow/pdn_port.tcl, grid "macros") joins each M5 strap to a
# register file's M4 supply bar (0.096 um high) with a generated via of two
# 0.216 x 0.024 um cuts whose M4 pad covers the bar exactly: 0.216 x 0.096 um.
# Inside the partition the bar, a pin of the register file's abstract, hides
# that pad. A hardened copy of the partition holds the register file as an
# empty cell, and there the pad stands alone: 0.096 um is four minimum M4
# widths, an even multiple, which the kit's deck forbids (M4.W.3).
#
# Each such via is replaced by one that is legal alone, on the 0.024 um grid
# and inside the bar:
#   M4  0.216 x 0.072 um, three minimum widths, from the bar's bottom edge
#   V4  one 0.216 x 0.024 um cut, 0.024 um above the pad's bottom edge, so that
#       M4 encloses it by 0.024 um above and below (V4.M4.EN.1 asks 0.011 on
#       two opposite sides) and it is as wide as the M5 strap (V4.M5.AUX.2)
#   M5  0.216 x 0.072 um, inside the strap
# Every new shape lies inside the old via's metal (the bar's area on M4, the
# strap on M5). Drawn here, the placer, the tree builder and both routers see
# the final supply wiring. Until release 1.1 the same swap ran on the routed
# database instead, since that release changed the metal only. The script
# stops if a via on a bar is not the generated one, or if a bar is off the
# grid.

set rf_master  $::env(RF_VIA_MACRO)
set rf_via_name bsa_rf_v45_216x72

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [expr {round(0.024 * $dbu)}]
set half_w [expr {round(0.108 * $dbu)}]
set pad_h  [expr {3 * $grid}]
set bar_h  [expr {4 * $grid}]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]

# The supply bars of every register file, in the partition's coordinates.
set bars {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $rf_master} {
    continue
  }
  set xform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set rect [$box getBox]
        $xform apply $rect
        lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
if {[llength $bars] == 0} {
  error "rf_supply_vias: no supply bar of $rf_master found"
}
foreach bar $bars {
  lassign $bar x1 y1 x2 y2
  if {$y2 - $y1 != $bar_h || $y1 % $grid != 0} {
    error "rf_supply_vias: bar $bar is not [expr {4 * 0.024}] um high on the 0.024 um grid"
  }
}

# The bar that holds a point, or an empty list.
proc rf_bar_at {bars x y} {
  foreach bar $bars {
    lassign $bar x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $bar
    }
  }
  return {}
}

# The new via, centred on its pad.
set via [$block findVia $rf_via_name]
if {$via eq "NULL"} {
  set via [odb::dbVia_create $block $rf_via_name]
  set ph [expr {$pad_h / 2}]
  set ch [expr {$grid / 2}]
  odb::dbBox_create $via $m4 -$half_w -$ph $half_w $ph
  odb::dbBox_create $via $v4 -$half_w -$ch $half_w $ch
  odb::dbBox_create $via $m5 -$half_w -$ph $half_w $ph
}

set replaced 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set moves {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set old [$sbox getBlockVia]
      if {$old eq "NULL" || $old eq $via} {
        continue
      }
      set cut_layers {}
      foreach b [$old getBoxes] {
        lappend cut_layers [[$b getTechLayer] getName]
      }
      if {"V4" ni $cut_layers} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set bar [rf_bar_at $bars $x $y]
      if {$bar eq {}} {
        continue
      }
      # Only the macro grid's vias lie on a bar; its pad is the bar itself.
      set m4_box {}
      foreach b [$old getBoxes] {
        if {[$b getTechLayer] eq $m4} {
          set m4_box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
      }
      lassign $m4_box bx1 by1 bx2 by2
      if {$by2 - $by1 != $bar_h || $bx2 - $bx1 != 2 * $half_w} {
        error "rf_supply_vias: via [$old getName] at $x $y on a bar has an M4 pad of $m4_box"
      }
      lappend moves [list $sbox $x [expr {[lindex $bar 1] + $pad_h / 2}] [$sbox getWireShapeType]]
    }
    foreach move $moves {
      lassign $move sbox x y shape
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via $x $y $shape
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "rf_supply_vias: no via on a supply bar was found"
}
puts "rf_supply_vias: $replaced vias onto [llength $bars] supply bars replaced by $rf_via_name"
