kind = "block"
kit = "asap7"
cells = 19800

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["in_valid", "in_data", "in_start", "in_end", "in_bytes", "in_type", "in_session"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rpt_valid", "rpt_data"]
modes = ["func"]
output_ns = [0.0, 0.72]
load_ff = 10.0

[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 0.72]

# The released top outline, 336.792 x 375.3 um
[[goal]]
figure = "die_area_um2"
max = 126399

[[goal]]
figure = "bench_bytes_per_cycle"
min = 3.8
