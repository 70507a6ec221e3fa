# Top level: sign-off set-up of the implementation
include = "signoff/knifefish_hrt.limits.toml"
design = "designs/knifefish_hrt.json"

[files]
synth = "build/knifefish_hrt/synth/synth.v"
def = "build/knifefish_hrt/6_final.def"
gds = "build/knifefish_hrt/6_final.gds"

# supply feed points
# The package's bump array lies over the strip at 43.2 um in x and 43 um in
# y (two rows, at y = 21.5 and 64.4 um), VDD and VSS in a checkerboard, each
# bump a 16 um pad on one M9 strap of its rail. Each pad feeds its strap at
# three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 7.2, 15.5], ["M9", 7.2, 21.5], ["M9", 7.2, 27.5], ["M9", 93.6, 15.5], ["M9", 93.6, 21.5], ["M9", 93.6, 27.5],
  ["M9", 180.0, 15.5], ["M9", 180.0, 21.5], ["M9", 180.0, 27.5], ["M9", 266.4, 15.5], ["M9", 266.4, 21.5], ["M9", 266.4, 27.5],
  ["M9", 352.8, 15.5], ["M9", 352.8, 21.5], ["M9", 352.8, 27.5], ["M9", 439.2, 15.5], ["M9", 439.2, 21.5], ["M9", 439.2, 27.5],
  ["M9", 50.4, 58.4], ["M9", 50.4, 64.4], ["M9", 50.4, 70.4], ["M9", 136.8, 58.4], ["M9", 136.8, 64.4], ["M9", 136.8, 70.4],
  ["M9", 223.2, 58.4], ["M9", 223.2, 64.4], ["M9", 223.2, 70.4], ["M9", 309.6, 58.4], ["M9", 309.6, 64.4], ["M9", 309.6, 70.4],
  ["M9", 396.0, 58.4], ["M9", 396.0, 64.4], ["M9", 396.0, 70.4], ["M9", 482.4, 58.4], ["M9", 482.4, 64.4], ["M9", 482.4, 70.4]]
sources.VSS = [
  ["M9", 47.2, 15.5], ["M9", 47.2, 21.5], ["M9", 47.2, 27.5], ["M9", 133.6, 15.5], ["M9", 133.6, 21.5], ["M9", 133.6, 27.5],
  ["M9", 220.0, 15.5], ["M9", 220.0, 21.5], ["M9", 220.0, 27.5], ["M9", 306.4, 15.5], ["M9", 306.4, 21.5], ["M9", 306.4, 27.5],
  ["M9", 392.8, 15.5], ["M9", 392.8, 21.5], ["M9", 392.8, 27.5], ["M9", 479.2, 15.5], ["M9", 479.2, 21.5], ["M9", 479.2, 27.5],
  ["M9", 4.0, 58.4], ["M9", 4.0, 64.4], ["M9", 4.0, 70.4], ["M9", 90.4, 58.4], ["M9", 90.4, 64.4], ["M9", 90.4, 70.4],
  ["M9", 176.8, 58.4], ["M9", 176.8, 64.4], ["M9", 176.8, 70.4], ["M9", 263.2, 58.4], ["M9", 263.2, 64.4], ["M9", 263.2, 70.4],
  ["M9", 349.6, 58.4], ["M9", 349.6, 64.4], ["M9", 349.6, 70.4], ["M9", 436.0, 58.4], ["M9", 436.0, 64.4], ["M9", 436.0, 70.4]]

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
gds = "build/hrt_tracker/6_final.gds"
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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, into its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_clk_sync.meta", "u_reset.u_cfg_sync.meta"]
modes = ["func"]
reason = "register-port reset pin, asynchronous, into its synchronizers on clk and cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.done", "u_regport.request_held"]
reason = "four-phase request and done levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr"]
to = ["u_regport.command_we", "u_regport.command_addr"]
reason = "held by the handshake from before the request rises until the done level is seen, and taken on clk once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_wdata"]
to = ["u_regport.command_wdata"]
reason = "held by the handshake from before the request rises until the done level is seen, and taken on clk once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold"]
to = ["u_regport.cfg_rdata"]
reason = "read data held on clk while done is high, and taken on cfg_clk once the synchronized done level rises"

[[crossing]]
scheme = "other"
from = ["u_regport.held_wdata"]
to = ["scan_out"]
reason = "the register port's scan chain ends at scan_out[7]; its data moves only in shift mode, where both clocks run at 10 ns from one tester"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan data to the partitions' chains, read only in shift mode; functional mode never reads it"
