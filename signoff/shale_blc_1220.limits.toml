# release 1.2, the speed grade at 1.22 GHz: the locked limits of shale_blc.limits.toml with the clk
# period and the clock-domain bound at 820 ps and the throughput goal at 1.215 Gpixel/s
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.820

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.820
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeregfile_64x64 = 2.0, fakeram_256x64 = 2.0 }

[[goal]]
figure = "bench_gpixels_per_s"
min = 1.215

[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline fixed at RTL freeze: 203.04 x 126.90 um, aspect 1.6, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 25700
max = 25800
