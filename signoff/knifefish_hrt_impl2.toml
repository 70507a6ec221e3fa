# Top level, second implementation (release 1.2): release 1.1's function laid
# out again, with the released top's limits and set-up, the patched RTL and
# testbench, and the abstract held to release 1.1's
include = ["signoff/knifefish_hrt.limits.toml", "signoff/knifefish_hrt.common.toml", "signoff/knifefish_hrt.850.toml"]
design = "designs/knifefish_hrt_eco1.json"

[files]
synth = "build/knifefish_hrt_eco1/synth/synth.v"
def = "build/knifefish_hrt_impl2/6_final.def"
gds = "build/knifefish_hrt_impl2/6_final.gds"

# Chip integration takes release 1.2's abstract as it takes release 1.1's.
[frozen]
start = "build/knifefish_hrt_eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 lays out release 1.1's top again; its ports, pin shapes, pin order and outline stay those of release 1.1"

# The sustained workload's power may not rise over release 1.1's (run E1).
[[goal]]
figure = "power_mw"
max = 86.9002
