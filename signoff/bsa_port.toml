# Release 1.5 of the partition.
include = ["signoff/bsa_port.limits.toml", "signoff/bsa_port.common.toml"]
design = "designs/bsa_port.json"

[files]
synth = "build/bsa_port/synth/bsa_port.v"
def = "build/bsa_port/final/bsa_port.def"
gds = "build/bsa_port/final/bsa_port.gds"
