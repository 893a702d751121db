# Port partition, placed eight times in bsa_top
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 0.5              # this level's share of the 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# SCAN SHIFT MODE
[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 17215                    # 170.419 x 101.012 um: 52% utilization of the synthesized cells and macros
