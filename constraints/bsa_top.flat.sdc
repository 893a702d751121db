# PARTITION MACROS
# The register file inside every partition has a typical view only, so it takes the partition's 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
