# Windflower-TAU slice partition: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling of twice the slice's planned size. The plan's estimate of 34,000
# cells was corrected to the first synthesis at the largest slice count
# (21,854 logic cells), so the ceiling is about twice 21,500.
cells = 43000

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

# Outline at the specification's slice utilization of 63% on the routed
# slice (the tile of 171.018 x 149.850 um filled 61.7%, so about 3 um lower)
[[goal]]
figure = "die_area_um2"
max = 25150
