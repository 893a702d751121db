# Release 1.4 of the partition under its benches at another clk_smp period: the RTL with the frac patch, its
# synthesis and the ECO's routed netlist. The variant names the design description, g900 for the 0.90 ns grade's
# or pN for a period of N ns, which make writes (make bench-period-bsa_port PERIOD=N).
include = ["signoff/bsa_port.limits.toml", "signoff/bsa_port.common.toml"]
name = "bsa_port_frac_$variant"
design = "build/frac/bsa_port.$variant.json"

[vars]
variant = "g900"

[files]
synth = "build/frac/bsa_port/synth/bsa_port.v"
def = "build/bsa_port/frac/bsa_port.def"
gds = "build/bsa_port/frac/bsa_port.gds"
