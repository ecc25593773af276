# Windflower-TAU top level: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling of twice the planned size of the top's own logic. The plan's
# estimate of 32,000 cells was corrected to the first synthesis (about
# 50,000 logic cells, slices not counted).
cells = 100000

[limits]
size_ratio = 1.0
# The 3% static IR budget is shared out: 2.5% for the top's grid, 0.5% inside a slice
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock in the functional and memory BIST modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Bus clock, divided by 2 from the core clock
[[timing.clock]]
name = "clk_bus"
modes = ["func", "mbist"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

# Test clock: TAP in every mode, every scan flop in scan shift
[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Any other clock, in any mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]

# Current-frame lanes, west edge; the source is a partition away
[[timing.port]]
name = ["cur_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Map lanes, south edge; the sink is a partition away
[[timing.port]]
name = ["map_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# AXI4-Lite configuration port and its interrupt, on the bus clock
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]

# Test ports, on the test clock
[[timing.port]]
name = ["test_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In scan shift every port is timed against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: a frame of N map and M current entries a slice ends within 7N + M + 400 cycles
[[goal]]
figure = "frame_overrun_cycles"
value = "bench_frame_cycles - 7 * bench_frame_map_entries - bench_frame_current_entries - 400"
max = 0

# Outline at the specification's slice utilization of 63%: three tile rows
# about 3 um lower each than the bounding box of 744.024 x 497.082 um
[[goal]]
figure = "die_area_um2"
max = 363500
