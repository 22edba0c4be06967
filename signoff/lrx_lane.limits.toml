# lrx_lane: the lane partition, placed four times in lrx_top

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000 a lane

[limits]
ir_drop_pct = 1.5              # the lane's share of 3% a rail

[timing]
max_delay_ns = 8.0             # Gray pointers: one destination period at most

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.1428             # 140 MHz
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.0                # 125 MHz
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz test clock on every clock port
uncertainty_ns = [0.05, 1.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
