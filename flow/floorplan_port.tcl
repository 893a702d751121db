set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# MACROS BY BANK AND INDEX
# The bank and the macro index are the first two numbers after "bank" in the
# hierarchical name, such as u_buffer.g_bank[1].g_slice[4].u_sram.u_macro.
set macro_master fakeregfile_64x64
set index_pattern {bank\D*(\d+)\D+(\d+)}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {![regexp $index_pattern $name -> bank index]} {
    utl::error FLW 901 "Macro $name has no bank and index in its name."
  }
  if {[dict exists $macros "$bank $index"]} {
    utl::error FLW 902 "Macros [dict get $macros "$bank $index"] and $name share bank $bank index $index."
  }
  dict set macros "$bank $index" $inst
}
if {[dict size $macros] != 12} {
  utl::error FLW 903 "Found [dict size $macros] instances of $macro_master, expected 12."
}

# MACRO ROWS
# Bank 0 sits on the north edge and bank 1 on the south edge. In each row the
# macros pair up as MY then R0, so both pin edges of a pair face one channel,
# and the pairs abut back to back. Bank 1 is mirrored about x as well, so the
# read and write data pins of both banks face the central band.
set master [[ord::get_db] findMaster $macro_master]
set macro_w [expr {[$master getWidth] / double($dbu)}]
set macro_h [expr {[$master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set pair_w [expr {2 * $macro_w + $channel}]

# A pair spans a whole number of M5 strap pitches, and the block is shifted
# so that each channel's rows start 0.15 um before an M5 strap. Rows in a
# channel are short and fed from their ends, and a strap far from an end
# left the largest static drop of the partition there.
set strap_step [expr {$::env(STRAP_PITCH) / 2}]
set first_strap [expr {$core_lx + $::env(STRAP_OFFSET)}]
set block_lx [expr {($core_lx + $core_ux) / 2 - 1.5 * $pair_w}]
set row_start [expr {$block_lx + $macro_w + $::env(MACRO_ROWS_HALO_X) + 0.15}]
set shift [expr {$first_strap + $strap_step * round(($row_start - $first_strap) / $strap_step) - $row_start}]
set block_lx [expr {round(($block_lx + $shift) * $dbu) / double($dbu)}]

# The macro pins sit on M4 tracks when the origin is on a multiple of
# 0.048 um. Mirrored about x, a pin centre moves to the height less its
# offset, so bank 1's origin is shifted by twice the centre less the height.
set track 0.048
set pin_box [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry]
set pin_y [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2.0 / $dbu}]
set mirror_offset [expr {fmod(2 * $pin_y - $macro_h, $track)}]
if {$mirror_offset < 0} {
  set mirror_offset [expr {$mirror_offset + $track}]
}
set row_y [list [expr {$track * floor(($core_uy - $macro_h) / $track)}] \
  [expr {$track * ceil(($core_ly - $mirror_offset) / $track) + $mirror_offset}]]
set orientations {{MY R0} {R180 MX}}

for {set bank 0} {$bank < 2} {incr bank} {
  for {set index 0} {$index < 6} {incr index} {
    set inst [dict get $macros "$bank $index"]
    set x [expr {$block_lx + ($index / 2) * $pair_w + ($index % 2) * ($macro_w + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $bank]] \
      -orientation [lindex $orientations $bank [expr {$index % 2}]] -exact
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# A hard blockage around each macro keeps cells off its pins and
# obstructions. The channel of each pair gets a soft one: global placement
# leaves it to the pins' wires, and repair may still put buffers there.
set halo $::env(MACRO_HALO)
dict for {key inst} $macros {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set ly [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set ux [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set uy [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
  lassign $key bank index
  if {$index % 2 == 0} {
    set partner [[dict get $macros "$bank [expr {$index + 1}]"] getBBox]
    set channel_box [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$partner xMin] [$box yMax]]
    $channel_box setSoft
  }
}

# The detector (west) and the aligner and launcher (east) are pulled to their
# sides by the pins and the macro pins, so no fence is drawn for them.

source [file join [file dirname [info script]] io_port.tcl]
