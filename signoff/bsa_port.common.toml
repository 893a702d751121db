# Sign-off settings that the partition's configurations share.

[[mode]]
name = "func"
sdc = ["constraints/bsa_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsa_port.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic, and the port is kept for the scan interface that the top wires to every partition"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw clk_smp reset, synchronized inside the partition"

# PORT BUDGETS
# Derived from the top's in the plan (Port budgets of the partition).
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
