# Top level: the set-up that every release and speed grade shares (supply
# feed, memories, scan, crossings)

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
# written by scripts/bump_sources.py --die-width 516.132 --m9 2.0,1.0,6.0,3.6
sources.VDD = [
  ["M9", 6.6, 15.5], ["M9", 6.6, 21.5], ["M9", 6.6, 27.5], ["M9", 12.6, 15.5], ["M9", 12.6, 21.5], ["M9", 12.6, 27.5],
  ["M9", 90.6, 15.5], ["M9", 90.6, 21.5], ["M9", 90.6, 27.5], ["M9", 96.6, 15.5], ["M9", 96.6, 21.5], ["M9", 96.6, 27.5],
  ["M9", 102.6, 15.5], ["M9", 102.6, 21.5], ["M9", 102.6, 27.5], ["M9", 174.6, 15.5], ["M9", 174.6, 21.5], ["M9", 174.6, 27.5],
  ["M9", 180.6, 15.5], ["M9", 180.6, 21.5], ["M9", 180.6, 27.5], ["M9", 186.6, 15.5], ["M9", 186.6, 21.5], ["M9", 186.6, 27.5],
  ["M9", 258.6, 15.5], ["M9", 258.6, 21.5], ["M9", 258.6, 27.5], ["M9", 264.6, 15.5], ["M9", 264.6, 21.5], ["M9", 264.6, 27.5],
  ["M9", 270.6, 15.5], ["M9", 270.6, 21.5], ["M9", 270.6, 27.5], ["M9", 348.6, 15.5], ["M9", 348.6, 21.5], ["M9", 348.6, 27.5],
  ["M9", 354.6, 15.5], ["M9", 354.6, 21.5], ["M9", 354.6, 27.5], ["M9", 360.6, 15.5], ["M9", 360.6, 21.5], ["M9", 360.6, 27.5],
  ["M9", 432.6, 15.5], ["M9", 432.6, 21.5], ["M9", 432.6, 27.5], ["M9", 438.6, 15.5], ["M9", 438.6, 21.5], ["M9", 438.6, 27.5],
  ["M9", 444.6, 15.5], ["M9", 444.6, 21.5], ["M9", 444.6, 27.5], ["M9", 42.6, 58.4], ["M9", 42.6, 64.4], ["M9", 42.6, 70.4],
  ["M9", 48.6, 58.4], ["M9", 48.6, 64.4], ["M9", 48.6, 70.4], ["M9", 54.6, 58.4], ["M9", 54.6, 64.4], ["M9", 54.6, 70.4],
  ["M9", 132.6, 58.4], ["M9", 132.6, 64.4], ["M9", 132.6, 70.4], ["M9", 138.6, 58.4], ["M9", 138.6, 64.4], ["M9", 138.6, 70.4],
  ["M9", 144.6, 58.4], ["M9", 144.6, 64.4], ["M9", 144.6, 70.4], ["M9", 216.6, 58.4], ["M9", 216.6, 64.4], ["M9", 216.6, 70.4],
  ["M9", 222.6, 58.4], ["M9", 222.6, 64.4], ["M9", 222.6, 70.4], ["M9", 228.6, 58.4], ["M9", 228.6, 64.4], ["M9", 228.6, 70.4],
  ["M9", 300.6, 58.4], ["M9", 300.6, 64.4], ["M9", 300.6, 70.4], ["M9", 306.6, 58.4], ["M9", 306.6, 64.4], ["M9", 306.6, 70.4],
  ["M9", 312.6, 58.4], ["M9", 312.6, 64.4], ["M9", 312.6, 70.4], ["M9", 390.6, 58.4], ["M9", 390.6, 64.4], ["M9", 390.6, 70.4],
  ["M9", 396.6, 58.4], ["M9", 396.6, 64.4], ["M9", 396.6, 70.4], ["M9", 402.6, 58.4], ["M9", 402.6, 64.4], ["M9", 402.6, 70.4],
  ["M9", 474.6, 58.4], ["M9", 474.6, 64.4], ["M9", 474.6, 70.4], ["M9", 480.6, 58.4], ["M9", 480.6, 64.4], ["M9", 480.6, 70.4],
  ["M9", 486.6, 58.4], ["M9", 486.6, 64.4], ["M9", 486.6, 70.4]]
# VDD: 12 bumps, 105 feed points
sources.VSS = [
  ["M9", 39.6, 15.5], ["M9", 39.6, 21.5], ["M9", 39.6, 27.5], ["M9", 45.6, 15.5], ["M9", 45.6, 21.5], ["M9", 45.6, 27.5],
  ["M9", 51.6, 15.5], ["M9", 51.6, 21.5], ["M9", 51.6, 27.5], ["M9", 129.6, 15.5], ["M9", 129.6, 21.5], ["M9", 129.6, 27.5],
  ["M9", 135.6, 15.5], ["M9", 135.6, 21.5], ["M9", 135.6, 27.5], ["M9", 141.6, 15.5], ["M9", 141.6, 21.5], ["M9", 141.6, 27.5],
  ["M9", 213.6, 15.5], ["M9", 213.6, 21.5], ["M9", 213.6, 27.5], ["M9", 219.6, 15.5], ["M9", 219.6, 21.5], ["M9", 219.6, 27.5],
  ["M9", 225.6, 15.5], ["M9", 225.6, 21.5], ["M9", 225.6, 27.5], ["M9", 297.6, 15.5], ["M9", 297.6, 21.5], ["M9", 297.6, 27.5],
  ["M9", 303.6, 15.5], ["M9", 303.6, 21.5], ["M9", 303.6, 27.5], ["M9", 309.6, 15.5], ["M9", 309.6, 21.5], ["M9", 309.6, 27.5],
  ["M9", 387.6, 15.5], ["M9", 387.6, 21.5], ["M9", 387.6, 27.5], ["M9", 393.6, 15.5], ["M9", 393.6, 21.5], ["M9", 393.6, 27.5],
  ["M9", 399.6, 15.5], ["M9", 399.6, 21.5], ["M9", 399.6, 27.5], ["M9", 471.6, 15.5], ["M9", 471.6, 21.5], ["M9", 471.6, 27.5],
  ["M9", 477.6, 15.5], ["M9", 477.6, 21.5], ["M9", 477.6, 27.5], ["M9", 483.6, 15.5], ["M9", 483.6, 21.5], ["M9", 483.6, 27.5],
  ["M9", 3.6, 58.4], ["M9", 3.6, 64.4], ["M9", 3.6, 70.4], ["M9", 9.6, 58.4], ["M9", 9.6, 64.4], ["M9", 9.6, 70.4],
  ["M9", 81.6, 58.4], ["M9", 81.6, 64.4], ["M9", 81.6, 70.4], ["M9", 87.6, 58.4], ["M9", 87.6, 64.4], ["M9", 87.6, 70.4],
  ["M9", 93.6, 58.4], ["M9", 93.6, 64.4], ["M9", 93.6, 70.4], ["M9", 171.6, 58.4], ["M9", 171.6, 64.4], ["M9", 171.6, 70.4],
  ["M9", 177.6, 58.4], ["M9", 177.6, 64.4], ["M9", 177.6, 70.4], ["M9", 183.6, 58.4], ["M9", 183.6, 64.4], ["M9", 183.6, 70.4],
  ["M9", 255.6, 58.4], ["M9", 255.6, 64.4], ["M9", 255.6, 70.4], ["M9", 261.6, 58.4], ["M9", 261.6, 64.4], ["M9", 261.6, 70.4],
  ["M9", 267.6, 58.4], ["M9", 267.6, 64.4], ["M9", 267.6, 70.4], ["M9", 345.6, 58.4], ["M9", 345.6, 64.4], ["M9", 345.6, 70.4],
  ["M9", 351.6, 58.4], ["M9", 351.6, 64.4], ["M9", 351.6, 70.4], ["M9", 357.6, 58.4], ["M9", 357.6, 64.4], ["M9", 357.6, 70.4],
  ["M9", 429.6, 58.4], ["M9", 429.6, 64.4], ["M9", 429.6, 70.4], ["M9", 435.6, 58.4], ["M9", 435.6, 64.4], ["M9", 435.6, 70.4],
  ["M9", 441.6, 58.4], ["M9", 441.6, 64.4], ["M9", 441.6, 70.4]]
# VSS: 12 bumps, 105 feed points

# memories
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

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
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan data to the partitions' chains, read only in shift mode; functional mode never reads it"
