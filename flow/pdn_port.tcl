# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The M5 straps are the partition's supply pins, where the top lands its
# stacked vias, and they drop to the M2 rails directly. The M3 straps sit
# midway between M5 straps and share the current of the rails.
# -snap_to_grid rounds an M5 strap's width up to whole tracks, which drifts
# the set against M3 until the stacked vias collide and are dropped. The M5
# pitch (58 tracks), spacing and offset put every centre on a track instead,
# and the M3 pitch is three M5 pitches, a whole number of M3 tracks.
set pitch $::env(STRAP_PITCH)
set offset $::env(STRAP_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.234 -spacing [expr {1.5 * $pitch - 0.234}] -pitch [expr {3 * $pitch}] \
  -offset [expr {$offset + $pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing [expr {$pitch / 2 - 0.216}] -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# MACROS
# The macros' supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 0.5
add_pdn_connect -grid macros -layers {M4 M5}
