kind = "block"
kit = "ihp-sg13g2"
cells = 32000                   # twice the partition estimate of 16,000

[limits]
ir_drop_pct = 1.5               # partition share of the 3% rail limit

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.3
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# GOALS

[[goal]]
figure = "die_area_um2"         # outline fixed at RTL freeze: 1,099.20 x 948.78 um, 54% start utilization
max = 1042900

[[goal]]
figure = "die_width_um"         # outline fixed at RTL freeze
min = 1099.195
max = 1099.205

[[goal]]
figure = "die_height_um"
min = 948.775
max = 948.785
