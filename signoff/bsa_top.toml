include = "signoff/bsa_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bsa_top/synth/bsa_top.v"
def = "build/bsa_top/final/bsa_top.def"
gds = "build/bsa_top/final/bsa_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsa_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "bsa_port"
lef = "build/bsa_port/final/views/bsa_port.lef"
gds = "build/bsa_port/final/bsa_port.gds"
lib = { slow = "build/bsa_port/final/views/bsa_port_slow.lib", fast = "build/bsa_port/final/views/bsa_port_fast.lib", typical = "build/bsa_port/final/views/bsa_port_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "the raw resets of both domains, each synchronized in its own domain"
