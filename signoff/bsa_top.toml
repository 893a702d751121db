# Release 1.5 of the top.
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

# The locked benches read frac only with valid, so a wrong reset value of held_frac survives their mutant runs.
# This bench holds every lane frac output to 0 after two resets.
[[extra_bench]]
top = "bsa_frac_reset_tb"
files = ["bench/bsa_frac_reset_tb.sv"]

# FAULTS
# The register port's fault that release 1.5 mends, planted again: the bench must fail on it.
[[fault]]
patch = "tests/faults/regport_served_again.patch"
fails = "bench"
