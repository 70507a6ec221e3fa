# Knifefish-HRT top level, 950 MHz speed grade: the specification's limits
# Same block as at 850 MHz; the core clock's period is 1.052 ns (950 MHz,
# rounded down), and the mesh and link budgets keep their share of the
# cycle (40% and 50.2%, rounded up to the ps): mesh 0.421 ns, link 0.528 ns.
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

# core clock: 950 MHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.052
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
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port on its own 100 MHz clock, as at 850 MHz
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
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]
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

# outline as at 850 MHz: 516.1 x 85.9 um strip
[[goal]]
figure = "die_area_um2"
max = 44400
