proc is_flop {inst} {
  string match {*DFF*} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_flop $inst] || [is_scan_flop $inst]} { return "" }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Flop behind a data pin, through buffers and inverters, or "".
proc source_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_flop $driver] || [is_scan_flop $driver]} { return $driver }
    set inputs [lmap pin [$driver getITerms] {
      expr {[$pin isInputSignal] && [$pin getSigType] ni {POWER GROUND} ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1} { return "" }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# The one flop that an output feeds, through buffers and inverters, or "".
proc sole_flop_load {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {[is_flop $inst] || [is_scan_flop $inst]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    if {[llength $outputs] != 1} { return "" }
    set iterm [lindex $outputs 0]
  }
  return ""
}

# First stages of synchronizers: flops that take a flop of another clock with
# no logic between, and feed one flop of their own clock and nothing else.
# Held data that crosses beside a synchronizer feeds logic, so it stays in.
proc first_stages {flops} {
  set stages {}
  foreach inst $flops {
    set source [source_flop [$inst findITerm D]]
    if {$source eq ""} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {[clock_root [$source findITerm CLK]] eq $clock} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL"} { set output [$inst findITerm Q] }
    set next [sole_flop_load $output]
    if {$next ne "" && [clock_root [$next findITerm CLK]] eq $clock} {
      lappend stages $inst
    }
  }
  return $stages
}

# Removes a driver that no longer drives anything, and so on up its inputs.
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { remove_dead [$iterm getInst] }
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
