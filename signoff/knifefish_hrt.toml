# Top level: sign-off set-up of the implementation
include = "signoff/knifefish_hrt.limits.toml"
design = "designs/knifefish_hrt.json"

[files]
synth = "build/knifefish_hrt/synth/synth.v"
def = "build/knifefish_hrt/6_final.def"
gds = "build/knifefish_hrt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/knifefish_hrt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knifefish_hrt.sdc"]

# memories
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# hardened tracker partition, views from its own layout
[[macro]]
name = "hrt_tracker"
lef = "build/knifefish_hrt/views/hrt_tracker.lef"
lib = { slow = "build/knifefish_hrt/views/hrt_tracker_SS.lib", typical = "build/knifefish_hrt/views/hrt_tracker_TT.lib", fast = "build/knifefish_hrt/views/hrt_tracker_FF.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by placement"

# The link flit's type field and its upper bits are constants of the format.
[[allow]]
what = "constant_output"
names = ["link_req_flit[127]", "link_req_flit[126]", "link_req_flit[125]", "link_req_flit[124]",
         "link_req_flit[123]", "link_req_flit[122]", "link_req_flit[121]", "link_req_flit[120]",
         "link_req_flit[119]", "link_req_flit[118]", "link_req_flit[117]", "link_req_flit[116]",
         "link_req_flit[115]", "link_req_flit[114]", "link_req_flit[113]", "link_req_flit[112]",
         "link_req_flit[107]", "link_req_flit[106]", "link_req_flit[105]"]
reason = "bits 127:112 of the link flit are zero and bits 107:105 carry the fixed request type"
