# Knifefish-HRT tracker partition, 950 MHz speed grade: the specification's limits
# Same partition as at 850 MHz (function, outline, memories); only the core
# clock's period is shorter. 1.052 ns is the period of 950 MHz, rounded down.
kind = "block"
kit = "asap7"
cells = 44000                      # twice the 22,000 estimate

[limits]
ir_drop_pct = 1.0                  # partition's share of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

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

# outline as at 850 MHz: 100.44 x 81.54 um
[[goal]]
figure = "die_area_um2"
max = 8200
