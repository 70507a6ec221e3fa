# Tracker partition: sign-off set-up of the implementation
include = "signoff/hrt_tracker.limits.toml"
design = "designs/hrt_tracker.json"

[files]
synth = "build/synth/hrt_tracker/synth.v"
def = "build/hrt_tracker/6_final.def"
gds = "build/hrt_tracker/6_final.gds"

# port budgets, the partition's own: 700 ps of the 1,176 ps cycle outside,
# since every port is registered on both sides (Knifefish-HRT specification,
# Timing budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# supply
# The partition is fed at its M5 supply pins, as the top's grid feeds it. The
# header memories count with the power that the specification gives them,
# since their views state none.
[power]
macro_mw.fakeregfile_64x64 = 1.5

[[mode]]
name = "func"
sdc = ["constraints/hrt_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrt_tracker.sdc"]

# memories
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by placement"

# The partition's own unit testbench, through the ports alone. It judges the
# timing of direct issue and the round-robin order of every issue read, which
# the top-level bench sees only in the order of link requests.
[[extra_bench]]
top = "hrt_tracker_tb"
files = ["tests/unit/hrt_tracker_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
