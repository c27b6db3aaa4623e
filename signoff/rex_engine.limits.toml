# Jedburgh-REX engine partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned size: the estimate was 26,000 cells; trial synthesis at 16 flows,
# the nearest to it within 16 to 48, gave 38,554
cells = 38600

# 3% at 1.25 times peak power is 2.4% at the workload's power; the engine's share
[limits]
ir_drop_pct = 0.6

# Engine signals on M1 to M5, its grid to M6
[routing]
top_layer = "M5"
top_supply_layer = "M6"

# SRAM power for IR analysis, at any activity
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5, fakeregfile_128x64 = 1.5, fakeregfile_32x46 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Each engine sustains 0.85 steps per cycle with seven or more flows holding data
[[goal]]
figure = "bench_min_steps_per_cycle"
min = 0.85

# Outline at 53% utilization: 120.96 x 211.68 um
[[goal]]
figure = "die_area_um2"
max = 25700
