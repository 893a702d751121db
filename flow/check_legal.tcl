# LEGALITY AND SUPPLIES
# Fails the run on an illegal cell or macro, and on a supply pin that no net reaches.
check_placement -verbose

set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  utl::error FLW 930 "[llength $open_supplies] supply pins reach no net, such as [lindex $open_supplies 0]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "legal placement, every supply pin on a net, grid of VDD and VSS in one piece"
