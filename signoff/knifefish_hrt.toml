# Top level: sign-off set-up of the implementation
include = ["signoff/knifefish_hrt.limits.toml", "signoff/knifefish_hrt.common.toml", "signoff/knifefish_hrt.850.toml"]
design = "designs/knifefish_hrt.json"

[files]
synth = "build/knifefish_hrt/synth/synth.v"
def = "build/knifefish_hrt/6_final.def"
gds = "build/knifefish_hrt/6_final.gds"
