# Top level at 850 MHz: the modes' constraints and the partition's views,
# shared by releases 1.0 to 1.2

[[mode]]
name = "func"
sdc = ["constraints/knifefish_hrt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knifefish_hrt.sdc"]

# hardened tracker partition, views from its own layout
[[macro]]
name = "hrt_tracker"
lef = "build/knifefish_hrt/views/hrt_tracker.lef"
gds = "build/hrt_tracker/6_final.gds"
lib = { slow = "build/knifefish_hrt/views/hrt_tracker_SS.lib", typical = "build/knifefish_hrt/views/hrt_tracker_TT.lib", fast = "build/knifefish_hrt/views/hrt_tracker_FF.lib" }
