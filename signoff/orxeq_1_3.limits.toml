# Release 1.3, the 1.2 GHz speed grade: clk_obs at 0.833 ns in every mode, the sample rate to match,
# and every other limit, budget and goal as in orxeq.limits.toml, port delays kept in absolute time.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0

[[timing.clock]]
name = ["clk_obs"]
modes = ["func", "shift", "capture"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_kal"]
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["obs_*", "ref_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["eq_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "test_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_eq_msps"
min = 1200.0

[[goal]]
figure = "bench_kalman_update_cycles"
max = 96

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "macro_area_um2"
min = 5961

# Outline fixed at RTL freeze: die 190.51 x 136.08 um from the 54% starting utilization and the 1.4:1 aspect.
[[goal]]
figure = "die_area_um2"
max = 25925
