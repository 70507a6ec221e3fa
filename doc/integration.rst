Knifefish-HRT integration notes
===============================

Knifefish-HRT is the remote home resolver and request tracker of one coherent
link port, and the chip holds four of them. Each sits between one mesh stop
and the link layer of its port. It bounces requests for local lines back to
the mesh and tracks every remote request from the moment it is sent on the
link until its completion has been answered on the mesh. The block is built
in ASAP7 at 850 MHz as a top level, ``knifefish_hrt``, with four hardened
copies of the tracker partition ``hrt_tracker`` (``u_bank0`` to ``u_bank3``,
west to east) and eleven SRAM macros.

These notes give what the chip needs to place, connect, clock, reset, test and
feed the block. The port behaviour is in the Knifefish-HRT interface and the
design in the Knifefish-HRT specification. Figures name the run that made them
(see Runs). Release 1.0 (commit ed501ff) is signed off at both levels: one
build from a clean checkout gave SIGNOFF PASS for the partition and the top
(runs R6 and T6), and the release runs passed too. Release 1.1 adds the
read-only register ``TRACKER_OCCUPANCY`` as a functional ECO on the top's
routed layout (run E1). Its pins, outline, grid, clock tree and partitions
are those of release 1.0, so the chip's floorplan and feed do not change.
Release 1.2 lays out the top again with release 1.1's function and the same
pins, outline and grid, with far fewer buffers (run I2); its scan chains
keep their ports and lengths but not their order. Release 1.3 is a 950 MHz
speed grade of release 1.2 with the same function and the same abstract at
both levels (section 950 MHz grade, run S). Release 1.4 is release 1.3 with
spare cells in both levels for metal-only fixes (section Spare cells and
metal-only fixes, run V; its first cut was run U). The release note (Knifefish-HRT release 1.4) gives
the state of every release.

Placement in the chip
---------------------

The block is a long strip whose north edge faces the mesh stop and whose south
edge faces the link layer. The die and the core are the same rectangle.

.. list-table::
   :header-rows: 1

   * - outline
     - size
     - run
   * - top ``knifefish_hrt``, die and core
     - 516.1 x 85.9 um (6.0:1)
     - T1
   * - partition ``hrt_tracker``, die
     - 100.44 x 81.54 um
     - T1, R4
   * - partition ``hrt_tracker``, core
     - 99.36 x 80.46 um
     - P3

From west to east the strip holds ``u_bank0``, ``u_bank1``, the top's middle
region (70 um wide), ``u_bank2`` and ``u_bank3``, with 10 um channels between
neighbours and 2.16 um margins at the edges (release 1.4: 2.70 um margins
and a 68.92 um middle region, the partitions 0.54 um nearer the centre,
the outline and pins unchanged). The home map and the two
link-queue macros stand against the south edge of the middle region. The
placement is described in the Knifefish-HRT specification, section Floorplan.

Pins are on the four edges, north and south on M7, west and east on M6.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports and place along the edge
   * - north (mesh stop)
     - M7
     - 2
     - ``clk`` and ``rst_n`` at the centre, x = 257.6 and 258.6 um
   * - north
     - M7
     - 196
     - ``mesh_req_*`` and ``mesh_bnc_*``, x = 172.0 to 256.1 um
   * - north
     - M7
     - 66
     - ``mesh_rsp_*``, x = 260.1 to 344.1 um
   * - south (link layer)
     - M7
     - 145
     - ``link_*`` in the middle third, x = 172.0 to 344.1 um
   * - west
     - M6
     - 79
     - ``cfg_clk``, ``cfg_rst_n`` and the register port, anywhere along the
       edge
   * - east
     - M6
     - 82
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, anywhere
       along the edge

The x positions follow from the floorplan's rules and the 516.1 um width.
Within its range every pin keeps clear of the supply straps that reach its
edge. The exact positions are the ones in the hand-off LEF. The
specification caps the die area at 44,400 um2 for the top and 8,200 um2 for a
partition.

Ports and timing budgets
------------------------

Every port belongs to one interface and is sampled or launched at the rising
edge of that interface's clock. The meaning of each port is given in the
Knifefish-HRT interface, section Ports.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - port
     - dir
     - width
   * - clock and reset
     - north
     - ``clk``, ``rst_n``
     - in
     - 1 each
   * - mesh request
     - north
     - ``mesh_req_valid``, ``mesh_req_flit``
     - in
     - 1, 96
   * -
     -
     - ``mesh_req_credit``
     - out
     - 1
   * - mesh bounce
     - north
     - ``mesh_bnc_valid``, ``mesh_bnc_flit``
     - out
     - 1, 96
   * -
     -
     - ``mesh_bnc_credit``
     - in
     - 1
   * - mesh return
     - north
     - ``mesh_rsp_valid``, ``mesh_rsp_data``
     - out
     - 1, 64
   * -
     -
     - ``mesh_rsp_credit``
     - in
     - 1
   * - link request
     - south
     - ``link_req_valid``, ``link_req_flit``
     - out
     - 1, 128
   * -
     -
     - ``link_req_ready``
     - in
     - 1
   * - link completion
     - south
     - ``link_cpl_valid``, ``link_cpl_tag``, ``link_cpl_resp``
     - in
     - 1, 9, 4
   * -
     -
     - ``link_cpl_ready``
     - out
     - 1
   * - register port
     - west
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``
     - in
     - 1 each
   * -
     -
     - ``cfg_addr``, ``cfg_wdata``
     - in
     - 10, 32
   * -
     -
     - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
   * - test
     - east
     - ``test_mode``, ``scan_en``
     - in
     - 1 each
   * -
     -
     - ``scan_in``
     - in
     - 40
   * -
     -
     - ``scan_out``
     - out
     - 40

The budgets below are the outside world's share of each cycle, as the block's
constraints set them. Each counts from the mean arrival of the port's clock at
the block's own registers, so the block's insertion delay is not charged to
the chip. The block's port registers stand within 10.0 ps of that mean in
release 1.2 (run I2; 19.1 ps in release 1.0, run T6).

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - protocol
     - budget, ``func``
     - budget, ``shift``
   * - mesh request, bounce, return
     - ``clk``
     - credit channels
     - 470 ps, input and output
     - 4 ns
   * - link request, completion
     - ``clk``
     - valid/ready
     - 590 ps, input and output
     - 4 ns
   * - register port
     - ``cfg_clk``
     - four-phase handshake
     - 4 ns of the 10 ns, input and output
     - 4 ns
   * - ``rst_n``
     - ``clk``
     - asynchronous, active low
     - 470 ps, and at most 1,646 ps into its synchronizer
     - 4 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - asynchronous, active low
     - 4 ns, and at most 5,176 ps into its synchronizers
     - 4 ns, against ``clk`` as well
   * - ``test_mode``, ``scan_en``
     - none
     - static, 0 in ``func`` and 1 in ``shift``
     - constant, not timed
     - constant, not timed
   * - ``scan_in``, ``scan_out``
     - ``clk``, and ``cfg_clk`` for bit 7
     - scan chains
     - hold only, with a 470 ps budget
     - 4 ns

For example, a mesh input may arrive up to 470 ps after the clock reaches the
block's registers, which leaves the block 706 ps of the 1,176 ps cycle, and a
mesh output leaves the outside 470 ps before the next edge. Every minimum
delay is 0 in both modes, so for hold the constraints assume that the
registers on the far side of each port are clocked at the block's mean arrival.
The chip's clock tree should balance them to it (see Clocks). The constraints
drive every input with a BUFx4_ASAP7_75t_R and load every output with 5 fF.

Functional mode has four exceptions. ``scan_in`` is never read and
``scan_out`` is not specified, so their setup checks are cut and their hold
checks kept. ``rst_n`` and ``cfg_rst_n`` meet only their synchronizers, so
they are bounded by their budget plus one ``clk`` period and have no hold
check. In ``shift``, ``cfg_rst_n`` resets the ``clk`` half of the register port
straight from its pin, so it is timed against ``clk`` as well.

The register port's request and acknowledge cross between the clocks through
two-flop synchronizers, and its address and data are held by the handshake.
The block bounds every path between ``clk`` and ``cfg_clk`` to one ``clk``
period with no hold check, so the chip needs no timing between the two clocks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 1.176 ns (850 MHz); 1.052 ns (950 MHz) in release 1.3
     - 10 ns
     - everything but the register port's own side
   * - ``cfg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns, from the same tester as ``clk``
     - the register port's ``cfg_clk`` side

The block was closed with 35 ps of setup and 8 ps of hold uncertainty and 5%
OCV, setup at SS 0.63 V 100 C and hold at SS and FF. Inside the top, ``clk``
reaches its registers 361 ps after the pin at SS on the mean, with 17.8 ps
of skew, and ``cfg_clk`` 177 ps (release 1.2, run I2, the sign-off's
extracted figures; release 1.0 had 330 ps and 33 ps, run T6).

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block. Release 1.5 asserts the core reset at once
(below). Every other register has a synchronous reset, so
``clk`` must run during a core reset, and both clocks during a register-port
reset, since ``cfg_rst_n`` also reaches the ``clk`` half of the handshake
through a synchronizer on ``clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
   * - ``rst_n`` (core reset)
     - 4 rising edges of ``clk``
     - tracker entries, buffers, egress queue, all credits, the range
       registers, ``RANGE_ENABLE``, ``CONTROL`` and ``DROP_COUNT``, but not
       the home map
   * - ``cfg_rst_n`` (register-port reset)
     - 4 rising edges of ``cfg_clk``
     - both halves of the register-port handshake and
       ``STATUS.CORE_RESET`` (Knifefish-HRT interface, Register map),
       nothing else

No order between the two is required. Either may be asserted at any time and
either may end first. After a power-up with both, ``STATUS.CORE_RESET`` reads
1 whichever ended first, and once both have ended software must write the
registers and set ``INGRESS_ENABLE`` as below.

In releases 1.0 to 1.4 a core reset alone takes effect at edge F+4, where F is the first ``clk`` edge
that samples ``rst_n`` low, and ends at edge E4, where E0 is the first edge
that samples it high again. From F+4 to E4 the block drives
``mesh_req_credit``, ``mesh_bnc_valid``, ``mesh_rsp_valid``,
``link_req_valid`` and ``link_cpl_ready`` low, and transfers taken between
F+1 and F+3 are lost. The mesh stop and the link layer must therefore take the
falling ``rst_n`` as the end of every transfer and credit, including a link
request whose ``link_req_valid`` drops before ``link_req_ready``. The register
port's handshake survives: an access that has started still ends with
``cfg_ack``, and one requested during the reset is made once the core leaves
it. If the access in progress writes a register that the core reset clears,
the write is lost.

Before the first core reset has taken effect (up to edge F+4 after power-up)
the registers hold whatever they powered up with, and a header store of a
tracker may then read and write one address at one edge. No result depends
on it, since the reset clears every entry that could use the store, but a
chip-level simulation that starts from random register values with the
memory model's read-and-write check on will stop there: the block's RTL does
so from about one random start in thirteen (run W2, review row R4-11, in
releases 1.0 to 1.4). Such a simulation of those releases should hold
``rst_n`` low from time 0 and not judge the memory models' checks before edge
F+4.

In release 1.5 the core reset acts as soon as ``rst_n`` falls. The top's
registers are cleared at edge F, the first ``clk`` edge after the fall, and
the partitions' at F+1, and no header store or link-queue macro is read or
written from F until the core leaves reset at E4, as before. The outputs
that come from registers fall just after F, and ``link_cpl_ready`` falls
with the pin itself: it is the one output that changes between edges, and a
link layer that runs on through the block's core reset must treat it as
asynchronous while ``rst_n`` is low, or share the block's reset. The pin must
be free of runts, pulses too short to clear the reset synchronizer, and
still low for at least 4 ``clk`` edges.

Release 1.5's Liberty views of the top (``make handoff-1.5``) show the reset
as a setup check of ``rst_n`` against the rising edge of ``clk``, which is
the recovery of its release at the synchronizer (-5 to 48 ps for a rising
``rst_n`` at SS and -32 to -8 ps at FF, over the tables' slews). The
functional views have no hold check on ``rst_n``, since the constraints lift
it. The shift-mode views add a hold check of 415 to 462 ps at SS (239 to
259 ps at FF), the removal of the set of ``rst_partition`` and
``rst_core``, which ``rst_n`` drives directly while ``test_mode`` is 1. The
tester holds ``rst_n`` through shift, so that check does not bind. No view
has an arc from ``rst_n`` to an output, so a chip-level timing run over the
views does not see ``link_cpl_ready`` fall with the pin, and the link layer
must treat that fall as asynchronous, as above. The partition's views time
its ``rst`` pin as a synchronous input with setup and hold against ``clk``,
as in release 1.4. The top drives that pin from the asynchronously set
``rst_partition``, and the top's own constraints and sign-off cover it.

In a chip-level simulation of release 1.5 from random register values,
drive ``rst_n`` low after time 0 (release 1.5's bench lowers it 0.1 ns into
the run), so that the simulated clear of the synchronizer sees an edge. If
the synchronizer starts at 0, the set of ``rst_partition`` and ``rst_core``
sees no edge and those two registers act only at the first ``clk`` edge, as
the synchronous reset of earlier releases did. No memory is enabled before
that edge, so the memory models' checks hold from time 0. The same is true
of the final netlists (16 random starts of both, among the own checks of
release 1.5).

A register-port reset alone abandons the access in progress and holds
``cfg_ack`` low from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls
until three ``cfg_clk`` edges after it rises.
Traffic, credits and every register but ``STATUS.CORE_RESET`` (Knifefish-HRT
interface, Register map) are not touched. ``cfg_req`` may stay high through
the reset, and is then made once after it. A write of the abandoned access may
still be made up to three ``clk`` edges after ``cfg_rst_n`` falls. The exact
edges are in the Knifefish-HRT interface, section Resets.

Requests that were on the link when a core reset began are forgotten by the
block, but their completions may still arrive. After a core reset, software
must:

#. wait until the link layer has reported every request sent before the
   reset as completed or cancelled,
#. write the range registers, ``RANGE_ENABLE``, the home map (if it is not
   already valid, since no reset clears it) and ``CONTROL.PORT_ID``,
#. set ``CONTROL.INGRESS_ENABLE``.

Until the last step the block grants no ingress credit, so the mesh stop
cannot send requests, and every entry is free, so a late completion is dropped
and counted in ``DROP_COUNT``. Step 1 is needed because a completion tag
carries no generation: a late completion could otherwise complete a new
request that took the same tracker entry. The link layer must therefore be
able to report to software when every request sent before the reset has
ended.

From release 1.1, software can drain the block before a planned core reset
instead: clear ``INGRESS_ENABLE``, have the mesh stop use or give up the
ingress credits it holds, and read the block's registers until it holds no
request. The steps are in the Knifefish-HRT interface, section Tracker
occupancy. From release 1.6 software reads ``STATUS`` until
``INGRESS_BUSY`` is 0 and only then ``TRACKER_OCCUPANCY`` until every field
is 0, in that order, and the drain needs nothing of the mesh stop's bounce
credits. In releases 1.1 to 1.5 ``TRACKER_OCCUPANCY`` does not see the
ingress buffer and the decoder, so a fixed wait stands in for the
``STATUS`` reads, and it rests on the mesh stop: it must hold at least 4
bounce credits and grant each one again within a known number of cycles,
which the chip should then make part of the mesh stop's own specification.
A drained block also meets step 1 above.

Mesh credits and the link handshake
-----------------------------------

The three mesh channels use credits, one per cycle in which the credit signal
is high, with at most one flit per credit.

.. list-table::
   :header-rows: 1

   * - channel
     - credits granted by
     - count
     - loop (cycles)
   * - ``mesh_req`` (ingress)
     - the block
     - 8, the depth of its ingress buffer
     - 5
   * - ``mesh_bnc`` (bounce)
     - the mesh stop
     - at least 4, at most 63
     - 4
   * - ``mesh_rsp`` (return)
     - the mesh stop
     - at least 10, at most 63
     - 10

After ``INGRESS_ENABLE`` is set the block grants its 8 ingress credits one per
cycle, and then one for every flit that leaves its buffer. The mesh stop must
never send a flit without a credit. It must grant its bounce and return
credits again after every core reset, and a grant counts only if the block
samples it at edge E2 or later. The minimum counts assume a mesh stop that
returns a credit in the cycle after it takes the flit. With fewer credits the
block still works, but below one bounce or one response per cycle.

The link request is a valid/ready transfer. Once ``link_req_valid`` is high it
stays high with the flit unchanged until the edge at which ``link_req_ready``
is also high. The flit's index field (bits 72:64) is the tag that the
completion must return.

A completion is taken at an edge at which ``link_cpl_valid`` and
``link_cpl_ready`` are both high. ``link_cpl_ready`` is high while the block
holds a return credit that no earlier completion has reserved, so a taken
completion is never stalled. For a completion taken at edge t the response is
driven on ``mesh_rsp`` in the cycle after edge t+6. The link layer must send
exactly one completion for each request it has taken, and none for a request
it has not. The rules where requests, completions and register writes meet
are in the Knifefish-HRT interface, section Ordering where requests meet.

Scan and test mode
------------------

Every register is on one of 40 scan chains of SDFH flops, each chain in one
clock domain, except in release 1.5 the four registers of the core reset's
synchronizer and pipeline in ``u_reset``, which have no scan twin (the
Knifefish-HRT specification, Release 1.5, lists them and their cost). The
tester must hold ``rst_n`` and ``cfg_rst_n`` at one level through every shift. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and each
flop's QN feeds the next flop's SI, so the data inverts at every flop. In a
partition the order of the flops is set by placement. From release 1.2 the
top's chains are stitched again once its clock tree stands, grouped by the
clock leaf net that drives the flops, so the order differs from release 1.1's
while the ports, clocks and lengths stay. The hand-off carries each level's
chain report (see Hand-off files), which chip-level patterns must follow.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains of
     - clock
     - length (flops)
     - run
   * - 0 to 6
     - the top
     - ``clk``
     - 820 and 821
     - T2, I2b
   * - 7
     - the top (register port)
     - ``cfg_clk``
     - 81
     - T2, I2b
   * - 8 to 15
     - ``u_bank0``
     - ``clk``
     - 778 and 779
     - R3
   * - 16 to 23
     - ``u_bank1``
     - ``clk``
     - 778 and 779
     - R3
   * - 24 to 31
     - ``u_bank2``
     - ``clk``
     - 778 and 779
     - R3
   * - 32 to 39
     - ``u_bank3``
     - ``clk``
     - 778 and 779
     - R3

.. list-table::
   :header-rows: 1

   * - use
     - ``test_mode``
     - ``scan_en``
     - clocks
     - resets
   * - functional (``func``)
     - 0
     - 0
     - ``clk`` 1.176 ns, ``cfg_clk`` 10 ns
     - through the synchronizers
   * - scan shift (``shift``)
     - 1
     - 1
     - both 10 ns from one tester
     - straight from the pins
   * - test mode with shift off
     - 1
     - 0
     - no constraint mode covers it
     - straight from the pins

In functional use the chip must hold ``test_mode`` and ``scan_en`` at 0. The
block then never reads ``scan_in``, and ``scan_out`` is not specified. In
shift both are 1, the flops take their scan input and the clock gates stay
open. Under ``test_mode`` each reset pin drives its reset directly, past the
synchronizers, so that the tester controls the resets. With ``scan_en`` at 0
the block then works as in functional mode except for the reset edges: the
pin sets the core reset at once (from edge F+2 in releases 1.0 to 1.4), and
the core leaves reset at E2, mesh credits count from
E0, and each half of the register port follows ``cfg_rst_n`` at the first edge
of its own clock that samples it.

``scan_in[7]`` and ``scan_out[7]`` belong to the ``cfg_clk`` chain, so the
constraints time them against ``cfg_clk`` and every other scan port against
``clk``, in both modes (run T4a and later).

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``, with no other
domain.

.. list-table::
   :header-rows: 1

   * - power
     - figure
     - run
   * - block, with the four partitions and all memories
     - 86.8 mW (estimate; the top's own share 21.5 mW)
     - I2
   * - one partition
     - 16.3 mW (estimate)
     - R4, I2

Both figures come from the sign-off's power check on the testbench's
sustained workload at 850 MHz with extracted parasitics, at the typical
corner. Glitch power is not counted. The top's figure counts each partition
at its own run's 16.3 mW. The memories' views state little power, so the IR
analysis adds the specification's 1.5 mW for each fakeregfile_64x64 and 2 mW
for the fakeram7_256x32, and both figures are estimates.

Power grid
~~~~~~~~~~

A partition has M1 and M2 rails along its rows and M5 straps every 5.4 um
across them. The M5 straps are its supply pins, and its memories are tied
to them at their M4 supply bars. The top feeds the partitions, its own cells
and its memories through straps that join neighbouring layers where they
cross, with no stacked vias. The Knifefish-HRT specification, section Power,
derives the grid from its current.

.. list-table:: top grid (um; pitch of each VSS and VDD pair)
   :header-rows: 1

   * - layer
     - straps
     - width
     - pitch
   * - M9
     - whole strip, north to south; supply pins
     - 2.0
     - 6.0
   * - M8
     - whole strip, east to west; supply pins
     - 2.0
     - 6.0
   * - M7
     - middle region, channels and ends; over the partitions; one pair over
       each memory
     - 0.544
     - 10.8, 5.4 over the partitions
   * - M6
     - whole strip; a wide pair at the middle of each partition and memory
     - 0.288, 0.544
     - 10.8, 5.4 over the memories
   * - M5
     - middle region, one pair in each channel and end; over the memories
     - 0.12, 0.312
     - 5.4, 1.08 over the memories
   * - M1, M2
     - rails of the rows outside the partitions
     - 0.018
     - 0.54

The top's supply pins are its M8 and M9 straps. The chip's grid must reach
them only as the next section states.

Supply feed
~~~~~~~~~~~

The chip must feed the block through the package's bump array over the
strip, as the top's sign-off models it. The bumps stand in two rows at
y = 21.5 and 64.4 um, at about 43.2 um in x, ``VDD`` and ``VSS`` in a
checkerboard, so each rail has 12 bumps and its bumps in a row are about
86 um apart. Each bump is a 16 um pad that lands on every M9 strap of its
rail beneath it (three straps) and feeds each at three points 6 um apart.
The table gives the pad centres in um from the block's south-west corner.
Each sits on the M9 strap of its rail nearest to the array's nominal place
(T3's array), and ``scripts/bump_sources.py`` writes the sign-off's feed
points from them.

.. list-table::
   :header-rows: 1

   * - row
     - ``VDD`` bumps at x
     - ``VSS`` bumps at x
   * - y = 21.5 um
     - 6.6, 96.6, 180.6, 264.6, 354.6, 438.6
     - 45.6, 135.6, 219.6, 303.6, 393.6, 477.6
   * - y = 64.4 um
     - 48.6, 138.6, 222.6, 306.6, 396.6, 480.6
     - 3.6, 87.6, 177.6, 261.6, 351.6, 435.6

We judge the grid's drop against this feed because a feed at every M9 strap,
which is the sign-off's default, would show little of the grid's own
resistance: the block must not rely on the chip's grid to spread current
across it. If the chip's bumps fall elsewhere over the block, or fewer of
them feed it, the drop must be analysed again with the chip's feed. The
analysis holds each bump at the supply voltage, so the drop in the package
and in the chip above the bumps is outside these figures.

The specification allows a static drop of 3% on each rail. It is shared as
2% for the top's grid, from the bumps down to the partitions' pins and the
top's own cells, and 1% inside a partition, from its M5 pins to its cells.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - fed at
     - drop
     - run
   * - top
     - 2%
     - the bumps above
     - ``VDD`` 0.98%, ``VSS`` 1.62% (estimate)
     - I2
   * - partition
     - 1%
     - its own M5 pins
     - ``VDD`` 0.69%, ``VSS`` 0.65% (estimate)
     - R4

The worst ``VSS`` drop stands at the link-queue macros, which lie between
the ``VSS`` bumps at x = 219.6 and 303.6 um and under a ``VDD`` bump.

Layer use
---------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - pins
     - power
   * - partition ``hrt_tracker``
     - M1 to M5 (M1 inside the cells, routes on M2 to M5, clock on M4 and
       M5)
     - on M4 along its port edge, which faces the middle region
     - M1 and M2 rails, M5 straps as its supply pins
   * - top ``knifefish_hrt``
     - up to M7 (routes on M2 to M7, clock on M4 to M7), crossing the
       partitions on M6 and M7 only
     - M7 on the north and south edges, M6 on the west and east edges
     - M1 and M2 rails, straps on M5 to M7 and an M8 and M9 mesh, with
       supply pins on M8 and M9

In run I2 the top's signal wire is 273,000 um, of which 117,000 um is on M6 and
10,000 um on M7, and over the partitions there is wire on M6 and M7 alone. M8
and M9 carry power only.

950 MHz grade
-------------

Release 1.3 runs the core clock at 1.052 ns. The chip takes the same LEF of
the top, the same pins and the same supply straps as for release 1.2, so the
floorplan and the feed do not change. What changes for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2, 850 MHz (run I2)
     - release 1.3, 950 MHz (run S)
   * - ``clk`` period in ``func``
     - 1.176 ns
     - 1.052 ns
   * - budget outside the block: mesh and other ``clk`` ports, link ports
     - 470 ps, 590 ps
     - 421 ps, 528 ps
   * - ``clk`` at the top's registers at SS, mean from the pin
     - 361 ps
     - 345 ps
   * - skew at SS between the top's registers, and at its port registers
     - 17.8 ps, 10.0 ps
     - 61.5 ps, 25.8 ps
   * - power of the sustained workload at TT (estimate)
     - 86.8 mW
     - 92.4 mW
   * - static IR drop of the top at the package's bumps, VDD and VSS
       (estimate)
     - 0.98%, 1.62%
     - 0.94%, 1.76%

The skew inside the top is larger on purpose: the range registers' clock
gates hang from tree nets ahead of the mean, since their paths into the
ingress buffer are the top's longest class (Knifefish-HRT specification,
Release 1.3). The port registers stay at the mean within the port skew
above. The register port, scan shift and their timing are as in release
1.2. The scan chains keep their ports and lengths, but the top's and the
partitions' order differs from release 1.2's, so chip-level patterns take
the chain reports of release 1.3.

``make handoff-950`` builds release 1.3's set in the same form as release
1.2's (below) into ``build/handoff_950/``: 28 files, each read back and
listed in the manifest. Its Liberty views and constraints are the 950 MHz
ones, and its LEF equals release 1.2's in pins and outline.

Spare cells and metal-only fixes
--------------------------------

Release 1.4 is release 1.3 laid out again with spare cells in the base
layers of both levels, so that a small fix after tapeout can be made in
metal alone. Its function, abstract, pins, supply straps and timing budgets
are release 1.3's, and the chip takes release 1.3's LEF, floorplan and feed
unchanged; the sign-off holds each level's ports, pin shapes, pin order
and outline to release 1.3's. The 950 MHz part also meets the 850 MHz
constraints (runs U5 and V2), so release 1.4 serves both speeds. Release 1.2 has no
spares.

The spares stand in clusters of one mix: 18 gates and flops (inverters,
NAND, NOR, AND and OR gates of two to five inputs, AO21, OAI21, XNOR2, all
LVT, and two RVT SDFHx1) and three TIELO cells that hold every spare input
low. Each partition has 16 clusters, and the top 22: 14 over the middle
region and the channels beside it, two in each outer channel, and two in
each end margin, one cell a row, for which release 1.4 widens the
margins. Every standard cell is within 30 um of a complete cluster
(24.9 um at most in the top, 20.8 um in a partition). ``make handoff-1.4`` lists every spare of each level, with
its cell, centre, cluster and tie net, in ``LEVEL.spares.csv`` (Knifefish-HRT
specification, Release 1.4, gives the sites and three worked fixes).

A metal-only fix on release 1.4 works like this:

#. Write the change as RTL and map it onto spare cells of the clusters
   nearest its nets, as the specification's worked fixes do. A cluster's
   spare is free while its output drives nothing.
#. On the routed database, cut each spare input that the fix uses from its
   tie net and join it to the fix's net, and cut and join the design's nets
   that the fix changes. Only V1 and the metal above it may change: M2 to
   M5 inside a partition, M2 to M7 in the top. Neither level routes signals
   on M1, and cells, fill and taps stay where they are.
#. Route the changed nets again, extract, and time the design at every
   corner in both modes. Spare flops are already on the clock tree and the
   scan enable tree. One that the fix uses is off the scan chains unless
   the fix also joins its SI and QN into a chain.
#. Sign the fix off with a configuration of its own: this release's routed
   DEF of the level as its ``[frozen]`` start, with ``base_layers`` (the same
   cells in the same places, fill included), ``ports``, ``pins`` and
   ``outline`` kept and the top's M8 and M9 in its frozen layers, and prove
   the new netlist equal to the changed RTL.

Release 1.6 is the first such fix. It adds ``STATUS.INGRESS_BUSY`` on release
1.5's routed top from eight spare gates of three clusters near the register
port and the ingress (c11, c14 and c16), with release 1.5's partition as it
is. Cells, fill and taps are release 1.5's, the fix's wires lie on V1 to M5,
and M6 and up are unchanged, so the chip keeps release 1.3's LEF, floorplan
and feed: ``make handoff-1.6`` writes the top's abstract again and compares
it pin for pin with one written from release 1.3's routed top. Its spare
table marks the eight spares in use. For chip-level simulation, take release
1.6's netlist or its patched RTL: the ports and timing budgets are
unchanged, and the only change that a test sees is ``STATUS`` bit 1, which
reads 1 while a request waits in the ingress path. A chip test that compares
a ``STATUS`` read exactly with the value of release 1.5 or earlier must
expect that bit or mask it.

Release 1.7 is not a metal fix. It lays the top out again from release
1.6's function with one mend in the register port, over release 1.5's
partition as it is (Knifefish-HRT specification, Release 1.7). Its pins,
outline and supply straps are release 1.3's, which the sign-off holds, and
``make handoff-1.7`` compares the top's abstract pin for pin with release
1.3's, so the chip keeps release 1.3's LEF, floorplan and feed. The top's
spares are placed anew, none in use, and its spare table lists them again.
For chip-level simulation take release 1.7's netlist or its patched RTL. A
test sees two changes from release 1.6. A register access that meets a core
reset is made once the core has left reset, and its ``cfg_ack`` waits for
it. Every access raises its done level two ``clk`` cycles later than
before, so ``cfg_ack`` can rise one ``cfg_clk`` cycle later. With
releases 1.5 and 1.6, software must not rely on a register access whose
``cfg_req`` was raised shortly before ``rst_n`` fell, since the access can
be made in the reset's first edges and its write lost (Knifefish-HRT
interface, Earlier releases).

Hand-off files
--------------

``make handoff-1.7`` builds the hand-off set of the current release into
``build/handoff_1.7/LEVEL/``. Release 1.6's set (``make handoff-1.6``) is
built at its own commit, named in the README. ``make handoff`` builds the set of release 1.2
from the routed databases into ``build/handoff/LEVEL/``: the top's from the
second implementation's final database, the partition's as released. ``make
handoff-1.1`` and ``make handoff-1.0`` build the earlier releases' sets into
``build/handoff_1.1/`` and ``build/handoff_1.0/``, without the shift-mode
views and chain reports that release 1.2 added. Each reads every file back,
and only then writes ``manifest.csv``, which lists each file with its level,
kind, corner or mode, md5, source database and its md5, script, build date
and commit. ``make test-handoff-readback`` shows that each read-back refuses a
broken view.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back
   * - ``LEVEL.gds``
     - layout of the routed level; the top's with the four partitions merged
     - top cell name and size against the abstract, a label for every pin,
       each partition at its abstract's size
   * - ``LEVEL.lef``
     - abstract. The top: signal pins on M6 and M7, ``VDD`` and ``VSS`` pins
       on M8 and M9, M1 to M7 obstructed. The partition: pins on M4, supply
       pins on M5, M1 to M5 obstructed
     - placed as a macro in a wrapper die: pins match the netlist's ports and
       lie on the tracks, placement legal; the top's supply pins on M8 or M9
       with no obstruction over them
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model in functional mode, one corner loaded per session, from
       the constraints without their driving cells; the top's model uses the
       partition's views
     - read alone in the wrapper session; pins and directions match the
       netlist
   * - ``LEVEL_shift_SS.lib``, ``LEVEL_shift_TT.lib``, ``LEVEL_shift_FF.lib``
       (release 1.2)
     - timing model in shift mode (both clocks at 10 ns, ``scan_en`` and
       ``test_mode`` at 1), for timing chip-level scan; the top's model uses
       the partition's shift views
     - as the functional models
   * - ``LEVEL.scan_chains`` (release 1.2)
     - each chain's clock, length and flops from ``scan_in`` to ``scan_out``
     - the scan shift simulation of the final netlists is written from these
       reports and passes through all 40 chains before the files are copied
   * - ``LEVEL.v``
     - netlist without the cells that have no signal pin (fillers, taps)
     - linked at SS, TT and FF against the kit's cells, the memories and, at
       the top, the partition's views, with no black box
   * - ``LEVEL_physical.v``
     - netlist with every cell and the supply connections
     - linked against the kit's LEF and the partition's abstract, with the
       same logic instances as ``LEVEL.v``
   * - ``LEVEL.spef``
     - parasitics of the routed layout; the kit has one set of extraction
       rules, so one file serves every corner
     - read against ``LEVEL.v`` at each corner; every driver with a load is
       annotated
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as the timer holds them, port delays from a
       named register clock pin, no helper sourced
     - read against ``LEVEL.v`` at each corner with no unmatched name and no
       timer warning

From release 1.4 each level also has ``LEVEL.spares.csv``, the spare cells
with their cell, centre, cluster and tie net, read back against
``LEVEL_physical.v``. From release 1.6 the top's table has a column ``use``
that marks each spare free or in use, and the top's abstract is compared
with release 1.3's: the same pins, directions, layers and shapes, and the
same size.

The timing models' ports on tie cells (19 constant bits of
``link_req_flit``) carry no arcs. Releases 1.0 and 1.1 hand off functional
models only.

The memories have no layout in the kit, so they stay empty cells in the GDS,
and the sign-off's DRC and LVS take them as black boxes.

Estimates and what was not checked
----------------------------------

The memories fakeregfile_64x64 and fakeram7_256x32 have a typical Liberty view
only, which serves every corner. The constraints derate their delays by 10%
(early 0.90, late 1.10). So every figure that rests on them is an estimate:
timing through the memories, the hand-off Liberty views, the power and the IR
drop.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (run R6)
     - top, release 1.0 (run T6)
     - flat, release 1.0 (run T6)
     - top, release 1.2 (run I2)
     - flat, release 1.2 (run I2)
   * - setup slack, worst mode and corner (estimate through the memories)
     - +127.1 ps
     - +54.0 ps
     - +40.1 ps
     - +76.3 ps
     - +68.6 ps
   * - hold slack, worst mode and corner (estimate through the memories)
     - +10.9 ps
     - +12.7 ps
     - +11.5 ps
     - +2.0 ps
     - +3.0 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - passes in both modes at SS and FF
     - SIGNOFF PASS
     - passes in both modes at SS and FF

At 950 MHz (run S) the partition's sign-off gives setup +68.6 ps and hold
+10.3 ps, the top's +57.7 ps and +1.8 ps, and flat timing +47.1 ps and
+4.2 ps, each SIGNOFF PASS or passing in both modes at SS and FF.

Nothing stands open in the sign-off. Not checked:

* The DRC deck runs on a sample of windows (94 of the top's 468 in run T6),
  so markers in the others are not counted.
* The memories' timing at SS and FF. It is taken from their typical view with
  the derate above.
* The memories' layout, which the GDS does not hold (see Hand-off files).
* Antennas. The ASAP7 kit has no antenna rules.
* Test mode with ``scan_en`` at 0, which no constraint mode times.
* Glitch power.
* Shift-mode timing views of releases 1.0 and 1.1, which have functional
  views only.
* Shift-mode hold of the registers behind clock gates in the flow's own
  repair, which times only the ungated ones in that mode; the sign-off's
  shift-mode timing and, from release 1.4, the project's flat timing judge
  them (review R3-3).
