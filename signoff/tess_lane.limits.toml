kind = "block"
kit = "asap7"

# twice the lane's planned 18,500 cells
cells = 37000

# the lane's share of the block's 2% static drop; the top has the other 1.4%
[limits]
ir_drop_pct = 0.6

# signals up to M7; M8 straps are the lane's supply pins under the top's M9
[routing]
top_layer = "M7"
top_supply_layer = "M8"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.689655
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]
