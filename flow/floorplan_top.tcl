set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_h [expr {[$die yMax] / double($dbu)}]

# PARTITIONS BY INDEX
set partition_master bsa_port
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    utl::error FLW 931 "Partition [$inst getName] has no index in its name."
  }
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 932 "Expected partitions 0 to 7, found [lsort -integer [dict keys $partitions]]."
}

# TWO COLUMNS OF FOUR
# Row r from the north holds partition 2r west and 2r+1 east. The origins
# sit on a 0.432 um grid in x and 0.048 um in y, which keeps the partitions'
# pins on the top's tracks.
set master [[ord::get_db] findMaster $partition_master]
set part_w [expr {[$master getWidth] / double($dbu)}]
set part_h [expr {[$master getHeight] / double($dbu)}]
set edge $::env(PARTITION_EDGE)
set spine $::env(PARTITION_SPINE)
set band $::env(PARTITION_BAND)
set channel $::env(PARTITION_CHANNEL)
set column_x [list $edge [expr {$edge + $part_w + $spine}]]

dict for {index inst} $partitions {
  set row [expr {$index / 2}]
  set x [expr {0.432 * round([lindex $column_x [expr {$index % 2}]] / 0.432)}]
  set y [expr {$die_h - $band - $part_h - $row * ($part_h + $channel)}]
  set y [expr {0.048 * round($y / 0.048)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
dict for {index inst} $partitions {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set ly [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set ux [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set uy [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
}

# FEEDTHROUGH STAGES
# Each end of the feedthrough has 500 ps of the cycle, so its first stage is
# held in the south band and its second in the north band.
set lowest [[dict get $partitions 6] getBBox]
set highest [[dict get $partitions 0] getBBox]
set bands [list \
  $::env(FEEDTHROUGH_SOUTH) [list [$core xMin] [$core yMin] [$core xMax] [expr {[$lowest yMin] - round($halo * $dbu)}]] \
  $::env(FEEDTHROUGH_NORTH) [list [$core xMin] [expr {[$highest yMax] + round($halo * $dbu)}] [$core xMax] [$core yMax]]]
foreach {pattern box} $bands {
  set name [string map {* {} . _} $pattern]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 933 "$members cells of $pattern held in [lmap value $box {expr {$value / double($dbu)}}]."
}

source [file join [file dirname [info script]] io_top.tcl]
