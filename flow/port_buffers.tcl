# Moves a port buffer beside its pin if it stands farther than the limit, free
# to be sized.
proc move_beside_pin {buffer bterm limit} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < $limit} {
    return
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2000)}]
  unset_dont_touch [get_cells [$buffer getName]]
  $buffer setLocation $x $y
  puts "moved [$buffer getName] beside [$bterm getName]"
}
