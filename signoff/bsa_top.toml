# Release 1.3 of the top.
include = ["signoff/bsa_top.limits.toml", "signoff/bsa_top.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bsa_top/synth/bsa_top.v"
def = "build/bsa_top/final/bsa_top.def"
gds = "build/bsa_top/final/bsa_top.gds"

[[macro]]
name = "bsa_port"
lef = "build/bsa_port/final/views/bsa_port.lef"
gds = "build/bsa_port/final/bsa_port.gds"
lib = { slow = "build/bsa_port/final/views/bsa_port_slow.lib", fast = "build/bsa_port/final/views/bsa_port_fast.lib", typical = "build/bsa_port/final/views/bsa_port_typ.lib" }
