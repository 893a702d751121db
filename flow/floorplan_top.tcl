# The swap makes every flop anew, which drops it from any group, so it runs
# ahead of the groups below.
source [file join [file dirname [info script]] scan_swap.tcl]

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

source [file join [file dirname [info script]] io_top.tcl]

# FEEDTHROUGH STAGES
# Each end of the feedthrough has 500 ps of the cycle, so its first stage is
# held in the south band and its second in the north band, in columns of
# FEEDTHROUGH_CHUNK bits under their pins. No other cell may enter a region,
# so the regions take only the outer FEEDTHROUGH_DEPTH of a band and leave
# the rest to the port buffers and repeaters.
set depth [expr {round($::env(FEEDTHROUGH_DEPTH) * $dbu)}]
set bands [list \
  $::env(FEEDTHROUGH_SOUTH) ft_in [$core yMin] [expr {[$core yMin] + $depth}] \
  $::env(FEEDTHROUGH_NORTH) ft_out [expr {[$core yMax] - $depth}] [$core yMax]]
set chunk $::env(FEEDTHROUGH_CHUNK)
foreach {pattern port band_ly band_uy} $bands {
  # Names keep the netlist's escaped brackets (south_stage\[5\]).
  set stages [dict create]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
      dict set stages $bit $inst
    }
  }
  set bits [lsort -integer [dict keys $stages]]
  set pin_x [lmap bit $bits {
    set box [[$block findBTerm "$port\[$bit\]"] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set step [expr {([lindex $pin_x end] - [lindex $pin_x 0]) / double([llength $bits] - 1)}]
  set name [string map {* {} . _} $pattern]
  for {set first 0} {$first < [llength $bits]} {incr first $chunk} {
    set last [expr {min($first + $chunk, [llength $bits]) - 1}]
    set lx [expr {max([$core xMin], round([lindex $pin_x $first] - $step / 2))}]
    set ux [expr {min([$core xMax], round([lindex $pin_x $last] + $step / 2))}]
    set region [odb::dbRegion_create $block ${name}_$first]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $lx $band_ly $ux $band_uy
    set group [odb::dbGroup_create $region ${name}_$first]
    foreach bit [lrange $bits $first $last] {
      $group addInst [dict get $stages $bit]
    }
  }
  utl::info FLW 933 "[llength $bits] cells of $pattern held in columns of $chunk bits under $port."
}

# GRANT CORE
# The grant's own registers and their fan-in are fenced at the north end of
# the spine. Left free, they spread along the spine with the port slices, and
# the 17-bit window sum (about 20 full adders) missed setup by up to 100 ps.
set core_cells [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[string match $::env(GRANT_CORE) [$inst getName]] && ![string match $::env(GRANT_SLICES) [$inst getName]]} {
    dict set core_cells [$inst getName] $inst
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $core_cells [$source getName]] || [[$source getMaster] isBlock] ||
          [is_flop $source] || [is_scan_flop $source]} continue
      dict set core_cells [$source getName] $source
      lappend queue $source
    }
  }
}
set area 0
dict for {name inst} $core_cells {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set west [[dict get $partitions 0] getBBox]
set east [[dict get $partitions 1] getBBox]
set fence_lx [expr {[$west xMax] + round($halo * $dbu)}]
set fence_ux [expr {[$east xMin] - round($halo * $dbu)}]
set fence_uy [expr {[$core yMax] - $depth}]
set fence_ly [expr {round($fence_uy - $area / $::env(GRANT_CORE_DENSITY) / ($fence_ux - $fence_lx))}]
set region [odb::dbRegion_create $block grant_core]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_lx $fence_ly $fence_ux $fence_uy
set group [odb::dbGroup_create $region grant_core]
dict for {name inst} $core_cells {
  $group addInst $inst
}
utl::info FLW 934 "[dict size $core_cells] cells of the grant core fenced in [expr {($fence_uy - $fence_ly) / double($dbu)}] um of the spine."
