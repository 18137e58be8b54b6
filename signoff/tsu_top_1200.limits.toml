# Top level, 1.2 GHz grade: spine, hashing, grant merge, reorder buffer; the eight banks are hardened blocks of the same grade.
kind = "block"
kit = "asap7"
# Ceiling at twice the trial estimate of 35,000 cells of the top's own logic.
cells = 70000

[limits]
# The top's share of the 2.5% static drop budget; each bank holds the other 1.0%.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# The engines abut: 380 ps outside, their own delay, which does not scale with the period. Listed ahead of "*", since the first match binds.
[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Traffic manager, dispatcher, reset and test ports: 475 ps outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tm_*"
modes = ["func"]
load_ff = 10

[[timing.port]]
name = "dsp_*"
modes = ["func"]
load_ff = 10

# Scan shift at 100 MHz: 4 ns outside on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Sustained workload: hashed keys, all engines busy.
[[goal]]
figure = "bench_lock_ops_per_kcycle"
min = 7000

[[goal]]
figure = "bench_releases_per_kcycle"
min = 1000

# All engines on one lock.
[[goal]]
figure = "bench_hot_lock_ops_per_kcycle"
min = 1000

# Uncontended acquire to grant, port register to port register, every engine and bank.
[[goal]]
figure = "bench_latency_max_cycles"
max = 15

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# Outline of the 1.05 GHz grade, kept so that the grade drops into the same chip floorplan: eight banks at 62%, a 75 um spine, 25 um bands and
# 8.64 um channels give a die of 270.7 x 431.7 um.
[[goal]]
figure = "die_area_um2"
max = 118000
