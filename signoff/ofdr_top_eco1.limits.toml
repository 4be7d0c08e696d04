kind = "block"
kit = "ihp-sg13g2"
cells = 32000                   # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5               # top share of the 3% rail limit

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.3
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# PORTS

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "kclk_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# GOALS

[[goal]]
figure = "bench_sweep_cycles"   # FIGURE sweep_cycles from the sustained workload run
max = 20480

[[goal]]
figure = "die_area_um2"         # outline fixed at RTL freeze: 2,242.08 x 2,566.62 um
max = 5754600

[[goal]]
figure = "die_width_um"         # outline fixed at RTL freeze
min = 2242.075
max = 2242.085

[[goal]]
figure = "die_height_um"
min = 2566.615
max = 2566.625
