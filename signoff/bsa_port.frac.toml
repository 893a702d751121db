# Release 1.4 of the partition: release 1.3's routed layout with the frac ECO (eco/frac_reset.rtl.patch,
# flow/frac_eco.tcl), which adds one AND2 in front of each of the 24 lane frac registers.
include = ["signoff/bsa_port.limits.toml", "signoff/bsa_port.common.toml"]
name = "bsa_port_frac"
design = "build/frac/bsa_port.json"

[files]
synth = "build/frac/bsa_port/synth/bsa_port.v"
def = "build/bsa_port/frac/bsa_port.def"
gds = "build/bsa_port/frac/bsa_port.gds"

# THE ECO
# Its start is release 1.3's routed layout as make rebuilds it. Each new cell takes the place of filler cells beside
# its register, and the frozen check does not count fillers, so no cell is excepted.
[frozen]
start = "build/bsa_port/final/bsa_port.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

# One AND2 for each of the 24 frac registers (eco/frac_reset.rtl.patch).
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
