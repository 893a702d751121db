# REGISTER-FILE WRITE MASKS
# The tie repair gives every mask pin a tie cell of its own. The 64 mask pins
# of a register file sit together on its pin edge, so each group of
# neighbouring bits is tied to the group's first tie cell, and the others go.
set block [ord::get_db_block]
set group_size $::env(RF_TIE_GROUP)
set merged 0
set ties 0
set kept_nets {}

proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && [string match TIEHI* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

set macros [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $::env(RF_VIA_MACRO)]
foreach entry $macros {
  set inst [lindex $entry 0]
  set bits [llength [lsearch -all -glob [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {wmask_in*}]]
  for {set first 0} {$first < $bits} {incr first $group_size} {
    set kept_pin [$inst findITerm "wmask_in\[$first\]"]
    set kept_tie [tie_of $kept_pin]
    if {$kept_tie eq ""} {
      utl::error FLW 931 "[$inst getName]/wmask_in\[$first\] is not driven by a tie cell of its own."
    }
    set kept_net [$kept_pin getNet]
    lappend kept_nets [$kept_net getName]
    incr ties
    for {set bit [expr {$first + 1}]} {$bit < min($first + $group_size, $bits)} {incr bit} {
      set pin [$inst findITerm "wmask_in\[$bit\]"]
      set tie [tie_of $pin]
      if {$tie eq ""} {
        utl::error FLW 932 "[$inst getName]/wmask_in\[$bit\] is not driven by a tie cell of its own."
      }
      set net [$pin getNet]
      $pin disconnect
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      $pin connect $kept_net
      incr merged
    }
  }
}
set_dont_touch [get_nets $kept_nets]
utl::info FLW 933 "Write masks: $ties tie cells left, $merged merged into them."
