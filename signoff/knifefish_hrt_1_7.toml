# Top level of release 1.7: release 1.6's sources with the register port's
# mend, synthesized and laid out again by release 1.5's flow over release
# 1.5's partition, with release 1.3's abstract
include = ["signoff/knifefish_hrt_950.limits.toml", "signoff/knifefish_hrt.common.toml"]
design = "designs/knifefish_hrt_1_7.json"

[files]
synth = "build/knifefish_hrt_1_7/synth/synth.v"
def = "build/knifefish_hrt_1_7/6_final.def"
gds = "build/knifefish_hrt_1_7/6_final.gds"

# Chip integration keeps release 1.3's abstract.
[frozen]
start = "build/knifefish_hrt_950/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 keeps release 1.3's ports, pin shapes, pin order and outline, so chip integration keeps its LEF"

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
