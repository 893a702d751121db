# Top, with eight bsa_port partitions
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # this level's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# SCAN SHIFT MODE
[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT, LATENCY AND CAPACITY
[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

[[goal]]
figure = "bench_max_offset_latency_cycles"
max = 24

[[goal]]
figure = "bench_max_lane_latency_cycles"
max = 34

[[goal]]
figure = "bench_min_feedthrough_cycles"
min = 2

[[goal]]
figure = "bench_max_feedthrough_cycles"
max = 2

[[goal]]
figure = "bench_min_buffer_samples"
min = 2048

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 170270                   # 376.704 x 451.980 um, aspect 1:1.2, partitions at 52% utilization
