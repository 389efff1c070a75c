# sie_top_rect: the engine's top level in a rectangle, with four sie_lane partitions

kind = "block"
kit = "asap7"
cells = 32000                   # a ceiling: twice the estimate of 16,000 of the top's own

[limits]
ir_drop_pct = 2.5               # the top's share of the 3% for each rail; the lane has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# stated power added to each macro: the 256x64 cache banks are smaller
# single-port macros than the 64x256 and 256x128, which take 6 mW
[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64   = 4.0  # each cache bank, a smaller single-port macro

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

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.030]

# outline: the tile's slot, 214.236 x 360.240 um (77,176.4 um2), which
# never grows; the ceiling is under one row more
[[goal]]
figure = "die_area_um2"
max = 77230.0

# probe round trip without contention, lane request out to lane result in
[[goal]]
figure = "bench_probe_round_trip_cycles"
max = 9

# power of the engine on the bench's workload run, lanes included,
# release 1.1: at least 10% below the 280.0 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 250.0

# ports: the fetch engine abuts the west edge; the reduction network is across the tile
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
