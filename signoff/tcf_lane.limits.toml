# Lane partition limits
kind = "block"
kit = "ihp-sg13g2"
cells = 53000

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The kit's density rules are judged on the merged top GDS, which holds the
# four lanes. The top owns TopMetal1 between the lane's straps and all of
# TopMetal2 over the lane, so the lane alone cannot meet the global rules
# of those layers.
[decks]
density = false
