# Top level: sign-off set-up of the implementation
include = "signoff/knifefish_hrt.limits.toml"
design = "designs/knifefish_hrt.json"

[files]
synth = "build/knifefish_hrt/synth/synth.v"
def = "build/knifefish_hrt/6_final.def"
gds = "build/knifefish_hrt/6_final.gds"

# supply feed points
# The package's bumps stand over the strip in two rows (y = 21.5 and 64.4 um),
# VDD and VSS in a checkerboard at about 43.2 um, each rail's bumps 86.4 um
# apart in a row. Each bump is a 16 um pad on the M9 straps of its rail
# beneath it, and feeds each of them at three points 6 um apart. The memories
# count with the power that the specification gives them, since their views
# state none.
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_256x32 = 2.0
# written by scripts/bump_sources.py --die-width 516.132
sources.VDD = [
  ["M9", 7.2, 15.5], ["M9", 7.2, 21.5], ["M9", 7.2, 27.5], ["M9", 14.4, 15.5], ["M9", 14.4, 21.5], ["M9", 14.4, 27.5],
  ["M9", 86.4, 15.5], ["M9", 86.4, 21.5], ["M9", 86.4, 27.5], ["M9", 93.6, 15.5], ["M9", 93.6, 21.5], ["M9", 93.6, 27.5],
  ["M9", 100.8, 15.5], ["M9", 100.8, 21.5], ["M9", 100.8, 27.5], ["M9", 172.8, 15.5], ["M9", 172.8, 21.5], ["M9", 172.8, 27.5],
  ["M9", 180.0, 15.5], ["M9", 180.0, 21.5], ["M9", 180.0, 27.5], ["M9", 187.2, 15.5], ["M9", 187.2, 21.5], ["M9", 187.2, 27.5],
  ["M9", 259.2, 15.5], ["M9", 259.2, 21.5], ["M9", 259.2, 27.5], ["M9", 266.4, 15.5], ["M9", 266.4, 21.5], ["M9", 266.4, 27.5],
  ["M9", 273.6, 15.5], ["M9", 273.6, 21.5], ["M9", 273.6, 27.5], ["M9", 345.6, 15.5], ["M9", 345.6, 21.5], ["M9", 345.6, 27.5],
  ["M9", 352.8, 15.5], ["M9", 352.8, 21.5], ["M9", 352.8, 27.5], ["M9", 360.0, 15.5], ["M9", 360.0, 21.5], ["M9", 360.0, 27.5],
  ["M9", 432.0, 15.5], ["M9", 432.0, 21.5], ["M9", 432.0, 27.5], ["M9", 439.2, 15.5], ["M9", 439.2, 21.5], ["M9", 439.2, 27.5],
  ["M9", 446.4, 15.5], ["M9", 446.4, 21.5], ["M9", 446.4, 27.5], ["M9", 43.2, 58.4], ["M9", 43.2, 64.4], ["M9", 43.2, 70.4],
  ["M9", 50.4, 58.4], ["M9", 50.4, 64.4], ["M9", 50.4, 70.4], ["M9", 57.6, 58.4], ["M9", 57.6, 64.4], ["M9", 57.6, 70.4],
  ["M9", 129.6, 58.4], ["M9", 129.6, 64.4], ["M9", 129.6, 70.4], ["M9", 136.8, 58.4], ["M9", 136.8, 64.4], ["M9", 136.8, 70.4],
  ["M9", 144.0, 58.4], ["M9", 144.0, 64.4], ["M9", 144.0, 70.4], ["M9", 216.0, 58.4], ["M9", 216.0, 64.4], ["M9", 216.0, 70.4],
  ["M9", 223.2, 58.4], ["M9", 223.2, 64.4], ["M9", 223.2, 70.4], ["M9", 230.4, 58.4], ["M9", 230.4, 64.4], ["M9", 230.4, 70.4],
  ["M9", 302.4, 58.4], ["M9", 302.4, 64.4], ["M9", 302.4, 70.4], ["M9", 309.6, 58.4], ["M9", 309.6, 64.4], ["M9", 309.6, 70.4],
  ["M9", 316.8, 58.4], ["M9", 316.8, 64.4], ["M9", 316.8, 70.4], ["M9", 388.8, 58.4], ["M9", 388.8, 64.4], ["M9", 388.8, 70.4],
  ["M9", 396.0, 58.4], ["M9", 396.0, 64.4], ["M9", 396.0, 70.4], ["M9", 403.2, 58.4], ["M9", 403.2, 64.4], ["M9", 403.2, 70.4],
  ["M9", 475.2, 58.4], ["M9", 475.2, 64.4], ["M9", 475.2, 70.4], ["M9", 482.4, 58.4], ["M9", 482.4, 64.4], ["M9", 482.4, 70.4],
  ["M9", 489.6, 58.4], ["M9", 489.6, 64.4], ["M9", 489.6, 70.4]]
# VDD: 12 bumps, 105 feed points
sources.VSS = [
  ["M9", 39.6, 15.5], ["M9", 39.6, 21.5], ["M9", 39.6, 27.5], ["M9", 46.8, 15.5], ["M9", 46.8, 21.5], ["M9", 46.8, 27.5],
  ["M9", 54.0, 15.5], ["M9", 54.0, 21.5], ["M9", 54.0, 27.5], ["M9", 126.0, 15.5], ["M9", 126.0, 21.5], ["M9", 126.0, 27.5],
  ["M9", 133.2, 15.5], ["M9", 133.2, 21.5], ["M9", 133.2, 27.5], ["M9", 140.4, 15.5], ["M9", 140.4, 21.5], ["M9", 140.4, 27.5],
  ["M9", 212.4, 15.5], ["M9", 212.4, 21.5], ["M9", 212.4, 27.5], ["M9", 219.6, 15.5], ["M9", 219.6, 21.5], ["M9", 219.6, 27.5],
  ["M9", 226.8, 15.5], ["M9", 226.8, 21.5], ["M9", 226.8, 27.5], ["M9", 298.8, 15.5], ["M9", 298.8, 21.5], ["M9", 298.8, 27.5],
  ["M9", 306.0, 15.5], ["M9", 306.0, 21.5], ["M9", 306.0, 27.5], ["M9", 313.2, 15.5], ["M9", 313.2, 21.5], ["M9", 313.2, 27.5],
  ["M9", 385.2, 15.5], ["M9", 385.2, 21.5], ["M9", 385.2, 27.5], ["M9", 392.4, 15.5], ["M9", 392.4, 21.5], ["M9", 392.4, 27.5],
  ["M9", 399.6, 15.5], ["M9", 399.6, 21.5], ["M9", 399.6, 27.5], ["M9", 471.6, 15.5], ["M9", 471.6, 21.5], ["M9", 471.6, 27.5],
  ["M9", 478.8, 15.5], ["M9", 478.8, 21.5], ["M9", 478.8, 27.5], ["M9", 486.0, 15.5], ["M9", 486.0, 21.5], ["M9", 486.0, 27.5],
  ["M9", 3.6, 58.4], ["M9", 3.6, 64.4], ["M9", 3.6, 70.4], ["M9", 10.8, 58.4], ["M9", 10.8, 64.4], ["M9", 10.8, 70.4],
  ["M9", 82.8, 58.4], ["M9", 82.8, 64.4], ["M9", 82.8, 70.4], ["M9", 90.0, 58.4], ["M9", 90.0, 64.4], ["M9", 90.0, 70.4],
  ["M9", 97.2, 58.4], ["M9", 97.2, 64.4], ["M9", 97.2, 70.4], ["M9", 169.2, 58.4], ["M9", 169.2, 64.4], ["M9", 169.2, 70.4],
  ["M9", 176.4, 58.4], ["M9", 176.4, 64.4], ["M9", 176.4, 70.4], ["M9", 183.6, 58.4], ["M9", 183.6, 64.4], ["M9", 183.6, 70.4],
  ["M9", 255.6, 58.4], ["M9", 255.6, 64.4], ["M9", 255.6, 70.4], ["M9", 262.8, 58.4], ["M9", 262.8, 64.4], ["M9", 262.8, 70.4],
  ["M9", 270.0, 58.4], ["M9", 270.0, 64.4], ["M9", 270.0, 70.4], ["M9", 342.0, 58.4], ["M9", 342.0, 64.4], ["M9", 342.0, 70.4],
  ["M9", 349.2, 58.4], ["M9", 349.2, 64.4], ["M9", 349.2, 70.4], ["M9", 356.4, 58.4], ["M9", 356.4, 64.4], ["M9", 356.4, 70.4],
  ["M9", 428.4, 58.4], ["M9", 428.4, 64.4], ["M9", 428.4, 70.4], ["M9", 435.6, 58.4], ["M9", 435.6, 64.4], ["M9", 435.6, 70.4],
  ["M9", 442.8, 58.4], ["M9", 442.8, 64.4], ["M9", 442.8, 70.4]]
# VSS: 12 bumps, 105 feed points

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
# Only functional mode is searched; shift mode moves scan data alone. Each
# entry below names its mode.

# The reset bypass (rst_early = test_mode ? !rst_n : synchronized reset) is
# mapped by synthesis to one OA222 gate that keeps the consensus term of the
# mux, so rst_n stays wired to the early reset's loads in functional mode,
# where test_mode is 0 and the gate's output is the synchronized reset alone.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.rst_partition", "u_decode.bounce_credit_in", "u_decode.bounce_credits",
      "u_return.credit_in", "u_return.credits", "u_return.link_cpl_ready"]
modes = ["func"]
reason = "test-mode reset bypass: with test_mode held at 0 the gate passes only the synchronized reset, and rst_n reaches these registers through the mux's redundant consensus term, which cannot change the output; in shift mode the bypass is live by design and the tester holds the resets"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta"]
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
modes = ["func"]
reason = "four-phase request and done levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr"]
to = ["u_regport.command_we", "u_regport.command_addr"]
modes = ["func"]
reason = "held by the handshake from before the request rises until the done level is seen, and taken on clk once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_wdata"]
to = ["u_regport.command_wdata"]
modes = ["func"]
reason = "held by the handshake from before the request rises until the done level is seen, and taken on clk once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold"]
to = ["u_regport.cfg_rdata"]
modes = ["func"]
reason = "read data held on clk while done is high, and taken on cfg_clk once the synchronized done level rises"

[[crossing]]
scheme = "other"
from = ["u_regport.held_wdata"]
to = ["scan_out"]
modes = ["func"]
reason = "the register port's scan chain ends at scan_out[7]; its data moves only in shift mode, where both clocks run at 10 ns from one tester"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan data to the partitions' chains, read only in shift mode; functional mode never reads it"
