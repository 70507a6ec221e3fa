# Top level at 950 MHz (release 1.3): release 1.2's function synthesized and
# laid out again at the speed grade's period, over the 950 MHz partition,
# with release 1.2's abstract
include = ["signoff/knifefish_hrt_950.limits.toml", "signoff/knifefish_hrt.common.toml"]
design = "designs/knifefish_hrt_950.json"

[files]
synth = "build/knifefish_hrt_950/synth/synth.v"
def = "build/knifefish_hrt_950/6_final.def"
gds = "build/knifefish_hrt_950/6_final.gds"

# Chip integration takes the same abstract at either grade.
[frozen]
start = "build/knifefish_hrt_impl2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 950 MHz top keeps release 1.2's ports, pin shapes, pin order and outline"

[[mode]]
name = "func"
sdc = ["constraints/knifefish_hrt_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knifefish_hrt_950.sdc"]

# hardened tracker partition at 950 MHz, views from its own layout
[[macro]]
name = "hrt_tracker"
lef = "build/knifefish_hrt_950/views/hrt_tracker.lef"
gds = "build/hrt_tracker_950/6_final.gds"
lib = { slow = "build/knifefish_hrt_950/views/hrt_tracker_SS.lib", typical = "build/knifefish_hrt_950/views/hrt_tracker_TT.lib", fast = "build/knifefish_hrt_950/views/hrt_tracker_FF.lib" }
