# lrx_top: the four-lane receiver with its shared units

kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the planned 14,000 at the top alone

[limits]
ir_drop_pct = 1.5              # the top's share of 3% a rail

[timing]
max_delay_ns = 20.0            # a crossing bound is one destination period at most

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.1428             # 140 MHz
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 8.0                # 125 MHz, one for each lane PHY
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz test clock on every clock port
uncertainty_ns = [0.05, 1.2]

# lane inputs, 3.2 ns after rx_clkN at the pin
[[timing.port]]
name = ["rx_data*", "rx_marker*", "rx_valid*"]
modes = ["func"]
input_ns = [0.0, 3.2]
against = "pin"

# report stream
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# shot trigger from the laser timing unit
[[timing.port]]
name = ["shot_trig"]
modes = ["func"]
input_ns = [0.0, 3.9]

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# 145,000 fits a second at 140 MHz
[[goal]]
figure = "bench_fit_cycles"
max = 965

# one EM iteration within 160 core cycles
[[goal]]
figure = "bench_em_iteration_cycles"
max = 160

# the outline set at RTL freeze: 2,287.20 x 2,974.86 um (1.30:1), which brings
# utilization to 52%; the figure is the layout's bounding box, pins included
[[goal]]
figure = "die_area_um2"
max = 6810000
