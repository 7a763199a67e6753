kind = "block"
kit = "ihp-sg13g2"
cells = 12000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "vout_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_pair_mpixel_per_s"
min = 236.0

[[goal]]
figure = "die_area_um2"
max = 4594300
