# Sign-off settings that the top's configurations share.

[[mode]]
name = "func"
sdc = ["constraints/bsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsa_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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
reason = "the raw resets of both domains, each synchronized in its own domain, and the clk_smp reset also in clk_cfg for the register port"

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

# BUMP SOURCES: written by scripts/bump_sources.py from the routed DEF; do not edit by hand
[power]
sources.VDD = [["M9", 30.080, 9.990], ["M9", 30.080, 15.990], ["M9", 30.080, 21.990], ["M9", 24.080, 9.990], ["M9", 24.080, 15.990], ["M9", 24.080, 21.990], ["M9", 18.080, 9.990], ["M9", 18.080, 15.990], ["M9", 18.080, 21.990], ["M9", 30.080, 69.990], ["M9", 30.080, 75.990], ["M9", 30.080, 81.990], ["M9", 24.080, 69.990], ["M9", 24.080, 75.990], ["M9", 24.080, 81.990], ["M9", 18.080, 69.990], ["M9", 18.080, 75.990], ["M9", 18.080, 81.990], ["M9", 30.080, 129.990], ["M9", 30.080, 135.990], ["M9", 30.080, 141.990], ["M9", 24.080, 129.990], ["M9", 24.080, 135.990], ["M9", 24.080, 141.990], ["M9", 18.080, 129.990], ["M9", 18.080, 135.990], ["M9", 18.080, 141.990], ["M9", 30.080, 189.990], ["M9", 30.080, 195.990], ["M9", 30.080, 201.990], ["M9", 24.080, 189.990], ["M9", 24.080, 195.990], ["M9", 24.080, 201.990], ["M9", 18.080, 189.990], ["M9", 18.080, 195.990], ["M9", 18.080, 201.990], ["M9", 30.080, 249.990], ["M9", 30.080, 255.990], ["M9", 30.080, 261.990], ["M9", 24.080, 249.990], ["M9", 24.080, 255.990], ["M9", 24.080, 261.990], ["M9", 18.080, 249.990], ["M9", 18.080, 255.990], ["M9", 18.080, 261.990], ["M9", 30.080, 309.990], ["M9", 30.080, 315.990], ["M9", 30.080, 321.990], ["M9", 24.080, 309.990], ["M9", 24.080, 315.990], ["M9", 24.080, 321.990], ["M9", 18.080, 309.990], ["M9", 18.080, 315.990], ["M9", 18.080, 321.990], ["M9", 30.080, 369.990], ["M9", 30.080, 375.990], ["M9", 30.080, 381.990], ["M9", 24.080, 369.990], ["M9", 24.080, 375.990], ["M9", 24.080, 381.990], ["M9", 18.080, 369.990], ["M9", 18.080, 375.990], ["M9", 18.080, 381.990], ["M9", 30.080, 429.990], ["M9", 30.080, 435.990], ["M9", 30.080, 441.990], ["M9", 24.080, 429.990], ["M9", 24.080, 435.990], ["M9", 24.080, 441.990], ["M9", 18.080, 429.990], ["M9", 18.080, 435.990], ["M9", 18.080, 441.990], ["M9", 60.080, 39.990], ["M9", 60.080, 45.990], ["M9", 60.080, 51.990], ["M9", 54.080, 39.990], ["M9", 54.080, 45.990], ["M9", 54.080, 51.990], ["M9", 48.080, 39.990], ["M9", 48.080, 45.990], ["M9", 48.080, 51.990], ["M9", 60.080, 99.990], ["M9", 60.080, 105.990], ["M9", 60.080, 111.990], ["M9", 54.080, 99.990], ["M9", 54.080, 105.990], ["M9", 54.080, 111.990], ["M9", 48.080, 99.990], ["M9", 48.080, 105.990], ["M9", 48.080, 111.990], ["M9", 60.080, 159.990], ["M9", 60.080, 165.990], ["M9", 60.080, 171.990], ["M9", 54.080, 159.990], ["M9", 54.080, 165.990], ["M9", 54.080, 171.990], ["M9", 48.080, 159.990], ["M9", 48.080, 165.990], ["M9", 48.080, 171.990], ["M9", 60.080, 219.990], ["M9", 60.080, 225.990], ["M9", 60.080, 231.990], ["M9", 54.080, 219.990], ["M9", 54.080, 225.990], ["M9", 54.080, 231.990], ["M9", 48.080, 219.990], ["M9", 48.080, 225.990], ["M9", 48.080, 231.990], ["M9", 60.080, 279.990], ["M9", 60.080, 285.990], ["M9", 60.080, 291.990], ["M9", 54.080, 279.990], ["M9", 54.080, 285.990], ["M9", 54.080, 291.990], ["M9", 48.080, 279.990], ["M9", 48.080, 285.990], ["M9", 48.080, 291.990], ["M9", 60.080, 339.990], ["M9", 60.080, 345.990], ["M9", 60.080, 351.990], ["M9", 54.080, 339.990], ["M9", 54.080, 345.990], ["M9", 54.080, 351.990], ["M9", 48.080, 339.990], ["M9", 48.080, 345.990], ["M9", 48.080, 351.990], ["M9", 60.080, 399.990], ["M9", 60.080, 405.990], ["M9", 60.080, 411.990], ["M9", 54.080, 399.990], ["M9", 54.080, 405.990], ["M9", 54.080, 411.990], ["M9", 48.080, 399.990], ["M9", 48.080, 405.990], ["M9", 48.080, 411.990], ["M9", 90.080, 9.990], ["M9", 90.080, 15.990], ["M9", 90.080, 21.990], ["M9", 84.080, 9.990], ["M9", 84.080, 15.990], ["M9", 84.080, 21.990], ["M9", 78.080, 9.990], ["M9", 78.080, 15.990], ["M9", 78.080, 21.990], ["M9", 90.080, 69.990], ["M9", 90.080, 75.990], ["M9", 90.080, 81.990], ["M9", 84.080, 69.990], ["M9", 84.080, 75.990], ["M9", 84.080, 81.990], ["M9", 78.080, 69.990], ["M9", 78.080, 75.990], ["M9", 78.080, 81.990], ["M9", 90.080, 129.990], ["M9", 90.080, 135.990], ["M9", 90.080, 141.990], ["M9", 84.080, 129.990], ["M9", 84.080, 135.990], ["M9", 84.080, 141.990], ["M9", 78.080, 129.990], ["M9", 78.080, 135.990], ["M9", 78.080, 141.990], ["M9", 90.080, 189.990], ["M9", 90.080, 195.990], ["M9", 90.080, 201.990], ["M9", 84.080, 189.990], ["M9", 84.080, 195.990], ["M9", 84.080, 201.990], ["M9", 78.080, 189.990], ["M9", 78.080, 195.990], ["M9", 78.080, 201.990], ["M9", 90.080, 249.990], ["M9", 90.080, 255.990], ["M9", 90.080, 261.990], ["M9", 84.080, 249.990], ["M9", 84.080, 255.990], ["M9", 84.080, 261.990], ["M9", 78.080, 249.990], ["M9", 78.080, 255.990], ["M9", 78.080, 261.990], ["M9", 90.080, 309.990], ["M9", 90.080, 315.990], ["M9", 90.080, 321.990], ["M9", 84.080, 309.990], ["M9", 84.080, 315.990], ["M9", 84.080, 321.990], ["M9", 78.080, 309.990], ["M9", 78.080, 315.990], ["M9", 78.080, 321.990], ["M9", 90.080, 369.990], ["M9", 90.080, 375.990], ["M9", 90.080, 381.990], ["M9", 84.080, 369.990], ["M9", 84.080, 375.990], ["M9", 84.080, 381.990], ["M9", 78.080, 369.990], ["M9", 78.080, 375.990], ["M9", 78.080, 381.990], ["M9", 90.080, 429.990], ["M9", 90.080, 435.990], ["M9", 90.080, 441.990], ["M9", 84.080, 429.990], ["M9", 84.080, 435.990], ["M9", 84.080, 441.990], ["M9", 78.080, 429.990], ["M9", 78.080, 435.990], ["M9", 78.080, 441.990], ["M9", 120.080, 39.990], ["M9", 120.080, 45.990], ["M9", 120.080, 51.990], ["M9", 114.080, 39.990], ["M9", 114.080, 45.990], ["M9", 114.080, 51.990], ["M9", 108.080, 39.990], ["M9", 108.080, 45.990], ["M9", 108.080, 51.990], ["M9", 120.080, 99.990], ["M9", 120.080, 105.990], ["M9", 120.080, 111.990], ["M9", 114.080, 99.990], ["M9", 114.080, 105.990], ["M9", 114.080, 111.990], ["M9", 108.080, 99.990], ["M9", 108.080, 105.990], ["M9", 108.080, 111.990], ["M9", 120.080, 159.990], ["M9", 120.080, 165.990], ["M9", 120.080, 171.990], ["M9", 114.080, 159.990], ["M9", 114.080, 165.990], ["M9", 114.080, 171.990], ["M9", 108.080, 159.990], ["M9", 108.080, 165.990], ["M9", 108.080, 171.990], ["M9", 120.080, 219.990], ["M9", 120.080, 225.990], ["M9", 120.080, 231.990], ["M9", 114.080, 219.990], ["M9", 114.080, 225.990], ["M9", 114.080, 231.990], ["M9", 108.080, 219.990], ["M9", 108.080, 225.990], ["M9", 108.080, 231.990], ["M9", 120.080, 279.990], ["M9", 120.080, 285.990], ["M9", 120.080, 291.990], ["M9", 114.080, 279.990], ["M9", 114.080, 285.990], ["M9", 114.080, 291.990], ["M9", 108.080, 279.990], ["M9", 108.080, 285.990], ["M9", 108.080, 291.990], ["M9", 120.080, 339.990], ["M9", 120.080, 345.990], ["M9", 120.080, 351.990], ["M9", 114.080, 339.990], ["M9", 114.080, 345.990], ["M9", 114.080, 351.990], ["M9", 108.080, 339.990], ["M9", 108.080, 345.990], ["M9", 108.080, 351.990], ["M9", 120.080, 399.990], ["M9", 120.080, 405.990], ["M9", 120.080, 411.990], ["M9", 114.080, 399.990], ["M9", 114.080, 405.990], ["M9", 114.080, 411.990], ["M9", 108.080, 399.990], ["M9", 108.080, 405.990], ["M9", 108.080, 411.990], ["M9", 150.080, 9.990], ["M9", 150.080, 15.990], ["M9", 150.080, 21.990], ["M9", 144.080, 9.990], ["M9", 144.080, 15.990], ["M9", 144.080, 21.990], ["M9", 138.080, 9.990], ["M9", 138.080, 15.990], ["M9", 138.080, 21.990], ["M9", 150.080, 69.990], ["M9", 150.080, 75.990], ["M9", 150.080, 81.990], ["M9", 144.080, 69.990], ["M9", 144.080, 75.990], ["M9", 144.080, 81.990], ["M9", 138.080, 69.990], ["M9", 138.080, 75.990], ["M9", 138.080, 81.990], ["M9", 150.080, 129.990], ["M9", 150.080, 135.990], ["M9", 150.080, 141.990], ["M9", 144.080, 129.990], ["M9", 144.080, 135.990], ["M9", 144.080, 141.990], ["M9", 138.080, 129.990], ["M9", 138.080, 135.990], ["M9", 138.080, 141.990], ["M9", 150.080, 189.990], ["M9", 150.080, 195.990], ["M9", 150.080, 201.990], ["M9", 144.080, 189.990], ["M9", 144.080, 195.990], ["M9", 144.080, 201.990], ["M9", 138.080, 189.990], ["M9", 138.080, 195.990], ["M9", 138.080, 201.990], ["M9", 150.080, 249.990], ["M9", 150.080, 255.990], ["M9", 150.080, 261.990], ["M9", 144.080, 249.990], ["M9", 144.080, 255.990], ["M9", 144.080, 261.990], ["M9", 138.080, 249.990], ["M9", 138.080, 255.990], ["M9", 138.080, 261.990], ["M9", 150.080, 309.990], ["M9", 150.080, 315.990], ["M9", 150.080, 321.990], ["M9", 144.080, 309.990], ["M9", 144.080, 315.990], ["M9", 144.080, 321.990], ["M9", 138.080, 309.990], ["M9", 138.080, 315.990], ["M9", 138.080, 321.990], ["M9", 150.080, 369.990], ["M9", 150.080, 375.990], ["M9", 150.080, 381.990], ["M9", 144.080, 369.990], ["M9", 144.080, 375.990], ["M9", 144.080, 381.990], ["M9", 138.080, 369.990], ["M9", 138.080, 375.990], ["M9", 138.080, 381.990], ["M9", 150.080, 429.990], ["M9", 150.080, 435.990], ["M9", 150.080, 441.990], ["M9", 144.080, 429.990], ["M9", 144.080, 435.990], ["M9", 144.080, 441.990], ["M9", 138.080, 429.990], ["M9", 138.080, 435.990], ["M9", 138.080, 441.990], ["M9", 180.080, 39.990], ["M9", 180.080, 45.990], ["M9", 180.080, 51.990], ["M9", 174.080, 39.990], ["M9", 174.080, 45.990], ["M9", 174.080, 51.990], ["M9", 168.080, 39.990], ["M9", 168.080, 45.990], ["M9", 168.080, 51.990], ["M9", 180.080, 99.990], ["M9", 180.080, 105.990], ["M9", 180.080, 111.990], ["M9", 174.080, 99.990], ["M9", 174.080, 105.990], ["M9", 174.080, 111.990], ["M9", 168.080, 99.990], ["M9", 168.080, 105.990], ["M9", 168.080, 111.990], ["M9", 180.080, 159.990], ["M9", 180.080, 165.990], ["M9", 180.080, 171.990], ["M9", 174.080, 159.990], ["M9", 174.080, 165.990], ["M9", 174.080, 171.990], ["M9", 168.080, 159.990], ["M9", 168.080, 165.990], ["M9", 168.080, 171.990], ["M9", 180.080, 219.990], ["M9", 180.080, 225.990], ["M9", 180.080, 231.990], ["M9", 174.080, 219.990], ["M9", 174.080, 225.990], ["M9", 174.080, 231.990], ["M9", 168.080, 219.990], ["M9", 168.080, 225.990], ["M9", 168.080, 231.990], ["M9", 180.080, 279.990], ["M9", 180.080, 285.990], ["M9", 180.080, 291.990], ["M9", 174.080, 279.990], ["M9", 174.080, 285.990], ["M9", 174.080, 291.990], ["M9", 168.080, 279.990], ["M9", 168.080, 285.990], ["M9", 168.080, 291.990], ["M9", 180.080, 339.990], ["M9", 180.080, 345.990], ["M9", 180.080, 351.990], ["M9", 174.080, 339.990], ["M9", 174.080, 345.990], ["M9", 174.080, 351.990], ["M9", 168.080, 339.990], ["M9", 168.080, 345.990], ["M9", 168.080, 351.990], ["M9", 180.080, 399.990], ["M9", 180.080, 405.990], ["M9", 180.080, 411.990], ["M9", 174.080, 399.990], ["M9", 174.080, 405.990], ["M9", 174.080, 411.990], ["M9", 168.080, 399.990], ["M9", 168.080, 405.990], ["M9", 168.080, 411.990], ["M9", 210.080, 9.990], ["M9", 210.080, 15.990], ["M9", 210.080, 21.990], ["M9", 204.080, 9.990], ["M9", 204.080, 15.990], ["M9", 204.080, 21.990], ["M9", 198.080, 9.990], ["M9", 198.080, 15.990], ["M9", 198.080, 21.990], ["M9", 210.080, 69.990], ["M9", 210.080, 75.990], ["M9", 210.080, 81.990], ["M9", 204.080, 69.990], ["M9", 204.080, 75.990], ["M9", 204.080, 81.990], ["M9", 198.080, 69.990], ["M9", 198.080, 75.990], ["M9", 198.080, 81.990], ["M9", 210.080, 129.990], ["M9", 210.080, 135.990], ["M9", 210.080, 141.990], ["M9", 204.080, 129.990], ["M9", 204.080, 135.990], ["M9", 204.080, 141.990], ["M9", 198.080, 129.990], ["M9", 198.080, 135.990], ["M9", 198.080, 141.990], ["M9", 210.080, 189.990], ["M9", 210.080, 195.990], ["M9", 210.080, 201.990], ["M9", 204.080, 189.990], ["M9", 204.080, 195.990], ["M9", 204.080, 201.990], ["M9", 198.080, 189.990], ["M9", 198.080, 195.990], ["M9", 198.080, 201.990], ["M9", 210.080, 249.990], ["M9", 210.080, 255.990], ["M9", 210.080, 261.990], ["M9", 204.080, 249.990], ["M9", 204.080, 255.990], ["M9", 204.080, 261.990], ["M9", 198.080, 249.990], ["M9", 198.080, 255.990], ["M9", 198.080, 261.990], ["M9", 210.080, 309.990], ["M9", 210.080, 315.990], ["M9", 210.080, 321.990], ["M9", 204.080, 309.990], ["M9", 204.080, 315.990], ["M9", 204.080, 321.990], ["M9", 198.080, 309.990], ["M9", 198.080, 315.990], ["M9", 198.080, 321.990], ["M9", 210.080, 369.990], ["M9", 210.080, 375.990], ["M9", 210.080, 381.990], ["M9", 204.080, 369.990], ["M9", 204.080, 375.990], ["M9", 204.080, 381.990], ["M9", 198.080, 369.990], ["M9", 198.080, 375.990], ["M9", 198.080, 381.990], ["M9", 210.080, 429.990], ["M9", 210.080, 435.990], ["M9", 210.080, 441.990], ["M9", 204.080, 429.990], ["M9", 204.080, 435.990], ["M9", 204.080, 441.990], ["M9", 198.080, 429.990], ["M9", 198.080, 435.990], ["M9", 198.080, 441.990], ["M9", 240.080, 39.990], ["M9", 240.080, 45.990], ["M9", 240.080, 51.990], ["M9", 234.080, 39.990], ["M9", 234.080, 45.990], ["M9", 234.080, 51.990], ["M9", 228.080, 39.990], ["M9", 228.080, 45.990], ["M9", 228.080, 51.990], ["M9", 240.080, 99.990], ["M9", 240.080, 105.990], ["M9", 240.080, 111.990], ["M9", 234.080, 99.990], ["M9", 234.080, 105.990], ["M9", 234.080, 111.990], ["M9", 228.080, 99.990], ["M9", 228.080, 105.990], ["M9", 228.080, 111.990], ["M9", 240.080, 159.990], ["M9", 240.080, 165.990], ["M9", 240.080, 171.990], ["M9", 234.080, 159.990], ["M9", 234.080, 165.990], ["M9", 234.080, 171.990], ["M9", 228.080, 159.990], ["M9", 228.080, 165.990], ["M9", 228.080, 171.990], ["M9", 240.080, 219.990], ["M9", 240.080, 225.990], ["M9", 240.080, 231.990], ["M9", 234.080, 219.990], ["M9", 234.080, 225.990], ["M9", 234.080, 231.990], ["M9", 228.080, 219.990], ["M9", 228.080, 225.990], ["M9", 228.080, 231.990], ["M9", 240.080, 279.990], ["M9", 240.080, 285.990], ["M9", 240.080, 291.990], ["M9", 234.080, 279.990], ["M9", 234.080, 285.990], ["M9", 234.080, 291.990], ["M9", 228.080, 279.990], ["M9", 228.080, 285.990], ["M9", 228.080, 291.990], ["M9", 240.080, 339.990], ["M9", 240.080, 345.990], ["M9", 240.080, 351.990], ["M9", 234.080, 339.990], ["M9", 234.080, 345.990], ["M9", 234.080, 351.990], ["M9", 228.080, 339.990], ["M9", 228.080, 345.990], ["M9", 228.080, 351.990], ["M9", 240.080, 399.990], ["M9", 240.080, 405.990], ["M9", 240.080, 411.990], ["M9", 234.080, 399.990], ["M9", 234.080, 405.990], ["M9", 234.080, 411.990], ["M9", 228.080, 399.990], ["M9", 228.080, 405.990], ["M9", 228.080, 411.990], ["M9", 270.080, 9.990], ["M9", 270.080, 15.990], ["M9", 270.080, 21.990], ["M9", 264.080, 9.990], ["M9", 264.080, 15.990], ["M9", 264.080, 21.990], ["M9", 258.080, 9.990], ["M9", 258.080, 15.990], ["M9", 258.080, 21.990], ["M9", 270.080, 69.990], ["M9", 270.080, 75.990], ["M9", 270.080, 81.990], ["M9", 264.080, 69.990], ["M9", 264.080, 75.990], ["M9", 264.080, 81.990], ["M9", 258.080, 69.990], ["M9", 258.080, 75.990], ["M9", 258.080, 81.990], ["M9", 270.080, 129.990], ["M9", 270.080, 135.990], ["M9", 270.080, 141.990], ["M9", 264.080, 129.990], ["M9", 264.080, 135.990], ["M9", 264.080, 141.990], ["M9", 258.080, 129.990], ["M9", 258.080, 135.990], ["M9", 258.080, 141.990], ["M9", 270.080, 189.990], ["M9", 270.080, 195.990], ["M9", 270.080, 201.990], ["M9", 264.080, 189.990], ["M9", 264.080, 195.990], ["M9", 264.080, 201.990], ["M9", 258.080, 189.990], ["M9", 258.080, 195.990], ["M9", 258.080, 201.990], ["M9", 270.080, 249.990], ["M9", 270.080, 255.990], ["M9", 270.080, 261.990], ["M9", 264.080, 249.990], ["M9", 264.080, 255.990], ["M9", 264.080, 261.990], ["M9", 258.080, 249.990], ["M9", 258.080, 255.990], ["M9", 258.080, 261.990], ["M9", 270.080, 309.990], ["M9", 270.080, 315.990], ["M9", 270.080, 321.990], ["M9", 264.080, 309.990], ["M9", 264.080, 315.990], ["M9", 264.080, 321.990], ["M9", 258.080, 309.990], ["M9", 258.080, 315.990], ["M9", 258.080, 321.990], ["M9", 270.080, 369.990], ["M9", 270.080, 375.990], ["M9", 270.080, 381.990], ["M9", 264.080, 369.990], ["M9", 264.080, 375.990], ["M9", 264.080, 381.990], ["M9", 258.080, 369.990], ["M9", 258.080, 375.990], ["M9", 258.080, 381.990], ["M9", 270.080, 429.990], ["M9", 270.080, 435.990], ["M9", 270.080, 441.990], ["M9", 264.080, 429.990], ["M9", 264.080, 435.990], ["M9", 264.080, 441.990], ["M9", 258.080, 429.990], ["M9", 258.080, 435.990], ["M9", 258.080, 441.990], ["M9", 300.080, 39.990], ["M9", 300.080, 45.990], ["M9", 300.080, 51.990], ["M9", 294.080, 39.990], ["M9", 294.080, 45.990], ["M9", 294.080, 51.990], ["M9", 288.080, 39.990], ["M9", 288.080, 45.990], ["M9", 288.080, 51.990], ["M9", 300.080, 99.990], ["M9", 300.080, 105.990], ["M9", 300.080, 111.990], ["M9", 294.080, 99.990], ["M9", 294.080, 105.990], ["M9", 294.080, 111.990], ["M9", 288.080, 99.990], ["M9", 288.080, 105.990], ["M9", 288.080, 111.990], ["M9", 300.080, 159.990], ["M9", 300.080, 165.990], ["M9", 300.080, 171.990], ["M9", 294.080, 159.990], ["M9", 294.080, 165.990], ["M9", 294.080, 171.990], ["M9", 288.080, 159.990], ["M9", 288.080, 165.990], ["M9", 288.080, 171.990], ["M9", 300.080, 219.990], ["M9", 300.080, 225.990], ["M9", 300.080, 231.990], ["M9", 294.080, 219.990], ["M9", 294.080, 225.990], ["M9", 294.080, 231.990], ["M9", 288.080, 219.990], ["M9", 288.080, 225.990], ["M9", 288.080, 231.990], ["M9", 300.080, 279.990], ["M9", 300.080, 285.990], ["M9", 300.080, 291.990], ["M9", 294.080, 279.990], ["M9", 294.080, 285.990], ["M9", 294.080, 291.990], ["M9", 288.080, 279.990], ["M9", 288.080, 285.990], ["M9", 288.080, 291.990], ["M9", 300.080, 339.990], ["M9", 300.080, 345.990], ["M9", 300.080, 351.990], ["M9", 294.080, 339.990], ["M9", 294.080, 345.990], ["M9", 294.080, 351.990], ["M9", 288.080, 339.990], ["M9", 288.080, 345.990], ["M9", 288.080, 351.990], ["M9", 300.080, 399.990], ["M9", 300.080, 405.990], ["M9", 300.080, 411.990], ["M9", 294.080, 399.990], ["M9", 294.080, 405.990], ["M9", 294.080, 411.990], ["M9", 288.080, 399.990], ["M9", 288.080, 405.990], ["M9", 288.080, 411.990], ["M9", 330.080, 9.990], ["M9", 330.080, 15.990], ["M9", 330.080, 21.990], ["M9", 324.080, 9.990], ["M9", 324.080, 15.990], ["M9", 324.080, 21.990], ["M9", 318.080, 9.990], ["M9", 318.080, 15.990], ["M9", 318.080, 21.990], ["M9", 330.080, 69.990], ["M9", 330.080, 75.990], ["M9", 330.080, 81.990], ["M9", 324.080, 69.990], ["M9", 324.080, 75.990], ["M9", 324.080, 81.990], ["M9", 318.080, 69.990], ["M9", 318.080, 75.990], ["M9", 318.080, 81.990], ["M9", 330.080, 129.990], ["M9", 330.080, 135.990], ["M9", 330.080, 141.990], ["M9", 324.080, 129.990], ["M9", 324.080, 135.990], ["M9", 324.080, 141.990], ["M9", 318.080, 129.990], ["M9", 318.080, 135.990], ["M9", 318.080, 141.990], ["M9", 330.080, 189.990], ["M9", 330.080, 195.990], ["M9", 330.080, 201.990], ["M9", 324.080, 189.990], ["M9", 324.080, 195.990], ["M9", 324.080, 201.990], ["M9", 318.080, 189.990], ["M9", 318.080, 195.990], ["M9", 318.080, 201.990], ["M9", 330.080, 249.990], ["M9", 330.080, 255.990], ["M9", 330.080, 261.990], ["M9", 324.080, 249.990], ["M9", 324.080, 255.990], ["M9", 324.080, 261.990], ["M9", 318.080, 249.990], ["M9", 318.080, 255.990], ["M9", 318.080, 261.990], ["M9", 330.080, 309.990], ["M9", 330.080, 315.990], ["M9", 330.080, 321.990], ["M9", 324.080, 309.990], ["M9", 324.080, 315.990], ["M9", 324.080, 321.990], ["M9", 318.080, 309.990], ["M9", 318.080, 315.990], ["M9", 318.080, 321.990], ["M9", 330.080, 369.990], ["M9", 330.080, 375.990], ["M9", 330.080, 381.990], ["M9", 324.080, 369.990], ["M9", 324.080, 375.990], ["M9", 324.080, 381.990], ["M9", 318.080, 369.990], ["M9", 318.080, 375.990], ["M9", 318.080, 381.990], ["M9", 330.080, 429.990], ["M9", 330.080, 435.990], ["M9", 330.080, 441.990], ["M9", 324.080, 429.990], ["M9", 324.080, 435.990], ["M9", 324.080, 441.990], ["M9", 318.080, 429.990], ["M9", 318.080, 435.990], ["M9", 318.080, 441.990], ["M9", 360.080, 39.990], ["M9", 360.080, 45.990], ["M9", 360.080, 51.990], ["M9", 354.080, 39.990], ["M9", 354.080, 45.990], ["M9", 354.080, 51.990], ["M9", 348.080, 39.990], ["M9", 348.080, 45.990], ["M9", 348.080, 51.990], ["M9", 360.080, 99.990], ["M9", 360.080, 105.990], ["M9", 360.080, 111.990], ["M9", 354.080, 99.990], ["M9", 354.080, 105.990], ["M9", 354.080, 111.990], ["M9", 348.080, 99.990], ["M9", 348.080, 105.990], ["M9", 348.080, 111.990], ["M9", 360.080, 159.990], ["M9", 360.080, 165.990], ["M9", 360.080, 171.990], ["M9", 354.080, 159.990], ["M9", 354.080, 165.990], ["M9", 354.080, 171.990], ["M9", 348.080, 159.990], ["M9", 348.080, 165.990], ["M9", 348.080, 171.990], ["M9", 360.080, 219.990], ["M9", 360.080, 225.990], ["M9", 360.080, 231.990], ["M9", 354.080, 219.990], ["M9", 354.080, 225.990], ["M9", 354.080, 231.990], ["M9", 348.080, 219.990], ["M9", 348.080, 225.990], ["M9", 348.080, 231.990], ["M9", 360.080, 279.990], ["M9", 360.080, 285.990], ["M9", 360.080, 291.990], ["M9", 354.080, 279.990], ["M9", 354.080, 285.990], ["M9", 354.080, 291.990], ["M9", 348.080, 279.990], ["M9", 348.080, 285.990], ["M9", 348.080, 291.990], ["M9", 360.080, 339.990], ["M9", 360.080, 345.990], ["M9", 360.080, 351.990], ["M9", 354.080, 339.990], ["M9", 354.080, 345.990], ["M9", 354.080, 351.990], ["M9", 348.080, 339.990], ["M9", 348.080, 345.990], ["M9", 348.080, 351.990], ["M9", 360.080, 399.990], ["M9", 360.080, 405.990], ["M9", 360.080, 411.990], ["M9", 354.080, 399.990], ["M9", 354.080, 405.990], ["M9", 354.080, 411.990], ["M9", 348.080, 399.990], ["M9", 348.080, 405.990], ["M9", 348.080, 411.990]]
sources.VSS = [["M9", 27.080, 39.990], ["M9", 27.080, 45.990], ["M9", 27.080, 51.990], ["M9", 21.080, 39.990], ["M9", 21.080, 45.990], ["M9", 21.080, 51.990], ["M9", 27.080, 99.990], ["M9", 27.080, 105.990], ["M9", 27.080, 111.990], ["M9", 21.080, 99.990], ["M9", 21.080, 105.990], ["M9", 21.080, 111.990], ["M9", 27.080, 159.990], ["M9", 27.080, 165.990], ["M9", 27.080, 171.990], ["M9", 21.080, 159.990], ["M9", 21.080, 165.990], ["M9", 21.080, 171.990], ["M9", 27.080, 219.990], ["M9", 27.080, 225.990], ["M9", 27.080, 231.990], ["M9", 21.080, 219.990], ["M9", 21.080, 225.990], ["M9", 21.080, 231.990], ["M9", 27.080, 279.990], ["M9", 27.080, 285.990], ["M9", 27.080, 291.990], ["M9", 21.080, 279.990], ["M9", 21.080, 285.990], ["M9", 21.080, 291.990], ["M9", 27.080, 339.990], ["M9", 27.080, 345.990], ["M9", 27.080, 351.990], ["M9", 21.080, 339.990], ["M9", 21.080, 345.990], ["M9", 21.080, 351.990], ["M9", 27.080, 399.990], ["M9", 27.080, 405.990], ["M9", 27.080, 411.990], ["M9", 21.080, 399.990], ["M9", 21.080, 405.990], ["M9", 21.080, 411.990], ["M9", 57.080, 9.990], ["M9", 57.080, 15.990], ["M9", 57.080, 21.990], ["M9", 51.080, 9.990], ["M9", 51.080, 15.990], ["M9", 51.080, 21.990], ["M9", 57.080, 69.990], ["M9", 57.080, 75.990], ["M9", 57.080, 81.990], ["M9", 51.080, 69.990], ["M9", 51.080, 75.990], ["M9", 51.080, 81.990], ["M9", 57.080, 129.990], ["M9", 57.080, 135.990], ["M9", 57.080, 141.990], ["M9", 51.080, 129.990], ["M9", 51.080, 135.990], ["M9", 51.080, 141.990], ["M9", 57.080, 189.990], ["M9", 57.080, 195.990], ["M9", 57.080, 201.990], ["M9", 51.080, 189.990], ["M9", 51.080, 195.990], ["M9", 51.080, 201.990], ["M9", 57.080, 249.990], ["M9", 57.080, 255.990], ["M9", 57.080, 261.990], ["M9", 51.080, 249.990], ["M9", 51.080, 255.990], ["M9", 51.080, 261.990], ["M9", 57.080, 309.990], ["M9", 57.080, 315.990], ["M9", 57.080, 321.990], ["M9", 51.080, 309.990], ["M9", 51.080, 315.990], ["M9", 51.080, 321.990], ["M9", 57.080, 369.990], ["M9", 57.080, 375.990], ["M9", 57.080, 381.990], ["M9", 51.080, 369.990], ["M9", 51.080, 375.990], ["M9", 51.080, 381.990], ["M9", 57.080, 429.990], ["M9", 57.080, 435.990], ["M9", 57.080, 441.990], ["M9", 51.080, 429.990], ["M9", 51.080, 435.990], ["M9", 51.080, 441.990], ["M9", 87.080, 39.990], ["M9", 87.080, 45.990], ["M9", 87.080, 51.990], ["M9", 81.080, 39.990], ["M9", 81.080, 45.990], ["M9", 81.080, 51.990], ["M9", 87.080, 99.990], ["M9", 87.080, 105.990], ["M9", 87.080, 111.990], ["M9", 81.080, 99.990], ["M9", 81.080, 105.990], ["M9", 81.080, 111.990], ["M9", 87.080, 159.990], ["M9", 87.080, 165.990], ["M9", 87.080, 171.990], ["M9", 81.080, 159.990], ["M9", 81.080, 165.990], ["M9", 81.080, 171.990], ["M9", 87.080, 219.990], ["M9", 87.080, 225.990], ["M9", 87.080, 231.990], ["M9", 81.080, 219.990], ["M9", 81.080, 225.990], ["M9", 81.080, 231.990], ["M9", 87.080, 279.990], ["M9", 87.080, 285.990], ["M9", 87.080, 291.990], ["M9", 81.080, 279.990], ["M9", 81.080, 285.990], ["M9", 81.080, 291.990], ["M9", 87.080, 339.990], ["M9", 87.080, 345.990], ["M9", 87.080, 351.990], ["M9", 81.080, 339.990], ["M9", 81.080, 345.990], ["M9", 81.080, 351.990], ["M9", 87.080, 399.990], ["M9", 87.080, 405.990], ["M9", 87.080, 411.990], ["M9", 81.080, 399.990], ["M9", 81.080, 405.990], ["M9", 81.080, 411.990], ["M9", 117.080, 9.990], ["M9", 117.080, 15.990], ["M9", 117.080, 21.990], ["M9", 111.080, 9.990], ["M9", 111.080, 15.990], ["M9", 111.080, 21.990], ["M9", 117.080, 69.990], ["M9", 117.080, 75.990], ["M9", 117.080, 81.990], ["M9", 111.080, 69.990], ["M9", 111.080, 75.990], ["M9", 111.080, 81.990], ["M9", 117.080, 129.990], ["M9", 117.080, 135.990], ["M9", 117.080, 141.990], ["M9", 111.080, 129.990], ["M9", 111.080, 135.990], ["M9", 111.080, 141.990], ["M9", 117.080, 189.990], ["M9", 117.080, 195.990], ["M9", 117.080, 201.990], ["M9", 111.080, 189.990], ["M9", 111.080, 195.990], ["M9", 111.080, 201.990], ["M9", 117.080, 249.990], ["M9", 117.080, 255.990], ["M9", 117.080, 261.990], ["M9", 111.080, 249.990], ["M9", 111.080, 255.990], ["M9", 111.080, 261.990], ["M9", 117.080, 309.990], ["M9", 117.080, 315.990], ["M9", 117.080, 321.990], ["M9", 111.080, 309.990], ["M9", 111.080, 315.990], ["M9", 111.080, 321.990], ["M9", 117.080, 369.990], ["M9", 117.080, 375.990], ["M9", 117.080, 381.990], ["M9", 111.080, 369.990], ["M9", 111.080, 375.990], ["M9", 111.080, 381.990], ["M9", 117.080, 429.990], ["M9", 117.080, 435.990], ["M9", 117.080, 441.990], ["M9", 111.080, 429.990], ["M9", 111.080, 435.990], ["M9", 111.080, 441.990], ["M9", 147.080, 39.990], ["M9", 147.080, 45.990], ["M9", 147.080, 51.990], ["M9", 141.080, 39.990], ["M9", 141.080, 45.990], ["M9", 141.080, 51.990], ["M9", 147.080, 99.990], ["M9", 147.080, 105.990], ["M9", 147.080, 111.990], ["M9", 141.080, 99.990], ["M9", 141.080, 105.990], ["M9", 141.080, 111.990], ["M9", 147.080, 159.990], ["M9", 147.080, 165.990], ["M9", 147.080, 171.990], ["M9", 141.080, 159.990], ["M9", 141.080, 165.990], ["M9", 141.080, 171.990], ["M9", 147.080, 219.990], ["M9", 147.080, 225.990], ["M9", 147.080, 231.990], ["M9", 141.080, 219.990], ["M9", 141.080, 225.990], ["M9", 141.080, 231.990], ["M9", 147.080, 279.990], ["M9", 147.080, 285.990], ["M9", 147.080, 291.990], ["M9", 141.080, 279.990], ["M9", 141.080, 285.990], ["M9", 141.080, 291.990], ["M9", 147.080, 339.990], ["M9", 147.080, 345.990], ["M9", 147.080, 351.990], ["M9", 141.080, 339.990], ["M9", 141.080, 345.990], ["M9", 141.080, 351.990], ["M9", 147.080, 399.990], ["M9", 147.080, 405.990], ["M9", 147.080, 411.990], ["M9", 141.080, 399.990], ["M9", 141.080, 405.990], ["M9", 141.080, 411.990], ["M9", 177.080, 9.990], ["M9", 177.080, 15.990], ["M9", 177.080, 21.990], ["M9", 171.080, 9.990], ["M9", 171.080, 15.990], ["M9", 171.080, 21.990], ["M9", 177.080, 69.990], ["M9", 177.080, 75.990], ["M9", 177.080, 81.990], ["M9", 171.080, 69.990], ["M9", 171.080, 75.990], ["M9", 171.080, 81.990], ["M9", 177.080, 129.990], ["M9", 177.080, 135.990], ["M9", 177.080, 141.990], ["M9", 171.080, 129.990], ["M9", 171.080, 135.990], ["M9", 171.080, 141.990], ["M9", 177.080, 189.990], ["M9", 177.080, 195.990], ["M9", 177.080, 201.990], ["M9", 171.080, 189.990], ["M9", 171.080, 195.990], ["M9", 171.080, 201.990], ["M9", 177.080, 249.990], ["M9", 177.080, 255.990], ["M9", 177.080, 261.990], ["M9", 171.080, 249.990], ["M9", 171.080, 255.990], ["M9", 171.080, 261.990], ["M9", 177.080, 309.990], ["M9", 177.080, 315.990], ["M9", 177.080, 321.990], ["M9", 171.080, 309.990], ["M9", 171.080, 315.990], ["M9", 171.080, 321.990], ["M9", 177.080, 369.990], ["M9", 177.080, 375.990], ["M9", 177.080, 381.990], ["M9", 171.080, 369.990], ["M9", 171.080, 375.990], ["M9", 171.080, 381.990], ["M9", 177.080, 429.990], ["M9", 177.080, 435.990], ["M9", 177.080, 441.990], ["M9", 171.080, 429.990], ["M9", 171.080, 435.990], ["M9", 171.080, 441.990], ["M9", 207.080, 39.990], ["M9", 207.080, 45.990], ["M9", 207.080, 51.990], ["M9", 201.080, 39.990], ["M9", 201.080, 45.990], ["M9", 201.080, 51.990], ["M9", 207.080, 99.990], ["M9", 207.080, 105.990], ["M9", 207.080, 111.990], ["M9", 201.080, 99.990], ["M9", 201.080, 105.990], ["M9", 201.080, 111.990], ["M9", 207.080, 159.990], ["M9", 207.080, 165.990], ["M9", 207.080, 171.990], ["M9", 201.080, 159.990], ["M9", 201.080, 165.990], ["M9", 201.080, 171.990], ["M9", 207.080, 219.990], ["M9", 207.080, 225.990], ["M9", 207.080, 231.990], ["M9", 201.080, 219.990], ["M9", 201.080, 225.990], ["M9", 201.080, 231.990], ["M9", 207.080, 279.990], ["M9", 207.080, 285.990], ["M9", 207.080, 291.990], ["M9", 201.080, 279.990], ["M9", 201.080, 285.990], ["M9", 201.080, 291.990], ["M9", 207.080, 339.990], ["M9", 207.080, 345.990], ["M9", 207.080, 351.990], ["M9", 201.080, 339.990], ["M9", 201.080, 345.990], ["M9", 201.080, 351.990], ["M9", 207.080, 399.990], ["M9", 207.080, 405.990], ["M9", 207.080, 411.990], ["M9", 201.080, 399.990], ["M9", 201.080, 405.990], ["M9", 201.080, 411.990], ["M9", 237.080, 9.990], ["M9", 237.080, 15.990], ["M9", 237.080, 21.990], ["M9", 231.080, 9.990], ["M9", 231.080, 15.990], ["M9", 231.080, 21.990], ["M9", 237.080, 69.990], ["M9", 237.080, 75.990], ["M9", 237.080, 81.990], ["M9", 231.080, 69.990], ["M9", 231.080, 75.990], ["M9", 231.080, 81.990], ["M9", 237.080, 129.990], ["M9", 237.080, 135.990], ["M9", 237.080, 141.990], ["M9", 231.080, 129.990], ["M9", 231.080, 135.990], ["M9", 231.080, 141.990], ["M9", 237.080, 189.990], ["M9", 237.080, 195.990], ["M9", 237.080, 201.990], ["M9", 231.080, 189.990], ["M9", 231.080, 195.990], ["M9", 231.080, 201.990], ["M9", 237.080, 249.990], ["M9", 237.080, 255.990], ["M9", 237.080, 261.990], ["M9", 231.080, 249.990], ["M9", 231.080, 255.990], ["M9", 231.080, 261.990], ["M9", 237.080, 309.990], ["M9", 237.080, 315.990], ["M9", 237.080, 321.990], ["M9", 231.080, 309.990], ["M9", 231.080, 315.990], ["M9", 231.080, 321.990], ["M9", 237.080, 369.990], ["M9", 237.080, 375.990], ["M9", 237.080, 381.990], ["M9", 231.080, 369.990], ["M9", 231.080, 375.990], ["M9", 231.080, 381.990], ["M9", 237.080, 429.990], ["M9", 237.080, 435.990], ["M9", 237.080, 441.990], ["M9", 231.080, 429.990], ["M9", 231.080, 435.990], ["M9", 231.080, 441.990], ["M9", 267.080, 39.990], ["M9", 267.080, 45.990], ["M9", 267.080, 51.990], ["M9", 261.080, 39.990], ["M9", 261.080, 45.990], ["M9", 261.080, 51.990], ["M9", 267.080, 99.990], ["M9", 267.080, 105.990], ["M9", 267.080, 111.990], ["M9", 261.080, 99.990], ["M9", 261.080, 105.990], ["M9", 261.080, 111.990], ["M9", 267.080, 159.990], ["M9", 267.080, 165.990], ["M9", 267.080, 171.990], ["M9", 261.080, 159.990], ["M9", 261.080, 165.990], ["M9", 261.080, 171.990], ["M9", 267.080, 219.990], ["M9", 267.080, 225.990], ["M9", 267.080, 231.990], ["M9", 261.080, 219.990], ["M9", 261.080, 225.990], ["M9", 261.080, 231.990], ["M9", 267.080, 279.990], ["M9", 267.080, 285.990], ["M9", 267.080, 291.990], ["M9", 261.080, 279.990], ["M9", 261.080, 285.990], ["M9", 261.080, 291.990], ["M9", 267.080, 339.990], ["M9", 267.080, 345.990], ["M9", 267.080, 351.990], ["M9", 261.080, 339.990], ["M9", 261.080, 345.990], ["M9", 261.080, 351.990], ["M9", 267.080, 399.990], ["M9", 267.080, 405.990], ["M9", 267.080, 411.990], ["M9", 261.080, 399.990], ["M9", 261.080, 405.990], ["M9", 261.080, 411.990], ["M9", 297.080, 9.990], ["M9", 297.080, 15.990], ["M9", 297.080, 21.990], ["M9", 291.080, 9.990], ["M9", 291.080, 15.990], ["M9", 291.080, 21.990], ["M9", 297.080, 69.990], ["M9", 297.080, 75.990], ["M9", 297.080, 81.990], ["M9", 291.080, 69.990], ["M9", 291.080, 75.990], ["M9", 291.080, 81.990], ["M9", 297.080, 129.990], ["M9", 297.080, 135.990], ["M9", 297.080, 141.990], ["M9", 291.080, 129.990], ["M9", 291.080, 135.990], ["M9", 291.080, 141.990], ["M9", 297.080, 189.990], ["M9", 297.080, 195.990], ["M9", 297.080, 201.990], ["M9", 291.080, 189.990], ["M9", 291.080, 195.990], ["M9", 291.080, 201.990], ["M9", 297.080, 249.990], ["M9", 297.080, 255.990], ["M9", 297.080, 261.990], ["M9", 291.080, 249.990], ["M9", 291.080, 255.990], ["M9", 291.080, 261.990], ["M9", 297.080, 309.990], ["M9", 297.080, 315.990], ["M9", 297.080, 321.990], ["M9", 291.080, 309.990], ["M9", 291.080, 315.990], ["M9", 291.080, 321.990], ["M9", 297.080, 369.990], ["M9", 297.080, 375.990], ["M9", 297.080, 381.990], ["M9", 291.080, 369.990], ["M9", 291.080, 375.990], ["M9", 291.080, 381.990], ["M9", 297.080, 429.990], ["M9", 297.080, 435.990], ["M9", 297.080, 441.990], ["M9", 291.080, 429.990], ["M9", 291.080, 435.990], ["M9", 291.080, 441.990], ["M9", 327.080, 39.990], ["M9", 327.080, 45.990], ["M9", 327.080, 51.990], ["M9", 321.080, 39.990], ["M9", 321.080, 45.990], ["M9", 321.080, 51.990], ["M9", 327.080, 99.990], ["M9", 327.080, 105.990], ["M9", 327.080, 111.990], ["M9", 321.080, 99.990], ["M9", 321.080, 105.990], ["M9", 321.080, 111.990], ["M9", 327.080, 159.990], ["M9", 327.080, 165.990], ["M9", 327.080, 171.990], ["M9", 321.080, 159.990], ["M9", 321.080, 165.990], ["M9", 321.080, 171.990], ["M9", 327.080, 219.990], ["M9", 327.080, 225.990], ["M9", 327.080, 231.990], ["M9", 321.080, 219.990], ["M9", 321.080, 225.990], ["M9", 321.080, 231.990], ["M9", 327.080, 279.990], ["M9", 327.080, 285.990], ["M9", 327.080, 291.990], ["M9", 321.080, 279.990], ["M9", 321.080, 285.990], ["M9", 321.080, 291.990], ["M9", 327.080, 339.990], ["M9", 327.080, 345.990], ["M9", 327.080, 351.990], ["M9", 321.080, 339.990], ["M9", 321.080, 345.990], ["M9", 321.080, 351.990], ["M9", 327.080, 399.990], ["M9", 327.080, 405.990], ["M9", 327.080, 411.990], ["M9", 321.080, 399.990], ["M9", 321.080, 405.990], ["M9", 321.080, 411.990], ["M9", 357.080, 9.990], ["M9", 357.080, 15.990], ["M9", 357.080, 21.990], ["M9", 351.080, 9.990], ["M9", 351.080, 15.990], ["M9", 351.080, 21.990], ["M9", 357.080, 69.990], ["M9", 357.080, 75.990], ["M9", 357.080, 81.990], ["M9", 351.080, 69.990], ["M9", 351.080, 75.990], ["M9", 351.080, 81.990], ["M9", 357.080, 129.990], ["M9", 357.080, 135.990], ["M9", 357.080, 141.990], ["M9", 351.080, 129.990], ["M9", 351.080, 135.990], ["M9", 351.080, 141.990], ["M9", 357.080, 189.990], ["M9", 357.080, 195.990], ["M9", 357.080, 201.990], ["M9", 351.080, 189.990], ["M9", 351.080, 195.990], ["M9", 351.080, 201.990], ["M9", 357.080, 249.990], ["M9", 357.080, 255.990], ["M9", 357.080, 261.990], ["M9", 351.080, 249.990], ["M9", 351.080, 255.990], ["M9", 351.080, 261.990], ["M9", 357.080, 309.990], ["M9", 357.080, 315.990], ["M9", 357.080, 321.990], ["M9", 351.080, 309.990], ["M9", 351.080, 315.990], ["M9", 351.080, 321.990], ["M9", 357.080, 369.990], ["M9", 357.080, 375.990], ["M9", 357.080, 381.990], ["M9", 351.080, 369.990], ["M9", 351.080, 375.990], ["M9", 351.080, 381.990], ["M9", 357.080, 429.990], ["M9", 357.080, 435.990], ["M9", 357.080, 441.990], ["M9", 351.080, 429.990], ["M9", 351.080, 435.990], ["M9", 351.080, 441.990]]
# END OF BUMP SOURCES
