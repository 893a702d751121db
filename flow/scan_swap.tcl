source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { lappend flops $inst }
}

# A synchronizer's first stage stays a plain flop, so that it feeds its second
# stage alone and no chain can end on it.
set skipped [first_stages $flops]

# SWAP
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {$inst in $skipped} {
    lappend kept "[$inst getName] (synchronizer)"
    continue
  }
  if {[string match DFFHQx4* $master]} {
    utl::error FLW 911 "[$inst getName] is $master, which has no scan twin."
  }
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} $master -> drive flavor]} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "No SDFHx${drive}_$flavor for [$inst getName]."
  }

  # swapMaster refuses a master with more pins (ODB-0045), so the scan flop
  # is made anew under the old name and takes over the connections.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 913 "Swapped $swapped flops for scan flops; [llength $kept] left as they are."
foreach line $kept {
  puts "  not swapped: $line"
}
