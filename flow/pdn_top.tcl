# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH AND OWN ROWS
# The M8 and M9 mesh spans the die. The top's own rows in the spine,
# channels, bands and edge columns get M5 straps, which pdngen cuts at the
# partitions, and stacked vias up to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.52 -pitch 5.472 -offset 1.0 -snap_to_grid
# The bumps feed M9 at points, so the drop is mostly lateral in M8 and M9.
# Their straps are as wide as the deck allows (2 um) with its 1 um spacing for
# wide metal, and every gap is 1.1 um.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The deck wants 45 nm between V6 cuts and pdngen's arrays stand 34 nm apart,
# and its M8 to M9 arrays break the wire check, so both get a wider pitch.
# The stack's M6 and M7 pads take the height of the cut array, and an M6
# shape may be at most 640 nm tall, so the stack under a 1.9 um M8 strap keeps
# seven rows of cuts (522 nm of M6) instead of twenty-four.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's M5 straps are its supply pins, and the M8 straps land on
# them.
define_pdn_grid -name partitions -macro -cells bsa_port -voltage_domains CORE -halo 1.0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
