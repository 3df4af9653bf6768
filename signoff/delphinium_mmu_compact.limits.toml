kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 32765
