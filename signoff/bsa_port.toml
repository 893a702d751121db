# Release 1.5 of the partition.
include = ["signoff/bsa_port.limits.toml", "signoff/bsa_port.common.toml"]
design = "designs/bsa_port.json"

[files]
synth = "build/bsa_port/synth/bsa_port.v"
def = "build/bsa_port/final/bsa_port.def"
gds = "build/bsa_port/final/bsa_port.gds"

# FAULTS
# The faults that release 1.5 mends, planted again: the bench must fail on each.
[[fault]]
patch = "tests/faults/full_after_last_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_overrun.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_flat_rising.patch"
fails = "bench"
