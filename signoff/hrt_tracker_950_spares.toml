# Tracker partition of release 1.5: release 1.4's partition with the reset
# fix, synthesized and laid out again, with release 1.3's abstract
include = "signoff/hrt_tracker_950.limits.toml"
design = "designs/hrt_tracker_1_5.json"

[files]
synth = "build/synth/hrt_tracker_950_spares/synth.v"
def = "build/hrt_tracker_950_spares/6_final.def"
gds = "build/hrt_tracker_950_spares/6_final.gds"

# Chip integration keeps release 1.3's abstract.
[frozen]
start = "build/hrt_tracker_950/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 keeps release 1.3's ports, pin shapes, pin order and outline, so chip integration keeps its LEF"

# port budgets, the partition's own: 627 ps of the 1,052 ps cycle outside,
# the share of the cycle that the released partition gives the top
# (Knifefish-HRT specification, Release 1.3)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.627]
output_ns = [0.0, 0.627]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# supply, as released
[power]
macro_mw.fakeregfile_64x64 = 1.5

[[mode]]
name = "func"
sdc = ["constraints/hrt_tracker_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrt_tracker_950.sdc"]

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

# the partition's own unit testbench, as released
[[extra_bench]]
top = "hrt_tracker_tb"
files = ["tests/unit/hrt_tracker_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
