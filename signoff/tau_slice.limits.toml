# Windflower-TAU slice partition: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling of twice the estimate of 34,000 cells a slice
cells = 68000

[limits]
size_ratio = 1.0
# The 3% static IR budget is shared out: 2.5% for the top's grid, 0.5% inside a slice
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock in the functional and memory BIST modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Test clock on the slice's clock port in scan shift
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Any other clock, in any mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]
