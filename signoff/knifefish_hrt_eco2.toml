# Top level of release 1.6: release 1.5's routed top with STATUS.INGRESS_BUSY
# made from its spares in metal alone, over release 1.5's partition
include = ["signoff/knifefish_hrt_950.limits.toml", "signoff/knifefish_hrt.common.toml"]
design = "designs/knifefish_hrt_eco2.json"

[files]
synth = "build/knifefish_hrt_eco2/synth/synth.v"
def = "build/knifefish_hrt_eco2/6_final.def"
gds = "build/knifefish_hrt_eco2/6_final.gds"

# A metal-only change: the same cells in the same places as release 1.5's
# routed top, fill and taps too, and release 1.3's abstract. The fix routes
# on V1 to M5 (M1 only under the new vias into the spares' pins), so every
# layer from V5 up stays as released, M8 and M9 among them.
[frozen]
start = "build/knifefish_hrt_950_spares/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.6 is a fix in metal alone on release 1.5's base layers, and chip integration keeps release 1.3's LEF"

# The specification derives these from the mapping (Release 1.6, Mapping).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

[[mode]]
name = "func"
sdc = ["constraints/knifefish_hrt_1_5.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knifefish_hrt_1_5.sdc"]

# hardened tracker partition of release 1.5, views from its own layout, as
# release 1.5 reads them
[[macro]]
name = "hrt_tracker"
lef = "build/knifefish_hrt_950_spares/views/hrt_tracker.lef"
gds = "build/hrt_tracker_950_spares/6_final.gds"
lib = { slow = "build/knifefish_hrt_950_spares/views/hrt_tracker_SS.lib", typical = "build/knifefish_hrt_950_spares/views/hrt_tracker_TT.lib", fast = "build/knifefish_hrt_950_spares/views/hrt_tracker_FF.lib" }

# clock-domain crossings of release 1.5's reset, beside the shared entries
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.u_core_sync.q"]
modes = ["func"]
reason = "core reset pin, asynchronous, clears the second flop of its synchronizer together with the first (shared reset entry), so both assert at once; the release reaches the second flop only through the first, whose output is its D"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.rst_core"]
modes = ["func"]
reason = "test-mode reset bypass, as for u_reset.rst_partition in the shared entry: with test_mode held at 0 the gate that sets both pipeline registers passes only the synchronized reset, and rst_n reaches the set pin through the gate's redundant consensus term, which cannot change its output"
