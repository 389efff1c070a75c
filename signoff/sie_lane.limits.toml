# sie_lane: the lane partition (four instances in sie_top)

kind = "block"
kit = "asap7"
cells = 44000                   # a ceiling: twice the estimate of 22,000

[limits]
ir_drop_pct = 0.5               # the lane's share of the 3% for each rail; the top has 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 6.0

# clocks: shift first, since the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# revision C, the 1.1 GHz speed grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# throughput: a staged merge takes ceil(a/8) + ceil(b/8) cycles plus at most 10
[[goal]]
figure = "bench_merge_excess_cycles"
max = 10

# outline, fixed at release 1.2: 1,851 sites, 101.034 x 99.900 um
# (10,093.3 um2); the ceiling is under one site more, so it cannot grow
[[goal]]
figure = "die_area_um2"
max = 10095.0

# power on the bench's workload run, release 1.1: at least 10% below the
# 42.7 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 38.0
