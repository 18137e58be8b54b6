# Lock bank partition, 1.2 GHz grade: one hardened layout, placed eight times in the grade's tsu_top.
kind = "block"
kit = "asap7"
# Ceiling at twice the trial estimate of 33,000 cells.
cells = 66000

[limits]
# The bank's share of the 2.5% static drop budget; tsu_top holds the other 1.5%.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# One operation per cycle on a single lock, from the bank bench's hot-lock run.
[[goal]]
figure = "bench_hot_lock_ops_per_kcycle"
min = 1000

# Outline of the 1.05 GHz grade, kept so that the grade drops into the same chip floorplan: a die of 96.8 x 88.8 um.
[[goal]]
figure = "die_area_um2"
max = 8700
