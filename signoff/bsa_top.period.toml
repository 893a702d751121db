# The top under its benches at another clk_smp period: the RTL, its synthesis and its routed netlist. The variant
# names the design description, g900 for the 0.90 ns grade's or pN for a period of N ns, which make writes (make
# bench-period-bsa_top PERIOD=N). There is no extra bench, so the mutant figures are the design's own benches'.
include = ["signoff/bsa_top.limits.toml", "signoff/bsa_top.common.toml"]
name = "bsa_top_$variant"
design = "build/designs/bsa_top.$variant.json"
patience = 4

[vars]
variant = "g900"

[files]
synth = "build/bsa_top/synth/bsa_top.v"
def = "build/bsa_top/final/bsa_top.def"
gds = "build/bsa_top/final/bsa_top.gds"

[[macro]]
name = "bsa_port"
lef = "build/bsa_port/final/views/bsa_port.lef"
gds = "build/bsa_port/final/bsa_port.gds"
lib = { slow = "build/bsa_port/final/views/bsa_port_slow.lib", fast = "build/bsa_port/final/views/bsa_port_fast.lib", typical = "build/bsa_port/final/views/bsa_port_typ.lib" }
