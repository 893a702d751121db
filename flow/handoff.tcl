read_db $::env(DB)
set level $::env(LEVEL)

# NETLISTS
# Fillers, taps and decaps have supply pins only. The plain netlist leaves them out, as the flow's own does, and the
# netlist with supplies keeps them for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set supply_only 1
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set supply_only 0
      }
    }
    if {$supply_only} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)/$level.v
write_verilog -include_pwr_gnd $::env(OUT)/$level.pg.v
