# Release 1.4 of the top: release 1.3's layout, unchanged, with the partition of the frac ECO in its stream and
# in its timing.
include = ["signoff/bsa_top.limits.toml", "signoff/bsa_top.common.toml"]
name = "bsa_top_frac"
design = "build/frac/bsa_top.json"
patience = 4

[files]
synth = "build/frac/bsa_top/synth/bsa_top.v"
def = "build/bsa_top/frac/bsa_top.def"
gds = "build/bsa_top/frac/bsa_top.gds"

[[macro]]
name = "bsa_port"
lef = "build/bsa_port/frac/views/bsa_port.lef"
gds = "build/bsa_port/frac/bsa_port.gds"
lib = { slow = "build/bsa_port/frac/views/bsa_port_slow.lib", fast = "build/bsa_port/frac/views/bsa_port_fast.lib", typical = "build/bsa_port/frac/views/bsa_port_typ.lib" }
report = "build/signoff/bsa_port.frac/report.json"

# THE ECO
# Its start is release 1.3's routed top as make rebuilds it, which stays as it is in every layer.
[frozen]
start = "build/bsa_top/final/bsa_top.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the top's layout is release 1.3's; only the partition inside it changes"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# The locked benches read frac only with valid, so a wrong reset value of held_frac survived their mutant runs
# (survivor 29 of signoff-top-frac-2). This bench holds every lane frac output to 0 after two resets.
[[extra_bench]]
top = "bsa_frac_reset_tb"
files = ["bench/bsa_frac_reset_tb.sv"]
