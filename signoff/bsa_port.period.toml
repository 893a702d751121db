# The partition under its benches at another clk_smp period: the RTL, its synthesis and its routed netlist. The
# variant names the design description, g900 for the 0.90 ns grade's or pN for a period of N ns, which make writes
# (make bench-period-bsa_port PERIOD=N).
include = ["signoff/bsa_port.limits.toml", "signoff/bsa_port.common.toml"]
name = "bsa_port_$variant"
design = "build/designs/bsa_port.$variant.json"

[vars]
variant = "g900"

[files]
synth = "build/bsa_port/synth/bsa_port.v"
def = "build/bsa_port/final/bsa_port.def"
gds = "build/bsa_port/final/bsa_port.gds"
