# Jedburgh-REX top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: the estimate was 17,000 cells; synthesis
# of the full top gave 33,315
cells = 33300

# 3% at 1.25 times peak power is 2.4% at the workload's power; the top's share
[limits]
ir_drop_pct = 1.8

# Top signals to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Ingress, parser adjacent
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Matches, queue manager farther off
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports at 40% of their clock's period in any mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port during scan shift, against test_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The block takes at least 13.6 bytes per cycle
[[goal]]
figure = "bench_min_bytes_per_cycle"
min = 13.6

# Outline from the engine's: a 3:2 bounding box of 704.70 x 469.80 um, less its notch
[[goal]]
figure = "die_area_um2"
max = 331100
