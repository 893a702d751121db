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
scheme = "other"
from = ["rst_smp_n"]
to = ["u_port*.rst_n"]
modes = ["func"]
reason = "each partition synchronizes the raw clk_smp reset itself; its own sign-off checks that synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "the raw resets of both domains, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.done"]
reason = "the register port's request and acknowledge, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_address", "u_regport.access_write", "u_regport.access_data"]
reason = "held by the clk_cfg side from the request until the acknowledge; clk_smp uses them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_word"]
reason = "held by the clk_smp side while its acknowledge is high; clk_cfg captures it when the synchronized acknowledge rises"
