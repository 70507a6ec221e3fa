# Top level after ECO 1 (release 1.1): the released top's limits and set-up,
# the patched RTL and testbench, and the ECO's layout held to the released one
include = ["signoff/knifefish_hrt.limits.toml", "signoff/knifefish_hrt.common.toml", "signoff/knifefish_hrt.850.toml",
           "signoff/knifefish_hrt_eco1.frozen.toml"]
design = "designs/knifefish_hrt_eco1.json"

[files]
synth = "build/knifefish_hrt_eco1/synth/synth.v"
def = "build/knifefish_hrt_eco1/6_final.def"
gds = "build/knifefish_hrt_eco1/6_final.gds"

# The specification derives the bound on added cells (Release 1.1, How the
# ECO is made).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1200
