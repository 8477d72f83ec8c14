kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "adc_sample"
modes = ["func"]
input_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "dac_code"
modes = ["func"]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "turn_marker"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline at RTL freeze: 2,960.16 x 1,481.76 um, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 4386247
