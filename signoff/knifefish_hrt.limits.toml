# Knifefish-HRT top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                      # top's own logic, twice the 14,000 estimate

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail; the partition holds the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeram7_256x32 = 2.0 }

# core clock: 850 MHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets in functional mode
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan shift at 100 MHz: every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload of the top-level testbench
[[goal]]
figure = "bench_requests_per_cycle"
min = 0.99

[[goal]]
figure = "bench_completions_per_cycle"
min = 0.99

[[goal]]
figure = "bench_max_completion_latency_cycles"
max = 7

# outline at RTL freeze: 516.1 x 85.9 um strip, four partitions at 52%,
# 10 um channels and a 70 um middle region
[[goal]]
figure = "die_area_um2"
max = 44400
