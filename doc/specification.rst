Knifefish-HRT specification
===========================

Knifefish-HRT is the remote home resolver and request tracker of one coherent
link port. There are four per chip. It takes read and write requests from the
mesh stop, sends requests for local lines straight back to the mesh, and
tracks every remote request from the moment it is sent on the link until its
completion has been answered on the mesh return channel. Requests that match
one another (same line, or equal bank and partial tag) are chained in the
tracker, so only one of them is outstanding on the link at a time and they
are served in arrival order.

The block is built in ASAP7 at 850 MHz (1.176 ns). It is a top level,
``knifefish_hrt``, with four hardened copies of one tracker partition,
``hrt_tracker`` (``u_bank0`` to ``u_bank3`` from west to east). Each partition
tracks 128 requests. The block sustains one request in and one completion out
per cycle.

What is seen at the ports and registers is given in the Knifefish-HRT
interface document. This document describes how the block does it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.176 ns (850 MHz) in ``func``, 10 ns in ``shift``
     - everything but the register port's own side
   * - ``cfg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the register port's ``cfg_clk`` side only

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift`` (scan shift), ``test_mode`` and ``scan_en`` are 1 and both clocks run
at 10 ns. Every register uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. From release 1.5 the four registers of the core
reset's synchronizer and pipeline are the exception, off the chains (Release
1.5: reset fix).

Units
-----

The top holds the ingress, the decoder with the sixteen range registers, the
register port, the egress (issue buffers, arbiter, home map and link queue),
and the completion and return path. A partition holds one bank's tracker:
the entry table, the allocation pipeline, the completion check and release,
the issue path and the header store.

.. list-table::
   :header-rows: 1

   * - module
     - level
     - job
   * - ``hrt_reset_ctrl``
     - top
     - reset synchronizers and the reset pipelines
   * - ``hrt_ingress``
     - top
     - mesh input register, range compare and bank hash, 8-flit ingress
       buffer, ingress credit grants
   * - ``hrt_decode``
     - top
     - partial tag, dispatch and bounce registers, dispatch and bounce
       credits
   * - ``hrt_regport``
     - top
     - four-phase register port, range and control registers
   * - ``hrt_egress``
     - top
     - per-bank issue buffers, round-robin arbiter, home-map lookup, link
       flit packing, 64-entry link queue
   * - ``hrt_return``
     - top
     - completion input register, return credits, return merge and output
   * - ``hrt_tracker``
     - partition
     - one bank's tracker
   * - ``hrt_sram_2p64x64``, ``hrt_sram_1p256x32``
     - both
     - memory wrappers
   * - ``hrt_clock_gate``, ``hrt_sync``
     - both
     - clock gate and synchronizer wrappers

Request path
------------

One request is accepted every cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - I0
     - top
     - mesh input register
   * - I1
     - top
     - range compare (16 base/limit pairs on the line address) and bank hash
       (2 bits) as the flit is written, ingress buffer (8 flits) and credit
       return
   * - I2
     - top
     - partial tag (32-bit fold of the line address); the stored local flag
       and bank pick the credit the request needs
   * - I3
     - top
     - dispatch register to the bank (64-bit header, 32-bit tag and a valid
       per bank), or bounce register to the mesh
   * - A0
     - bank
     - dispatch input register
   * - A1
     - bank
     - tag compare against the live tails of all entries and against the
       allocation now in A2; the newest matching tail is the predecessor
   * - A2
     - bank
     - update: the new entry's tag, valid and tail are set, the predecessor's
       tail is cleared and its next pointer written; the header is written
       into its SRAM half; a head issues

A1 is the cycle after A0 loads, not a register stage. A2 loads one edge
after A0.

The range compare and the bank hash are worked out as each flit is written
into the ingress buffer, and stored with it. This keeps the 16 pairs of
46-bit magnitude compares off the I2 hold decision, which then only picks a
credit counter. The I2 register holds the flit popped from the buffer. In the
cycle after it is loaded the tag is folded, and the request moves to I3 if it
has the credit it needs: a bounce credit for a local request, a dispatch
credit of its bank for a remote one. Otherwise I2 holds and the buffer does
not pop. A range register written while a flit waits in the buffer is
therefore seen only by flits written into the buffer after the write. The ingress is in order, so a
request that waits holds every request behind it.

The dispatch bus is one 96-bit bus to all four partitions, with one valid bit
per bank. The top keeps one dispatch credit for each free entry of each bank
(128 at reset). A bank returns a credit for every entry it frees.

Entry table
~~~~~~~~~~~

Each entry holds the fields below in flops. The entry's registers sit behind
their own clock gate, whose enable is any update of that entry or the reset.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``tag``
     - 32
     - partial tag of the request
   * - ``valid``
     - 1
     - the entry holds a request
   * - ``tail``
     - 1
     - the request is the newest of its match class
   * - ``next``
     - 7
     - the entry chained behind this one (valid only when ``tail`` is 0)
   * - ``pending``
     - 1
     - a head that waits for a header read to be sent
   * - ``issued``
     - 1
     - the request has been sent on the link

That is 43 flops per entry, 5,504 per bank. The 64-bit headers are in the
two SRAM halves: entries 0 to 63 in the first, 64 to 127 in the second.

Allocation loop
~~~~~~~~~~~~~~~

The allocation loop is the A1 compare, the predecessor select and the A2
update, and it closes in one cycle. In A1 the A0 tag is compared with the tag
of every entry that is valid and a tail. There is at most one live tail per
tag, because a new request always takes the tail over from its predecessor.
The one exception to reading registered state is the request now in A2: its
entry becomes the tail at the end of this cycle, while the entry it links
behind still shows its tail bit. So if the A2 tag equals the A0 tag, the A2
entry is the predecessor and the registered match is ignored. This is the only
bypass in the loop, and it is what lets two requests to one line be allocated
in consecutive cycles.

The free entry used in A2 is chosen a cycle ahead, from registered valid bits,
into a register. In a cycle in which A2 allocates that entry, the chooser
leaves it out, since its valid bit is not set yet (without this two requests
in a row would take one entry). The chooser takes the lowest free index.

Completion path
---------------

One completion is accepted every cycle. The latency is six cycles from the
top's completion input register (T0) to its return output register (T6), one
under the limit of seven.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - T0
     - top
     - link completion input register; a return credit is reserved
   * - T1
     - bank
     - completion input register, which drives the read address of its SRAM
       half; check that the entry exists, is valid and has been issued;
       release
   * - T2
     - bank
     - SRAM read (the macro's own register)
   * - T3
     - bank
     - bank mux of the two halves into the read data register, opcode
       replaced by the response code
   * - T4
     - bank
     - return output register
   * - T5
     - top
     - return merge register (at most one bank returns in a cycle)
   * - T6
     - top
     - mesh return output register

``link_cpl_ready`` is high when the return-credit counter holds a credit that
no earlier completion has reserved. Because the credit is reserved at T0, the
path never stalls. A completion for an entry that does not exist, is free or
has not been issued is dropped at T1. The bank reports the drop at T4, and the
top gives the reserved credit back at T5 and counts it in ``DROP_COUNT``.
For a completion taken at edge t, the return-credit counter and
``DROP_COUNT`` count the drop at edge t+6, so ``link_cpl_ready`` can take a
completion on that credit at t+7, and a read made at t+7 or later sees the
count.

Release and its ordering rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release of entry q (valid cleared, its successor marked for issue, a
dispatch credit returned) is applied in the cycle of T1, the same cycle stage
in which A2 updates the entries. Three rules order the two:

#. A request in A2 whose predecessor is q becomes a head and issues. It does
   not link behind q, since q's chain ends in this cycle.
#. A request in A1 does not match q.
#. A freed entry is chosen again at the earliest in the next cycle, which is
   after the macro has latched q's read address. So the header of the new
   request (written at the end of its A2 cycle, two cycles later at the
   earliest) never overwrites q's header before it is read.

Issue path
~~~~~~~~~~

A new head issues straight from A2 into the bank's issue output register,
since its header is still at hand. It does so when the issue output register
is free, no issue read has reserved it, an issue credit is free and the
starvation guard (below) does not block. Any other head, and every released
successor, sets its ``pending`` bit.

A pending entry is sent through a header read in a cycle in which its half's
read port carries no completion read. Completion reads always have priority.
At most one issue read is picked per cycle, round-robin between the halves
and round-robin within each half. The read has its own two-halves mux
straight into the issue output register, apart from the completion's read
data register, so a completion read in one half and an issue read in the other
can share a cycle. A read picked in cycle c loads the issue output register at
the end of c+1, so it reserves that register: a direct issue from A2 in cycle
c+1 is not allowed.

Completions have priority, so a pending entry could wait for as long as its
half receives a completion every cycle. The starvation guard bounds that
wait. Each half has a counter of the cycles in which one of its entries is
pending and no issue read is picked in that half. Once either reaches 16, the
bank stops direct issue from A2 (new heads become pending too) until an issue
read is picked in that half. Fewer new requests go out, so after at most one
round trip of the link the completions thin out and the read port comes free.
Round-robin within the half then makes sure the oldest waiter is not
overtaken again. The counters are kept per half because reads in the other
half would otherwise clear a shared counter while completions keep the
waiter's half busy.

The bound holds for a link layer that completes only requests it holds.
Every completion takes its half's read port in T1 on its valid bit alone,
dropped ones too, which keeps the 128-way check off the read-address path.
So a stream of completions for free entries holds back the issue reads of
that half for as long as it lasts.

The issue arbitration follows these rules, which the pipeline model checks
cycle by cycle:

#. At most one issue read is picked per cycle. A half may be picked if it
   has a pending entry, its read port carries no completion and an issue
   credit is free. If both halves may be picked, the half that did not take
   the last issue read goes first.
#. Within a half the read takes the lowest pending entry above the last one
   picked in that half, else the lowest pending entry. The mask of entries
   above the last pick follows the pick one cycle late: a read picked in
   cycle c uses the last read of its half picked in cycle c-2 or earlier,
   and after a reset the mask is empty. So only an entry that became pending
   in between can move ahead. While no entry of a half becomes pending, its
   reads take the pending entries in ascending order from the one above the
   last read, and wrap round once to the lowest.
#. An issue read picked in a cycle takes its credit first, so a direct issue
   from A2 in the same cycle needs a second free credit.
#. The top spends a dispatch credit returned by a release no earlier than
   the cycle after the release.

The bank's issue output (64-bit header and 7-bit entry) goes to an 8-deep
buffer for that bank in the top. The bank holds 8 issue credits and gets one
back each time the top pops its buffer. The loop is five cycles (the bank
loads its output at edge e, the top writes its buffer at e+1 and may pop it at
e+2, the credit is captured in the bank at e+3 and counted at e+4, and the
next issue loads at e+5), so 8 credits cover it with margin.

Egress
~~~~~~

The top takes one request a cycle from the four bank buffers in round-robin
order. In the pick cycle it presents the interleave hash of the line address
(``home_hash``, an 8-bit fold) to the home map. In the next cycle the home-map
entry comes out of the macro, and the 128-bit link flit is packed and written
into the 64-entry link queue, whose two macros hold bits 63:0 and 127:64. The
queue drives ``link_req_valid`` and ``link_req_flit`` from an output register
that holds until ``link_req_ready``. It is bypassed when empty. The home map is
read for every request that is sent, so a request released from a chain gets
its socket like any other. A register-port access to the home map takes one
lookup cycle from the arbiter.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - tracker header store
     - fakeregfile_64x64 (two-port, 8.36 x 28.0 um)
     - 2 per bank, 8
     - entries 0 to 63 and 64 to 127
   * - link queue
     - fakeregfile_64x64
     - 2
     - bits 63:0 and 127:64 of 64 flits
   * - home map
     - fakeram7_256x32 (single port, 8.36 x 42.0 um)
     - 1
     - 256 entries of 32 bits

The withdrawn two-port 128x64 shape (fakeregfile_128x64) is left out of every
library list of the flow, so an instance of it stops the build. The macros
are reached only through the wrappers ``hrt_sram_2p64x64`` and
``hrt_sram_1p256x32``. Both macro views are typical only, so the constraints
give them a 10% derate and figures that rest on them are estimates. The
shipped simulation model of fakeregfile_64x64 has the wrong ports, and the
shipped model of fakeram7_256x32 ORs a write into the old data, so the project
has its own models of both. The rebank note gives the shapes, counts and
areas before and after.

Both memories are synchronous: the address is latched at a rising edge and
the data is out in the following cycle. A two-port macro is never read and
written at one address at the same edge. In the tracker this follows from
rule 3 above and from the issue timing (a pending entry is read at the
earliest one cycle after its header was written).

Register port
-------------

``cfg_req`` is registered on ``cfg_clk`` together with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata``. The request level is synchronized into
``clk`` by a two-flop synchronizer. There the access is made once, and a done
level is raised with the read data held in a register. The done level is
synchronized back to ``cfg_clk``, where ``cfg_ack`` rises together with
``cfg_rdata``. The address, write data and read data are held by the
handshake and cross as qualified data: they are stable for at least two
cycles of the receiving clock before the synchronized control that selects
them.

Both halves of the handshake are reset by ``cfg_rst_n`` alone, the ``clk``
half through its own synchronized copy. The core reset only holds off the
start of an access and never clears a raised done, so the four-phase sequence
survives a reset of either domain. The range registers sit behind one clock
gate per 32-bit or 14-bit word, so that they need no hold multiplexers.

Resets
------

``rst_n`` goes through a two-flop synchronizer on ``clk`` (the early reset)
and then through a pipeline of two more registers. From release 1.5 the pin
clears the synchronizer and sets the two pipeline registers at once, so the
reset asserts between edges and is still released on ``clk`` edges (Release
1.5: reset fix). The first pipeline stage
drives the partitions' ``rst`` ports, which register it once more, and the
second is the top's core reset, so top and partitions leave reset at the same
edge. The counters of credits that the mesh grants (return and bounce) and
their input registers are reset by the early reset, so they count grants two
edges before the rest of the core leaves reset (edge E2 against E4 in the
Knifefish-HRT interface, Resets).

``cfg_rst_n`` has a two-flop synchronizer on ``cfg_clk`` for the register
port's own side and a second one on ``clk`` for the ``clk`` half of the
handshake. Beyond the handshake it clears only ``STATUS.CORE_RESET``
(Knifefish-HRT interface, Register map).

In ``test_mode`` each reset pin drives its reset directly, past the
synchronizers, so that scan controls the resets.

The minimum lengths are 4 edges of the reset's own clock. That covers the
two-flop synchronizer (a pulse must be seen at least once for sure, and is
then held by the pipeline) and leaves every synchronous reset at least one
active edge. A pulse of 4 ``cfg_clk`` edges is about 34 ``clk`` edges in
``func``, so the ``clk`` half of the handshake is also reset.

In release 1.5 the core reset's clear acts on any clean pulse that reaches
the synchronizer's clear pins, and the pipeline then holds ``rst_core`` high
over the edges E0 to E3 after the pin rises (``rst_partition`` over E0 to
E2, and the partitions' own register one edge later). So even a clean pulse
shorter than a cycle gives every synchronous reset of the core at least
three active edges, and the two-flop copies of the core reset in the egress
pick and the register port see it. A runt, a pulse too short for the clear
pins to take, can leave the synchronizer's output undecided and set
``rst_core`` without ``rst_partition``, which would reset the top and not
the partitions. The pin must therefore be free of runts, and we keep the
minimum at 4 ``clk`` edges, which is far longer than any clear pin needs, so
that one reset controller on the chip serves every release and the
testbench's runs at the minimum length stay valid for all of them. The
register-port reset is unchanged in release 1.5, and so is its minimum.

Credit loops
------------

The loop lengths follow from the registers above, with a mesh stop that
returns a credit in the cycle after it takes a flit.

Return channel, counted from T0: a completion taken at edge t reserves a
credit; the response register T6 loads at t+6 and the mesh samples it at t+7;
the mesh's credit is sampled into the block's input register at t+8; the
counter and ``link_cpl_ready`` are updated together at t+9; the next
completion using that credit is taken at t+10. The loop is 10 cycles, so the
mesh must grant at least 10 return credits (DR-6).

Bounce channel: a credit sampled into the input register at edge e is counted
at e+1; a request in I2 can use it in the next cycle, loading the bounce
register at e+2; the mesh samples the bounce at e+3 and its credit returns at
e+4. The loop is 4 cycles, so the mesh must grant at least 4 bounce credits.

Ingress: the block grants 8 credits and its loop is 5 cycles, so one flit per
cycle is sustained.

Issue buffers: 8 credits against a 5-cycle loop (DR-7).

Test
----

Full scan uses SDFHx1 to SDFHx4 flops, swapped in for the plain flops after
the floorplan and stitched by placement, in chains of one clock domain each
and at most about 1,000 flops. Each partition has 8 chains and its own scan
ports, and the top has 8 chains of its own, so the top has 40 scan inputs and
40 scan outputs. Clock gates have their test enable on ``scan_en``. From release
1.2 the top's chains are stitched again by clock branch once its tree stands
(Release 1.2).

Floorplan
---------

The core is a strip of 516.1 x 85.9 um (6.0:1) between the mesh stop on the
north long edge and the link layer on the south. From west to east it holds
``u_bank0``, ``u_bank1``, the top's middle region (90 um), ``u_bank2`` and
``u_bank3``, with channels of 10 um (at most 12) between neighbours and 2.16 um
margins. Each partition is 100.44 x 81.54 um. The plan's first estimate was
475 x 79 um with partitions of 91 x 75 um. The first synthesis gave partitions
of 3,881 um2 of cells once the flops are scan flops, so at 52% utilization a
partition needs 7,993 um2 of core with its macros, and a core 80.46 um tall
keeps the strip at 6:1. ``u_bank2`` and ``u_bank3`` are placed R0 and ``u_bank0`` and
``u_bank1`` mirrored (MY), so each partition's port edge (its west edge in R0)
faces the middle region. Inside a partition the two macros stand against the
far edge, pins facing the logic, and the entry array sits between them and
the port edge.

The top routes on M1 to M7 and crosses the partitions only on M6 and M7. The
dispatch, issue, completion and return buses of the outer partitions run over
the inner ones and drop to the outer partitions' pins in the channels, where
the top places any repeaters. In the middle region the link logic (completion
input, egress, queue macros) sits in the south half and the mesh logic
(ingress, decoder, dispatch, return merge) in the north half. The home map is
42 um tall, more than half of the core height, so it stands upright against
the south edge at the east side of the middle region and reaches into the
north half. Mesh pins are on M7 in the middle third of the north edge, link
pins on M7 in the middle third of the south edge, the register port on M6 on
the west edge and the test ports on M6 on the east edge.

Power
-----

Partitions have M1 and M2 rails and M5 straps, which are their supply pins.
The top feeds them, its own cells and its memories from the package's bumps
through a mesh on M8 and M9 and straps on M5 to M7. The specification's 3%
static drop per rail is shared as 2% (14 mV at 0.7 V) for the top and 1%
inside a partition, since the two drops add. The bumps, as the chip places
them over the strip, are the feed that the top is judged with (Knifefish-HRT
integration notes, Supply feed).

Current
~~~~~~~

The sustained workload draws 87.3 mW (run T6), 125 mA on each rail. Each
partition takes 16.3 mW of it (its own run), 23 mA a rail at its M5 pins,
and the memories 1.5 mW for each 64x64 macro and 2 mW for the 256x32, as the
specification gives them, 2.1 mA and 2.9 mA. Each rail has 12 bumps, so a
bump feeds about 10.4 mA over about 3,700 um2 of the strip.

Grid
~~~~

We split the 14 mV into about 7 mV for spreading from the bumps through M9
and M8, 4 mV from M8 down to a partition's pins or a memory's bars, and the
rest as margin. The sign-off reads M8 and M9 at 0.40 ohm a square. For a
pad of about 6 um radius feeding a cell of 34 um radius, a sheet of R ohm a
square drops 10.4 mA x R / (2 pi) x (ln(34 / 6) - 1/2), about 2 mV x R. With
each rail covering a share f of M8 and of M9, R = 0.40 / f, so f must be at
least 12% on average. The load is not even, though. The middle region draws
about 30 mA a rail in 90 um of the strip, and its link-queue macros lie under
a ``VDD`` bump and 35 to 50 um from the nearest ``VSS`` bumps, so ``VSS``
spreads over twice the distance there. At 22% (straps of 1.6 um every
7.2 um) the cells round those macros stood 10.8 mV down on ``VSS`` and 2.9 mV
on ``VDD`` (run T4c). M8 and M9 now take 2.0 um straps every 6 um, the widest
that the layers allow at their 1.0 um spacing, which is 33% a rail. The
first grid (run T3) had M9 straps 1.6 um wide every 21.6 um, one under each
pad, and read 23 mV.

Below M8 the current of a partition enters through its M5 pins, and the
sign-off draws each pin's share (1.2 mA) at the middle of the pin, so one
wide M6 pair crosses the pins there and carries the partition's 23 mA along
it to M7 straps every 5.4 um. A memory's current is drawn at the middle of
its M4 bars, which drop 5 ohm/um, so wide M5 straps cross the bars every
1.08 um, M6 pairs cross those every 5.4 um from the middle, and an M7 pair
over the middle takes the current to M8.

.. list-table:: top grid (widths and pitches in um, pitch per VSS and VDD pair; cuts per crossing from the final layout)
   :header-rows: 1

   * - layer
     - where
     - width
     - pitch
     - cuts to the layer below
   * - M9
     - whole strip, north to south
     - 2.0
     - 6.0
     - 306 (V8 at 0.114 um)
   * - M8
     - whole strip, east to west
     - 2.0
     - 6.0
     - 182 (V7, from a 0.544 um M7 strap)
   * - M7
     - middle region, one pair in each channel and end; over the
       partitions; one pair over each memory
     - 0.544
     - 10.8; 5.4 over the partitions
     - 6 from a 0.288 um M6 strap, 14 from a 0.544 um one (V6 at
       0.34 x 0.08 um)
   * - M6
     - whole strip; a wide pair at the middle of each partition, and over
       the memories
     - 0.288; 0.544
     - 10.8; 5.4 over the memories
     - 2 to a core M5 strap, 16 to a partition pin, 40 to a memory strap
   * - M5
     - middle region, one pair in each channel and end; over the memories
     - 0.12; 0.312
     - 5.4; 1.08 over the memories
     - 2 or 3 a via from the M2 rails, 5 to a memory bar
   * - M1, M2
     - rows outside the partitions and memories
     - 0.018
     - 0.54
     -

Every connection joins two neighbouring layers where their straps cross, so
no via stacks from M5 to M8 remain. Pins on M6 and M7 are placed between the
straps that reach the die's edges. The top's supply pins are its M8 and M9
straps. No row runs along a partition in the north and south margins, whose
rails would reach an M5 strap only in the channels. With this grid the top
drops 0.86% on ``VDD`` and 1.62% on ``VSS``, and a partition 0.69% (runs T6
and R6).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget outside the block
   * - mesh ports
     - 470 ps, input and output
   * - link ports
     - 590 ps
   * - register port
     - 4 ns of the 10 ns ``cfg_clk``
   * - partition ports
     - 700 ps, set in the partition's own constraints
   * - every port in ``shift``
     - 4 ns

Setup uncertainty is 35 ps and hold uncertainty 8 ps, with 5% OCV, at SS
0.63 V 100 C for setup and at SS and FF for hold. At both levels the budgets
count from the mean clock arrival at the registers, so a partition's own
insertion delay is not charged to its ports.

The partition figure follows from its registered ports. A signal between the
top and a partition leaves a register on one side and enters a register on
the other, so of the 1,176 ps cycle the partition gets 476 ps for its own
input buffer and wire, and the top's side gets the other 700 ps for the wire
across up to two partitions and its repeaters. Flat timing across the
hierarchy confirms the split.

Sizing
------

The plan estimates 22,000 instances per partition and 14,000 in the top,
102,000 in all. The partition is dominated by the entry flops (5,504) and the
compare (128 x 32 bits). ``TRACKER_ENTRIES`` may be set between 96 and 128 to
bring the partition nearest 22,000 instances.

Synthesis gives 20,998 cells for the partition at 128 entries, 18,541 at 112
and 16,075 at 96, so ``TRACKER_ENTRIES`` stays 128. Every ASAP7 flop has only
an inverted output, so about 6,200 of the partition's cells are the inverters
that keep the registers at the RTL's polarity. The top's own logic gives
13,261 cells. After placement, with buffers, hold repair and scan, the block
holds about 110,000 instances (4 x 22,813 in the partitions and 19,020 in the
top).

Release 1.1: tracker occupancy (ECO 1)
--------------------------------------

Release 1.1 adds the read-only register ``TRACKER_OCCUPANCY`` (Knifefish-HRT
interface, Tracker occupancy) as a functional ECO on the released top. The
partitions, the pins, the outline, the power grid and the clock tree stay as
released.

Logic
~~~~~

The decoder already holds a dispatch credit counter for each bank, which the
core reset sets to ``TRACKER_ENTRIES``. Each field is that constant minus the
counter, an 8-bit subtractor per bank, and the register port's read
multiplexer gets one more address (0x144) that selects the four fields. The
read data register ``read_hold`` takes the multiplexer's output at the access
edge as before, so the change needs no new register and only the next-state
logic of the 32 ``read_hold`` flops changes. The count is taken from the
counters' outputs, so a read sees the count as it stood before the access
edge. The counters' output nets, and the register outputs that fed the old
multiplexer, get new loads and new wires, so their paths are timed again.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The released RTL and scripts stay as they are, so ``make`` still rebuilds
release 1.0's databases. The change is kept as two patches in ``eco/``, one
for the RTL and one for the reference model and the top-level testbench.
``make`` applies them to a copy below ``build/`` and synthesizes the patched
top there with the released synthesis settings. A patch that does not apply
exactly stops the build.

The ECO stage works on the released top's routed database (its last stage).
``scripts/eco_patch.py`` gives every net of the released and the patched
synthesized netlists a structural signature, back to registers, ports,
memories and partitions, which match by name. Synthesis maps much of the
unchanged logic afresh, so 866 register inputs differ in structure, and only
the 32 that the patch changes (``u_regport.read_hold``) get new cones; the
equivalence check of the final netlist shows that the others may stay. The
script copies those cones from the patched netlist, each cell and net under
an ``eco1_`` name. A net of a cone whose structural twin in the released
netlist is still driven by a gate of that name and structure in the routed
netlist is reused instead. The layout's repairs had rebuilt 3,362 released
cones under their old gate names, and the first trial, which reused 15 of
them, was not equivalent at ``cfg_rdata[11]``, so the routed netlist is
checked too.

The stage in ``flow/knifefish_hrt_eco1/eco.tcl`` then does the following:

#. Cuts the 32 flops' functional D pins from their old nets, connects the
   new cells, and sweeps every logic cell left without a load.
#. Places each new cell that reads released nets on the place of the swept
   cell that read the most of the same nets, and each other one on the
   nearest free place of a swept cell after its connections have settled. A
   first trial that put the cells at the mean of their pins packed the
   multiplexer into a few um, and the router left 15,783 markers there.
#. Takes the fill out, gives every new cell one free site on each side, and
   legalizes with every released cell locked.
#. Repairs slew, capacitance, setup and hold with every released cell, and
   every released net that touches no new cell, held untouched, and routes
   the changed nets.
#. Extracts, and repairs and routes again where the slack is negative. The
   estimate before routing stood 95 ps better than the extracted wires on a
   released flop whose net took 18 loads.
#. Puts every released fill cell that no new cell overlaps back under its
   own name and place, and fills the rest with ``eco1_fill_N``.
#. Writes the database, the DEF, the netlist and the parasitics, and the
   GDS with the partitions merged as the released top does.

Bound on added cells
~~~~~~~~~~~~~~~~~~~~

The patched synthesis has 997 logic cells in the 32 ``read_hold`` cones. Of
them 962 are copied and 35 reused. The repairs size the new cells, rebuild a few of their cones and add
buffers on the nets of the change, which came to 31 to 58 cells in the
trials and the release run (run E1: 994 cells added, 893 swept).
The ECO's sign-off configuration allows 1,200 added cells: the 962 copied
cells and a quarter of them again for repair buffers. Fill cells are not
counted by the sign-off. No released cell may move.

Release 1.2: second implementation of the top
---------------------------------------------

Release 1.2 lays out the top again with release 1.1's function, to take out
the hold and repair buffers that the first layout gathered (run C1). The
netlist is the patched synthesis that the ECO was made from. The partitions
stay as released, with their own layout and views, and the top keeps
release 1.1's outline, pins (shape, place and order) and power grid, so chip
integration takes the same abstract. Releases 1.0 and 1.1 keep their scripts
and databases. The second implementation's scripts are in
``flow/knifefish_hrt_impl2/``. Its floorplan and power grid are the released
scripts, after which every pin is put back from a table written from release
1.1's routed DEF, since the pin placer follows the netlist and would have
moved 479 of the 570 pins.

What changes
~~~~~~~~~~~~

Placement
  Timing still weights the nets, but the placer keeps none of the buffers of
  its passes at overflow 0.3 and 0.18, when the cells are still spread out.
  Those passes made 2,311 of release 1.1's buffers. Electrical repair after
  placement and setup repair after the tree buffer what the legal placement
  needs.

Scan chains
  The eight chains keep their ports, chain 7 holds the ``cfg_clk`` flops
  alone and chains 0 to 6 the ``clk`` flops. Once the clock tree stands, the
  chains are taken apart and stitched again. The flops of one clock are
  grouped by the leaf clock net that drives them, the groups are walked in a
  serpentine over their centres, and each group's flops in a serpentine of
  their own, entered at the end nearer the group before. The walk is cut
  into chains that differ in length by at most one flop within each clock. A
  synchronizer's first stage at either end of a chain trades places with the
  nearest flop in that chain that is no first stage. Buffers that the old
  links leave without a load are removed. A link within a group has no skew,
  and only the links between groups (481 of 5,822, against 4,665 in release
  1.1) see the tree's. The chains' wire grows from about 1,800 to about
  3,400 um each, since a group's walk does not follow its neighbours'.

  No lock-up latches are used. Every chain lies on one clock tree, and the
  skew between two leaf nets at FF is within 11 ps (release 1.1, run C1),
  against a 10 ns shift period, so a link between groups that misses hold
  takes a delay cell.

Hold budget
  The constraints carry 8 ps of hold uncertainty, and the timer the 5% OCV.
  On top of that the repair aims at 2 ps at the tree stage (placement
  estimates) and on global routes, and at 1 ps in the ECO on extracted
  wires, at SS and FF in one session, and mends only ends that miss the
  margin. Ends that meet it are left alone: the router's default repair
  keeps slack in hand at every end, which put 1,029 buffers into release
  1.1's routed top while its worst hold slack was +0.5 ps. Routing moved the
  hold slacks by up to 4 ps from the tree stage (run I2b: +1.1 ps at FF after
  the tree, -2.5 ps on global routes before their repair), which the route
  stage's own repair and the ECO take up. The shift-mode ECO mends the paths
  that only shift mode times (``scan_in`` into the first flop, the test-mode
  reset bypass), and the functional ECO after it repairs only if functional
  timing fails. Hold at SS and FF in both modes is then judged on the final
  database by the sign-off and by flat timing.

  The kit's delay cells (HB1xp67 to HB4xp67) are let go for hold repair
  alone. One gives three to four times the delay of a BUFx2 at FF, and an
  input port whose register stands near the mean clock arrival needs about
  25 ps, since the minimum input delay is 0 at that mean.

Setup margins
  Setup repair aims at 40 ps over the constraints at the tree stage and
  30 ps on global routes. The first routed trial aimed at 20 and 15 ps, as
  release 1.1 did, and the range compare into the ingress buffer ended at
  +34.2 ps in flat timing (run I2a), against the +40 ps that the release
  keeps.

Targets
~~~~~~~

All targets of the specification hold against the top's limits. In
addition the second implementation keeps these, checked by the census
(``make census-knifefish_hrt_impl2``), by flat timing with its setup bound,
and by the sign-off's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1 (run E1)
   * - hold buffers on scan paths
     - at most 300
     - 2,208
   * - hold buffers of the top
     - at most 900
     - 3,176
   * - instances of the top without fillers and taps
     - at most 18,000
     - 20,129
   * - flat setup at SS in ``func``
     - at least +40 ps
     - +13.3 ps
   * - hold at SS and FF in both modes, flat
     - at least 0
     - +11.5 ps
   * - power of the sustained workload at TT
     - at most 86.9 mW
     - 86.9 mW

Release 1.3: 950 MHz speed grade
--------------------------------

Release 1.3 is a faster grade of release 1.2: the same function (release
1.1's, from the patched sources), the same abstract at both levels, and a
core clock of 950 MHz, whose period we round down to 1.052 ns. Release 1.2
stays the 850 MHz part, and releases 1.0 to 1.2 keep their scripts,
constraints and databases. The speed grade has its own constraints
(``constraints/hrt_tracker_950.sdc`` and ``constraints/knifefish_hrt_950.sdc``),
its own settings and steps in ``flow/hrt_tracker_950/`` and
``flow/knifefish_hrt_950/``, which the released stage scripts take through
two hooks, and its own sign-off configurations, ``hrt_tracker_950`` and
``knifefish_hrt_950``.

Both levels are synthesized again at 1.052 ns, since synthesis at 1.176 ns
chose slower structures where it had time (below). The partition's floorplan
and power grid are the released scripts, and the top's are release 1.2's
with the pins put back from the same table, so the outlines, pins, pin order
and power grid stay as released. Chip integration takes the same LEF at
either grade, and the sign-off holds each level to the released one with a
``[frozen]`` table.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz (releases 1.0 to 1.2)
     - 950 MHz (release 1.3)
   * - ``clk`` in ``func``
     - 1,176 ps
     - 1,052 ps
   * - ``clk`` in ``shift``, ``cfg_clk``
     - 10 ns
     - 10 ns
   * - mesh ports and the other ``clk`` ports, outside
     - 470 ps
     - 421 ps
   * - link ports, outside
     - 590 ps
     - 528 ps
   * - register port, outside
     - 4 ns
     - 4 ns
   * - partition ports, outside the partition
     - 700 ps
     - 627 ps
   * - uncertainty, setup and hold
     - 35 and 8 ps
     - 35 and 8 ps

The mesh and link budgets keep the share of the cycle that they have at
850 MHz (40% and 50.2%), rounded up to the ps, and so does the top's side of
a partition port (59.5%, 627 ps). This leaves 425 ps inside the partition,
51 ps less than at 850 MHz. Run S0 timed both sides on release 1.2's
databases at the new period: the partition's worst input path at
627 ps keeps 74 ps (``scan_en`` into a clock gate's test enable, the
functional ports keep more), and flat timing leaves at least 242.5 ps on
every path across the boundary, so both sides have room and neither budget
needs to move from the plain share. On the 950 MHz layout the partitions'
mean arrival is within 2 ps of the top's, which the split assumes (review
R3-2). The register-port crossing keeps its bound of one ``clk``
period, now 1,052 ps.

Run S0: release 1.2 at 1.052 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run S0 times release 1.2's routed databases (the released partition and
the second implementation of the top) with the new constraints at SS, and
the two levels together in flat timing (run record S0). Hold does not depend
on the period, so it was not timed again.

.. list-table::
   :header-rows: 1

   * - class of path
     - level
     - worst slack at 1,052 ps
   * - range compare into the ingress buffer
     - top
     - -56.5 ps (8 failing endpoints, -411 ps in all)
   * - decoder credits
     - top
     - +44.5 ps
   * - issue pick into the header memory's read address
     - partition
     - +6.1 ps
   * - allocation loop (valid bits into the free-entry chooser)
     - partition
     - +33.3 ps
   * - top's ports at 421 and 528 ps
     - top
     - +78.3 ps in, +226.4 ps out
   * - partition's ports at 627 ps
     - partition
     - +74.3 ps in, +93.3 ps out
   * - across the partition boundary, flat
     - both
     - +242.5 ps
   * - whole block, flat
     - both
     - -55.4 ps

What the layout does about each class:

Range compare into the ingress buffer
  The mesh input register and the sixteen range registers feed the range
  compare, which is written into the ingress buffer with each flit. The
  synthesis for 1.176 ns built the compare as a chain of 27 cells, 11 of
  them OA332 (1,017 ps of data path). Synthesis at 1.052 ns builds a faster
  structure (892 ps in run S1), so the first action is the new synthesis. Release 1.2's trial I2a gave
  this path 58 ps between the launch clock (394.6 ps) and the capture clock
  (336.4 ps), but those are the late and the early arrivals, derated by 5%
  each way, and pessimism removal returns 29 to 33 ps of it for the shared
  part of the tree. What the clocks really cost the path is 21 to 30 ps: about
  9 ps of skew between the branches and the derate on the 120 to 150 ps of
  branch that launch and capture do not share. Measured on the routed top
  of run S1, the registers behind each of the top's clock gates arrive
  within 8 ps of the mean of all the top's registers at SS and FF, so gated
  and free branches are balanced and the tree builder's bound on skew
  (25 ps) holds.
  The tree's part of the fix is therefore useful skew on purpose: each of
  the 64 clock gates of the range registers is hung from the tree net within
  30 um whose arrival brings its registers about 20 ps ahead of the
  registers' mean at SS, and as much in proportion at FF. The gates move one
  at a time, each against the tree as the moves before left it, and a net
  takes at most two of them, since a net that took 24 slowed by 70 ps (run
  S3). A gate can only step from one tree net to another, and each move
  loads the nets that other gates hang from, so the moves fall short of
  the aim: in run S7 the range registers stand 4.5 ps ahead of the mean on
  average at SS, each gate's registers between 34 ps ahead and 28 ps
  behind, and the range compare's worst path gained 15 ps (run S6). The paths into the range registers come from the register port and
  have over 200 ps to spare, and their short paths are the scan links
  inside their own groups, which the move does not change. Hold repair
  covers the scan links between groups. Moving the ingress buffer's gates
  later would help the paths from both kinds of launching register (review
  R3-1). It was not done, since after the new synthesis the paths from the
  mesh input register keep +75.8 ps and the top's worst path lies
  elsewhere (run S).

Issue pick and allocation loop
  The partition's worst paths run from the entries' pending and valid
  flops, behind their clock gates, through the 128-way round-robin pick into
  the header memories' read address, and through the free-entry chooser.
  Synthesis at 1.052 ns and setup repair with SLVT cells take these up. The
  partition's SLVT share is 3.3% at 850 MHz against a limit of 35%. The
  memories stay on the partition's tree: clocking them later would ask for
  more hold delay on their address inputs, which sits on the same pins.

Ports and buses
  The port registers stay ungated and at the mean clock arrival, and the
  dispatch, issue, completion and return buses keep their routes over the
  inner partitions. S0 leaves every port path at least 74 ps and every path
  across the boundary at least 242.5 ps, so no class here needs a change.

Hold after the larger setup repair
  Faster cells on a late path speed up the short paths that share them, and
  setup repair at the tighter period sizes up more cells. Hold keeps release
  1.2's margins at the top and the released ones in the partition, and is
  judged on the final databases by the sign-off at SS and FF in both modes
  and by flat timing in both modes. The sign-off's extraction read 3.3 ps
  less hold at FF than the flow's on a path into the home map's write data,
  which then missed by 0.6 ps (run S6), so the top's ECO sessions at
  950 MHz hold every end to 4 ps of hold on their own extraction, mending
  only ends below it.

Setup margins
  The partition's repair aims 30, 20 and 5 ps over the constraints at the
  tree stage, on global routes and in the ECO (released: 20, 15 and 5 ps),
  and the top keeps release 1.2's 40 and 30 ps.

Shift mode
  Scan shift and ``cfg_clk`` stay at 100 MHz, so shift timing is release
  1.2's problem again: ``scan_in`` into the first flops and the test-mode
  reset bypass, repaired in the shift-mode ECO session as in release 1.2.

Scan chains
  Release 1.2's chains group flops by leaf clock net and walk each group in
  a serpentine of its own, which ends at a corner of the group whatever lies
  next, so a chain's wire grew from about 1,800 to about 3,400 um. At 950
  MHz each group is entered at the flop nearest the end of the group before
  and left at the flop nearest the next group, and the path between the two
  is a nearest neighbour walk shortened by 2-opt. Links stay inside a leaf
  net except between groups, as in release 1.2. This brings a chain to about
  3,000 um, not to release 1.1's length: the registers behind one clock gate
  are placed bit by bit among those of the other gates, so a walk that stays
  on one leaf crosses the same area once for every leaf, and a walk through
  each leaf's flops alone already adds up to 13,790 um against 8,389 um for
  the links of release 1.1's chains (runs S4 and S5). Chains in placement
  order, as in release 1.1, would take 290 hold buffers on scan paths.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - sign-off of ``hrt_tracker_950`` and ``knifefish_hrt_950``
     - SIGNOFF PASS, each with its ``[frozen]`` table against the released
       level (ports, pins, pin order, outline)
   * - flat setup at SS in ``func``, 1,052 ps
     - at least 0 (release 1.2 keeps its own +40 ps at 1,176 ps)
   * - flat hold at SS and FF in both modes
     - at least 0
   * - hold buffers of the top, on scan paths, instances of the top
     - at most 900, 300 and 18,000 (release 1.2's census limits)
   * - SLVT share of each level
     - at most 35%
   * - a chain's wire on the top
     - shorter than release 1.2's (about 3,400 um); release 1.1's (about
       1,800 um) is out of reach with links inside a leaf
   * - power of the sustained workload at TT, top's and partition's share
     - stated against release 1.2's 86.84 mW, no limit

Release 1.4: spare cells
------------------------

Release 1.4 is release 1.3 laid out again with spare cells in the base
layers of both levels, so that a small fix after tapeout can be made in
metal alone. Function, netlists, constraints and design lists are release
1.3's, and so is the abstract of each level: the sign-off holds ports, pin
shapes, pin order and outline to release 1.3's routed DEF, and chip
integration keeps release 1.3's LEF. Release 1.2, the 850 MHz layout, stays
without spares. Every internal share of the cycle is shorter at 1.052 ns
than at 1.176 ns (mesh 631 against 706 ps inside the block, link 524
against 586, partition 425 against 476), so the 950 MHz part also meets the
850 MHz constraints, and this one base serves both speeds. Runs U5 and V2
time release 1.4's routed levels (the first cut's and the release's) with
the released 850 MHz constraints to show it.

The levels are ``hrt_tracker_950_spares`` and ``knifefish_hrt_950_spares``.
They run release 1.3's stage scripts with one step more, which places the
spare clusters on the global placement (``flow/lib/spares.tcl``, sourced
through the placement stage's ``PLACE_STEPS`` hook from
``flow/hrt_tracker_950_spares/spares.tcl`` and
``flow/knifefish_hrt_950_spares/spares.tcl``). Legalization, the clock tree,
the repairs and fill then see the spares like any other cell. The top also
reads its own floorplan settings, with wider end margins (below, Spare
cells).

Worked fixes
~~~~~~~~~~~~

We sized the spares from three fixes that a chip team could plausibly ask
for, each worked onto the kit's gates against release 1.3's netlist. Every
register of the block is an SDFH scan flop, which has only a QN output, so
the fixes read each register's complement. Register names survive
synthesis and layout. Nets and cells that synthesis named are found through
the pins that they connect. Runs U6 and V2 make all three on release 1.4's
routed top (the first cut's and the release's), in memory, with the
nearest free spares, and time them.

Ingress busy at the register port (review row E1-1). ``STATUS`` bit 1 reads 1
while a request flit waits in the mesh input register or the ingress buffer.
The term goes into ``read_hold[1]`` when the access flag is set, the address
is 0x142 and the access is a read:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - gate
     - cell
     - inputs and output
   * - g1
     - AND4x1
     - QN of ``u_regport.command_addr[9]``, ``[7]``, ``[5]``, ``[4]`` (the
       address bits that must be 0)
   * - g2
     - AND4x1
     - QN of ``u_regport.command_addr[3]``, ``[2]``, ``[0]`` and of
       ``u_regport.command_we``
   * - g3
     - OR4x1
     - QN of ``u_regport.command_addr[8]``, ``[6]``, ``[1]`` and of the access
       flag ``u_regport.busy``: 1 when the address misses or no access runs
   * - g4
     - AND5x1
     - QN of ``u_ingress.in_valid`` and of ``u_ingress.u_buffer.count[3:0]``:
       1 when the ingress is empty
   * - g5
     - NOR2x1
     - g3, g4
   * - g6
     - AND3x1
     - g1, g2, g5: the new bit
   * - g7
     - OR2x2
     - g6 and the net that drove ``u_regport.read_hold[1]/D``, which is cut
       from that pin; g7 drives the pin

The register loads through a multiplexer in its D net, so the term counts
only when the access flag is set, which g3 ensures. Seven gates, every kind
of them in each cluster's mix, and four gate levels from register to
register. The fix's pins spread from ``read_hold[1]`` at (226, 63) to
``in_valid`` at (271, 69) and ``command_addr`` near (255, 41), so no one cluster
is within 30 um of all of them, and each gate comes from the cluster nearest
its own inputs (run U6 takes them from five). The interface's register map
and the testbench gain the bit with the fix.

Limit compare from less-or-equal to less-than. The range check takes a line
address as local when ``base <= line <= limit``. Changing the limit compare to
``line < limit`` changes only the term of bit 0: synthesis built each of the
16 compares from ``line > limit``, whose bit-0 term ``line[0] & !limit[0]``
sits on one AND input group of an AO32 or AO22 gate beside the bit-1 term
(range 0 in release 1.3: the B1 and B2 pins of an AO32, on the QN net of
``u_regport.g_range[0].limit_low_word[0]`` and on ``u_ingress.in_flit[0]``
through an inverter; in ranges 4, 11 and 15 the term takes all three pins
A1 to A3, with ``!limit[0]`` on two of them). The fix needs
``line[0] | !limit[0]`` there instead: an OR gate on those two nets, with
every pin of the group cut from its net and joined to the OR's output. That
is one OR gate in each of the 16 ranges. An OR4x1 or an AO21x1 serves as an
OR2 with inputs joined, so a cluster offers four (two OR2x2, the OR4x1 and
the AO21x1).

This fix is the hard one. The compares are the top's slowest logic, their
16 bit-0 gates all sit within x 241 to 259 and y 64 to 68 um, and the extra
load of the OR's wire slows the limit register's QN as well as adding the
OR itself. Review row R4-2 timed it on release 1.3's netlists at SS: the
worst bit-0 path keeps +32 ps with the OR 12 to 29 um away, +1 ps at 30 um
and -10 ps at 35 um. So two clusters stand beside these gates, at (242, 67)
and (258, 67), within 10 um of every one of them, and the fix takes its 16
OR gates from those two and the clusters at (226, 72), (275, 72) and
(250, 43), nearest first. On release 1.4's routed top it keeps +2.8 ps on
placement estimates (run V2; +60.2 ps on the first cut, run U6), since the
compare itself starts from +66.7 ps there: a real change of the compare
must be timed on its routed wires.

The cost is the load of ``line[0]``'s nets, not the OR's own distance: the
two inverters that carry ``line[0]`` to the compares feed every OR's input,
and the wires to the ORs' clusters take their nets from 13.6 and 16.1 fF to
29.1 and 24.6 fF (run W1), so the worst range's OR and AO32 see a slow
input. A second mapping keeps the term on its gate and moves the OR behind
it: the term's pins on ``line[0]`` move to the limit's net, so the term
gives ``!limit[0]`` alone, and an OR gate joins the gate's output with
``line[0]``, the gate's loads cut and joined to the OR's output. The
function is the same and the cells are the same, one OR a range, and
``line[0]`` then passes the OR alone. With an OR2x2 within 8 um it keeps
+34.0 to +46.5 ps a range where the first mapping keeps +2.8 to +51.2 ps,
but its worst range is one whose OR is 29.7 um away, and the whole fix keeps
the same +2.8 ps (run W1). On this base the fix's margin is set by the
eight OR-capable spares of the two clusters beside the compares: the other
eight ranges take an OR from 18 to 30 um away. A metal-only change of the
compare should use the second mapping where the OR is near; a later layout
of the base can add a third cluster beside the compares, or more OR2x2 in
the two there.

Credit to the mesh one cycle later. ``mesh_req_credit`` is delayed by one cycle
for a mesh stop that samples it late. The net from the inverter behind
``u_ingress.mesh_req_credit/QN`` to the output buffer of ``mesh_req_credit`` is
cut at the buffer. A spare SDFHx1 takes that net on D, and a spare INVx2
takes its QN and drives the buffer. The new flop needs no reset of its own:
the credit register is held at 0 through the core reset, which lasts longer
than a cycle, so the flop is 0 from the second cycle of the reset. Its clock
pin is already on a leaf of the tree and its SE on ``scan_en``. Its SI stays
tied low, so the fix leaves one register off the chains unless it also
joins the flop into a chain in metal (its SI to a chain's link and its QN
on to the next flop). The interface then lists the register, and the
drain procedure's wait after the last write grows by one edge. Two cells.

Spare cells
~~~~~~~~~~~

Each cluster holds the whole mix below, so that any gate of a fix can come
from the cluster nearest its own inputs. The mix has the
seven gates of the busy bit, two more OR gates for the limit compare, the
flop and inverter of the delayed credit, and a few general gates.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - per cluster
     - use
   * - INVx2 (LVT)
     - 2
     - the delayed credit's output, any inversion
   * - NAND2x1, NOR2x1 (LVT)
     - 1, 2
     - the busy bit (g5), general logic
   * - AND2x2, AND3x1, AND4x1, AND5x1 (LVT)
     - 1, 1, 2, 1
     - the busy bit (g1, g2, g4, g6), decodes
   * - OR2x2, OR4x1, AO21x1 (LVT)
     - 2, 1, 1
     - the busy bit (g3, g7), the limit compare
   * - OAI21x1, XNOR2x2 (LVT)
     - 1, 1
     - general logic, a bit compare
   * - SDFHx1 (RVT)
     - 2
     - the delayed credit, a pipeline stage or a counter bit
   * - TIELOx1 (RVT)
     - 3
     - hold every spare input low, at most 16 each

That is 18 spare gates and flops and three tie cells, 21 cells a cluster.
The sites follow from the floorplan and a reach of 30 um (Manhattan, from
any standard cell to the nearest cell of a cluster). We placed candidate
sites over release 1.3's final placement and kept the fewest that leave some
margin, then added the two beside the compares:

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - level
     - sites (cluster centres, um)
     - clusters
     - farthest cell on release 1.3
   * - partition
     - a grid of x = 12, 37, 62, 86 by y = 10.5, 30.5, 50.5, 70.5; the east
       column stands clear of the memories' keep-out
     - 16
     - 22.4 um
   * - top, middle region and the channels beside it
     - (226.54, 14), (246, 14), (266.76, 14) and (281.16, 14) in the gaps
       between the memories, (297.46, 16); (226.54, 43), (250, 43), (271, 40),
       (290, 48); (226.54, 72), (242, 67), (258, 67), (275, 72), (297.46, 72)
     - 14
     - 26.5 um
   * - top, outer channels
     - x = 108.14 and 407.96 (the channels' centre lines), y = 21 and 64
     - 4
     -
   * - top, margins
     - x = 0.837 and 515.268, y = 21 and 64, one cell a row
     - 4
     -

The margins at the west and east ends of the top hold the port buffers of
the register port and the test ports. In release 1.3 their rows are 21
sites (1.134 um) wide between the die edge and the partition's halo, and an
end cap at each end leaves 0.918 um, less than any flop of the kit (SDFHx1
1.35 um, DFFHQNx1 1.08 um), so no complete cluster fits there, and the 99
cells of the margins would be 105 to 125 um from one (review row R4-1, runs
U3 and U4). Release 1.4's top therefore widens both end margins from 2.16
to 2.70 um and narrows the middle region from 70 to 68.92 um: the two
western partitions stand 0.54 um further east and the two eastern ones
0.54 um further west, and the outline, the pins, the channels (10 um) and
the middle region's centre line are release 1.3's. The margin rows are then
31 sites (1.674 um) wide in the west and 32 (1.728 um) in the east, with
1.458 and 1.512 um between their end caps, and each margin cluster holds
the whole mix, one cell a row. The sites in the outer channels, in the gaps
between the memories and at the middle region's ends move with the
partitions and memories. A step of 10 sites (0.54 um) leaves 0.108 um
beside an SDFHx1 in the west margin; 8 sites would fit it with nothing to
spare. The middle region loses 1.5% of its width (run V1).

This makes 336 spare cells in the partition and 462 in the top, about 1.4%
and 2.7% of their instances (fill, taps and spares not counted), within the
specification's 1% to 3%. A cluster is about 3.5 x 1.6 um before
legalization, and its cells stay within a few um of its site. In a channel
it sits on the centre line and takes 1.6 um of the channel's 80 um length,
so the buses' repeaters keep the rest.

Ties, clocks and scan. Each tie cell holds at most 16 inputs of its own
cluster, all within a few um. Gates, tie cells and tie nets are dont_touch,
so that no repair sizes, buffers or removes them (the router warns that the
tie nets carry many pins and leaves them). The flops are not dont_touch,
since that stops the tree builder. They join the ``clk`` net before the
tree is built, so the tree builder places them on leaves and balances them
like any register, and their SE joins the scan enable net of the nearest
scan flop, as every scan flop's must (floorplan check). D and SI are tied
low, so in shift mode they load 0. The spares are created after the chains
are first stitched, and the top's stitch by clock branch at the clock stage
leaves out every cell named ``spare_*``, so no spare is on a chain; the spare
check holds every SI tied.

Threshold voltage. The gates are LVT, so that the limit compare, the top's
worst path, keeps its setup slack with a gate and its wire added. The flops
are RVT like the design's own flops, and the ties are the flow's tie cell.
No spare is SLVT.

Fill is placed around the spares by the finish stage, like around any cell,
and with the taps it belongs to the base layers.

What a metal-only fix may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix on this base changes signal wires and vias only: V1 and M2 to M5
inside a partition, V1 and M2 to M7 in the top (M6 and M7 over the
partitions, as now). Neither level routes a signal on M1, so the cells' own
M1 is never touched. A fix cuts a spare's inputs from its tie net and joins
them and its output to the nets of the fix. Cells, fill, taps and every
layer below the first via stay as they are. The fix's own sign-off
configuration lists this release's routed DEF as its ``[frozen]`` start with
``base_layers`` in its keep list, which holds it to the same cells in the
same places, fill included. The power grid shares M2 to M7 with the signals,
so the keep list cannot freeze those layers whole: the top's M8 and M9 go
into the ``[frozen]`` layers, and the grid below is held by the sign-off's
grid and IR checks, which every fix reruns.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - sign-off of ``hrt_tracker_950_spares`` and ``knifefish_hrt_950_spares``
     - SIGNOFF PASS, each with its ``[frozen]`` table against release 1.3's
       routed DEF of the level (ports, pins, pin order, outline)
   * - spare cells of each level
     - 1% to 3% of the instances (fill, taps and spares not counted), in
       clusters that each hold the whole mix, every standard cell within
       30 um of a complete cluster, every spare input tied (the project's
       spare check)
   * - function
     - each final netlist proved equal to its RTL, and the sign-off's
       equivalence, structure and gate-level checks passed
   * - flat setup at SS in ``func``, 1,052 ps
     - at least 0, each class of path compared with run S
   * - flat hold at FF in both modes
     - at least 0
   * - hold buffers of the top, on scan paths, instances of the top without
       spares
     - at most 900, 300 and 18,000 (release 1.2's census limits), spares
       counted as a class of their own
   * - SLVT share of each level, spares counted
     - at most 35%
   * - power of the sustained workload at TT, spares' own share, static IR
       drop of both levels
     - stated against run S's 92.39 mW, no limit

Release 1.5: reset fix
----------------------

Release 1.5 is release 1.4 (950 MHz, spare cells, the wider end margins of
review row R4-1) with the reset fix of review row R4-11, synthesized and
laid out again at both levels. Release 1.4 is superseded and was never
signed off. The levels keep their names, ``hrt_tracker_950_spares`` and
``knifefish_hrt_950_spares``, and the sign-off still holds ports, pin shapes,
pin order and outline to release 1.3's routed DEF, so chip integration keeps
release 1.3's LEF.

The fault
~~~~~~~~~

In releases 1.0 to 1.4 every register from ``rst_n`` to the header stores is
reset synchronously. From a random start state the store enables come from
registers that the reset has not yet cleared, and for the first three
``clk`` edges a store can be read and written at one address. The memory
model stops on that, and the macro's read data is then undefined. Run W2
found it from 5 of 64 random starts of the RTL. Holding the enables off with
the tracker's registered reset cannot help, since that register is itself
random until the reset has reached it.

Design
~~~~~~

The core reset is now asserted at once and released on ``clk`` edges, the
usual scheme for a reset that must act before the clock has run:

* ``rst_n`` clears both flops of its synchronizer (``hrt_reset_sync``)
  directly, so ``rst_n_synced`` falls with the pin. Release still takes two
  ``clk`` edges.
* ``rst_partition`` and ``rst_core`` are set by ``rst_n_synced`` (by the pin
  in ``test_mode``), so both rise with the pin and fall on ``clk`` edges as
  before. Their set pins are released by a flop on ``clk``, so recovery and
  removal there are ordinary timed checks.
* Each tracker holds both enables of each header store off while its ``rst``
  input is high, and the link queue holds both enables of its macros off
  while its reset is high. These gates act from the moment the reset
  asserts, before any register has been cleared.
* The egress pick drives the home map's enable and address, and the home
  map must keep its contents through a core reset. The pick therefore reads
  the core reset through a two-flop synchronizer of its own
  (``u_egress.u_core_reset_sync``), so the home map's pins change only just
  after an edge. A pick may go on for two edges into the reset. It only
  reads the home map, and everything else that it loads is cleared. A
  check bound into the RTL fails any change of those pins outside the time
  step of a rising ``clk`` edge, since a zero-delay run shows no other sign
  of a pick that reads ``rst_core`` itself.
* The ``clk`` half of the register port keeps running through a core reset,
  so it must not see the core reset change between edges. It reads the core
  reset through a two-flop synchronizer of its own
  (``u_regport.u_core_reset_sync``) for the start of an access and for
  ``core_reset_seen``.
* ``link_cpl_ready`` is the ready register ANDed with the inverse of
  ``rst_partition``, at the top, so that the completion port takes no
  completion in the cycle in which the reset asserts. It is the one output
  that changes between edges, and only when ``rst_n`` falls (review row
  R5-2). The ready register keeps its name, ``u_return.link_cpl_ready``.

The register-port reset is unchanged. It resets only the handshake, which
holds no memory enable, so its synchronous assertion two ``cfg_clk`` edges
after the pin is still enough. The register port's home-map accesses are
deliberately not cut between edges: ``map_request`` also stops the core's
lookup, and cutting it between edges would change the core's grant within a
cycle while the core runs. From a random start the register port, and the
pick for its first two edges, may therefore read or write one random
home-map word before the resets have acted. That is harmless, because the
home map has no defined content until software writes it, and it has no
read-and-write hazard.

We chose this over a reset that is asserted by a gate from the pin and
released by ordinary scan flops, which would have kept every register on a
chain. With a gate, a pulse on ``rst_n`` shorter than the synchronizer's two
edges releases the reset again at the end of the pulse, between edges, and
only a second gate on the synchronizer's first stage could prevent that,
which the crossing rules forbid. The asynchronously cleared synchronizer
extends any pulse to a clean release. Its cost is four registers off the
chains.

Registers off the chains
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's only flop with an asynchronous set or clear (DFFASRHQNx1) has no
scan twin, and the platform's cell list keeps it out for that reason.
Release 1.5's top allows it for synthesis and layout in a setting of its own
(``flow/knifefish_hrt_950_spares/cells.tcl``), and the scan swap leaves it
alone. Exactly four registers use it, and the census fails on any other
register off the chains:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - register
     - use
   * - ``u_reset.u_core_sync.meta``
     - first stage of the core reset's synchronizer, cleared by ``rst_n``
   * - ``u_reset.u_core_sync.q``
     - second stage (``rst_n_synced``), cleared by ``rst_n``
   * - ``u_reset.rst_partition``
     - partitions' reset, set by ``rst_n_synced`` (the pin in ``test_mode``)
   * - ``u_reset.rst_core``
     - top's core reset, set likewise

Test coverage lost: scan can neither load nor observe these four registers.
In ``test_mode`` the synchronizer is bypassed as before (``rst_early``
follows the pin), and the pin sets ``rst_partition`` and ``rst_core`` at
once, so the tester still controls every reset. What is not tested by scan
is the synchronizer's own data path (its D inputs are tied high) and the D
inputs of the two pipeline registers, whose stuck-at faults are seen only
by functional tests of the reset. The chains keep their count.

Timing of the reset
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - path
     - how it is timed
   * - ``rst_n`` to the synchronizer's clear pins
     - functional mode: the 950 MHz constraints' maximum delay from the pin
       (421 + 1,052 ps) bounds the recovery check, and their false hold path
       lifts removal, because the synchronizer takes the release
       asynchronously by design. Shift mode: recovery is timed against the
       pin's 4 ns budget, and removal is lifted by release 1.5's own
       constraint (``constraints/knifefish_hrt_1_5.sdc``, and
       ``constraints/knifefish_hrt_1_5_850.sdc`` for the timing at 850
       MHz), because the tester holds ``rst_n`` at one level through the
       shift.
   * - ``rst_n_synced`` to the set pins of ``rst_partition`` and ``rst_core``
     - recovery and removal against ``clk`` at SS and FF, no exception. In
       shift mode the pin drives them through the ``test_mode`` gate and is
       timed against its 4 ns budget.
   * - ``rst_n`` through the ``test_mode`` gate (the consensus term that
       synthesis keeps in functional mode)
     - bounded by the same maximum delay, as in every earlier release
   * - assertion through the clear and set arcs to the registers' D pins,
       the header stores' and link queue's enables and ``link_cpl_ready``
     - not timed. The assertion is asynchronous by nature: a register whose D
       changes too close to the first edge takes the reset at the next one,
       and the reset is held for at least three more edges (Resets). These
       memories' contents do not outlive the reset, so a read or write that
       the falling enable spoils at edge F does no harm.
   * - release of ``rst_partition`` and ``rst_core`` to the core's registers
     - ordinary setup and hold on ``clk``, as before
   * - ``rst_core`` into the egress pick's and the register port's own
       synchronizers
     - same clock, timed as an ordinary path. The synchronizers guard against
       the asynchronous assertion, which no timing check can see, so that
       the home map's pins and the register port's handshake change only
       just after an edge.

The crossing check lists ``rst_n`` into ``u_reset.u_core_sync.meta`` under
the reset scheme, as before. Release 1.5's own entries add the clear of
``u_reset.u_core_sync.q`` and the consensus term to ``u_reset.rst_core``
(beside ``u_reset.rst_partition`` in the shared test-mode entry), both taken
on their written reasons.

Targets
~~~~~~~

Release 1.5 keeps release 1.4's targets (above) and adds these:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - random starts of the RTL, every assertion kept
     - 0 of 64 stop (``make survey-random-start``)
   * - random starts of both final netlists in the four-state simulator
     - at least 16, every one passing
   * - recovery and removal of the reset registers' set and clear pins, SS
       and FF, both modes
     - at least 0 where timed, stated in run record X
   * - registers off the chains
     - the four of the table above, no other (census and floorplan check)
   * - worked fixes on the routed top (``make trial-spares``)
     - setup at SS at least +20 ps through each fix, hold at FF at least 0
   * - sign-off hold of both levels
     - at least 0, stated; the ECO holds every end to a floor (4 ps in the
       partition, 8 ps in the top)
   * - hand-made mutants of the reset fix (``make reset-mutants-1.5``),
       each through the twelve runs and the 64-start survey of the RTL
     - every one killed, among them each enable's hold-off and the
       reset's asynchronous assertion
   * - timing under the 850 MHz constraints (``make timing-1.5-at-850``)
     - setup at SS in ``func`` and hold at FF in both modes at least 0,
       every register timed


Release 1.6: ingress busy in metal
----------------------------------

Release 1.6 adds ``STATUS`` bit 1, ``INGRESS_BUSY``, which closes review row
E1-1: the drain procedure before a planned core reset now waits on the bit
instead of on the mesh stop's bounce credits (Knifefish-HRT interface, Ingress
busy). The change is made the way a fix after tapeout is made. Release 1.5's
routed top is edited in metal alone, with spare gates that are already in its
base layers, and release 1.5's partition is used as it is. The RTL change is
a patch on release 1.5's sources, and the top's level is
``knifefish_hrt_eco2``.

The bit
~~~~~~~

The bit is 1 while a request that the block has taken from the mesh is in
the mesh input register (I0), the ingress buffer (I1), the decoder's I2
register, or the bounce register (I3, ``mesh_bnc_valid``). In the RTL it is
``in_valid || head_valid`` from the ingress and ``i2_valid || mesh_bnc_valid``
from the decoder, ORed at the top and read as bit 1 of ``STATUS``. The worked
fix of release 1.4 looked at I0 and I1 only, which leaves two gaps: a local
request waiting in I2 for a bounce credit with the buffer empty, and a remote
one in I2 at the edge it leaves for its bank. A remote request leaves I2 at the
same edge at which its bank's dispatch credit is taken, so the dispatch
register needs no term of its own. The bounce register is covered so that a
bounce counts until the mesh stop has sampled it, and the bit then means
"taken from the mesh and neither counted nor given back" at every edge.

Mapping
~~~~~~~

Every register of the block is an SDFH scan flop with QN alone, so each term
reads the complement. On release 1.5's netlist the register port is placed
differently from release 1.3's, and ``u_regport.read_hold[1]`` loads through
an OAI22 gate that forms its hold multiplexer, so the fix was derived again on
that netlist. The term is ORed into ``read_hold[1]/D``. When an access is made
to 0x142 as a read, the old D value of bit 1 is 0 (``STATUS`` had no bit 1),
so the OR gives the new bit. Otherwise the term is 0 and the OR passes the old
value.

The ECO stage (``flow/knifefish_hrt_eco2/eco.tcl``) finds each register by its
name and each spare by its cluster, and gives each gate a free spare of its
kind from the cluster nearest its own pins, nearest being the least sum of
Manhattan distances from the cluster's centre to the registers' QN pins that
the gate reads, the pin that it drives and the spares already chosen for the
gates that it joins. The gates with pins of the design go first. The table
is the stage's report on release 1.5's routed top (run Y1). Distances are
Manhattan, in um, from the spare's pin to the pin on the other side.

.. list-table::
   :header-rows: 1
   :widths: 6 12 15 43 12 12

   * - gate
     - cell
     - spare
     - inputs (QN of the register unless named)
     - input distance
     - load distance
   * - g1
     - AND4x1
     - ``spare_c11_and4_0``
     - ``u_regport.command_addr[9]``, ``[7]``, ``[5]``, ``[4]`` (address bits
       that must be 0)
     - 12.5 to 14.0
     - 1.1 (g6)
   * - g2
     - AND4x1
     - ``spare_c11_and4_1``
     - ``u_regport.command_addr[3]``, ``[2]``, ``[0]``,
       ``u_regport.command_we`` (a read)
     - 11.0 to 17.6
     - 0.5 (g6)
   * - g3
     - OR4x1
     - ``spare_c11_or4_0``
     - ``u_regport.command_addr[8]``, ``[6]``, ``[1]``, ``u_regport.busy``
       (1 when the address misses or no access runs)
     - 7.3 to 10.7
     - 1.6 (g5)
   * - g4
     - AND5x1
     - ``spare_c16_and5_0``
     - ``u_ingress.in_valid``, ``u_ingress.u_buffer.count[0]`` to ``[3]``
       (I0 and I1 empty)
     - 8.1 to 17.0
     - 1.3 (g8)
   * - g8
     - AND3x1
     - ``spare_c16_and3_0``
     - g4, ``u_decode.i2_valid``, ``u_decode.mesh_bnc_valid`` (I0 to I3
       empty)
     - 1.3 to 16.0
     - 37.1 (g5)
   * - g5
     - NOR2x1
     - ``spare_c11_nor2_0``
     - g3, g8 (an access to 0x142 runs and a request waits)
     - 1.6, 37.1
     - 2.2 (g6)
   * - g6
     - AND3x1
     - ``spare_c11_and3_0``
     - g1, g2, g5 (the new bit)
     - 0.5 to 2.2
     - 56.4 (g7)
   * - g7
     - OR2x2
     - ``spare_c14_or2_0``
     - g6 and the net of ``_16777_/Y`` (OAI22x1), which is cut from
       ``read_hold[1]/D``; g7 drives the pin
     - 56.4, 7.2
     - 8.2 (D)

Eight gates from three clusters: c11 at (270.9, 39.5) beside the register
port's command registers, c16 at (274.7, 71.8) beside the ingress and decoder
registers, and c14 at (241.8, 66.6) beside ``read_hold[1]``. The one long wire
is g6 to g7 (56 um), which carries the finished term. Between the registers
and ``read_hold[1]`` lie three gate levels from the address bits (g1 or g2,
g6, g7), four from g3 and the decoder's registers, and five from the mesh
input register and the buffer's count (g4, g8, g5, g6, g7), in a path that
has a whole cycle.

The fix changes the pins of 34 nets, which bounds ``nets_rerouted``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - nets
     - count
   * - outputs of g1 to g8, new
     - 8
   * - QN nets of the 19 registers that the gates read
     - 19
   * - the old net of ``read_hold[1]/D``, which loses the pin and gains g7
     - 1
   * - tie nets of the used spares' inputs (c11: two, c16: three, c14: one)
     - 6
   * - total, the bound on ``nets_rerouted``
     - 34

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The stage reads release 1.5's ``6_final.odb``, picks the spares, moves their
inputs from the tie nets to the fix's nets, gives each output a net of its
own and moves ``read_hold[1]/D`` to g7. The 34 nets lose their wires and are
routed again, first globally in an incremental session and then in detail.
The router moves other nets' wires to make way, near the fix and far from
it, and ``dont_touch`` does not stop it. The first trial moved the wires of
two neighbours beside c14, and a trial that held only the nets within 10 um
of the fix moved 36 nets elsewhere on the die (run Y1).
So every other routed net is held for the routing as a special net: its wire
is detached and its shapes are drawn as special wiring, which the router
keeps, and the wire is put back unchanged afterwards. The stage then checks
the wiring for opens and the rules with every wire in place, counts cells
moved, resized, added and removed (all must be 0), writes the final database,
DEF, netlist and SPEF, and times the new bit's paths on the extracted wires.

The fix's nets route on M2 to M5, and the router lands them on the spares'
M1 pins through V1. So the sign-off's ``[frozen]`` table holds the base
layers (the same cells in the same places, fill and taps included), the ports,
pins, pin order and outline against release 1.5's routed DEF, and freezes
every layer from V5 up: M6 and M7, which the top uses over the partitions,
and M8 and M9 with the power mesh (review row R4-8). The power grid below M6
shares its layers with the signals, and the sign-off's grid and IR checks
hold it.

What the used spares leave
~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight of the top's 414 spare gates and flops (23 clusters of 18, beside
their 69 tie cells) are used, so 406 stay free, and 21 of the 23 clusters
still hold at least one cell of each kind. Cluster c11 has no
AND4x1, AND3x1 or OR4x1 left, c16 no AND5x1 or AND3x1, and c14 one OR2x2 of
two. A later fix that needs one of those cells near the register port takes
it from c10, about 20 um from the command registers, and near the ingress
from c12 or c15, about 26 um from its registers. The limit compare's fix
(Release 1.4, Worked fixes) loses one of the eight OR-capable spares of the
two clusters beside the compares (c14 and c15), so by the count one more
range would take its OR gate from 18 to 30 um away. That was reasoned from
the counts, not timed. The spare check of the ECO's top (run Y2) lists the
used spares by cluster and gives each kind's reach: the farthest standard
cell is 35.6 um from a free AND3x1 and 35.3 um from a free AND5x1, and 25.5
to 29.1 um from a free cell of every other kind. Counting as complete only
the clusters that still hold the whole mix (so not c11, c16, or c14 with one
OR2x2 of two), the farthest cell is 33.7 um from a complete cluster, against
the 30 um to which the base was built, and 25.2 um from any cluster.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - sign-off of ``knifefish_hrt_eco2``
     - SIGNOFF PASS, with ``[frozen]`` against release 1.5's routed DEF
       (base layers, ports, pins, pin order, outline, and every layer from V5
       up)
   * - cells added, removed, moved and resized
     - 0 each
   * - ``nets_rerouted``
     - at most 34 (Mapping)
   * - the new bit's paths, routed and extracted
     - setup at SS at least +20 ps, hold at FF at least 0
   * - flat timing over release 1.5's partition and the ECO's top, 1,052 ps
     - setup at SS in ``func`` at least 0, hold at FF in both modes at least
       0, every register timed; and the same under the 850 MHz constraints
   * - function
     - the final netlist proved equal to the patched RTL; the new tests of
       the bench pass on the RTL and on the final netlist; the hand-made
       mutants of the change all killed
   * - census, spares and scan
     - release 1.2's census limits with used spares counted as logic; the
       spare check lists the used spares by cluster and reports the free
       share and each kind's reach; every chain shifts
   * - power of the sustained workload at TT, static IR drop
     - stated against run X, no limit


Release 1.7: register accesses in a core reset
----------------------------------------------

Release 1.7 mends the register port, whose accesses at the start of a core
reset were made and acknowledged while the core was already in reset. The
top is synthesized and laid out again from release 1.6's sources with the
mend, by release 1.5's top flow, over release 1.5's partition as it is. The
level is ``knifefish_hrt_1_7``. The sign-off holds its ports, pin shapes,
pin order and outline to release 1.3's routed DEF, as for release 1.5, so
chip integration keeps release 1.3's LEF. ``STATUS.INGRESS_BUSY`` is now
synthesized from release 1.6's RTL patch like any other logic, so release
1.6's metal fix and its stage are no longer built (README, Releases).

The fault
~~~~~~~~~

Since release 1.5, ``rst_core`` is set as soon as ``rst_n`` falls, between
``clk`` edges. The ``clk`` half of the register port must not see a signal
change between edges, so it reads the core reset through its own two-flop
synchronizer (``u_regport.u_core_reset_sync``), which shows the reset two
edges late. Let F be the first ``clk`` edge after ``rst_n`` falls and A the
access edge (Knifefish-HRT interface, Timing of a read). An access that
starts at F-1, F or F+1 is made at A = F, F+1 or F+2, while ``rst_core`` is
set. A range register then loads 0, because the write value is forced to 0
in core reset, and ``RANGE_ENABLE``, ``CONTROL``, ``DROP_COUNT`` and
``STATUS`` take their reset instead of the write. A read made at F+1 or F+2
returns the state that the reset has left. Either way ``done`` rises and
software gets ``cfg_ack``, for example for a write of ``RANGE_BASE_LO[5]``
that reads back as 0 after the reset. In releases 1.0 to 1.4 the start
reads ``rst_core``, a plain register there that rises just after edge F+3,
so an access that starts at F+3 is made at F+4, the first edge of their
core reset, with the same result. Those releases are not changed, and the
interface lists the fault (Knifefish-HRT interface, Earlier releases).

Design
~~~~~~

The synchronizer has to stay, so the start still reads the late copy.
Instead, ``done`` now waits two edges after the access edge, when the copy
shows whether ``rst_core`` was set at A:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - ``clk`` half of the register port
   * - S
     - ``start`` (request seen, idle, copy of the core reset 0): ``busy`` set
   * - A = S+1
     - register access (home map: the cycle after the macro's access),
       ``read_hold`` loaded, ``busy`` cleared, ``access_made`` set
   * - A+1
     - ``access_checked`` set. The copy now holds ``rst_core`` as the first
       stage sampled it at A.
   * - A+2
     - ``done`` set if the copy reads 0. Otherwise ``done`` stays low, and
       the request, which the requester still holds high, starts the access
       again once the copy reads 0.

``start`` also waits while ``access_made`` or ``access_checked`` is set, so
no second access begins during the check. The core leaves reset at E4, the
copy reads 0 from E5, so the access starts again at E6 and is made at E7,
the same edge as an access that was requested during the reset and held off
by ``start``. Making an access twice is harmless. Every register that the
first write could have changed is cleared by the reset, and the home map,
which the reset does not clear, takes the same word twice. Every access
raises ``done`` two ``clk`` cycles later than in release 1.6, so ``cfg_ack``
can rise one ``cfg_clk`` cycle later.

If ``rst_n`` falls within a setup time of edge A, the registers and the
synchronizer's first stage can see the reset at different edges. Then either
the access is made before the reset and its write is cleared with the rest
of the register, or it is made again after the reset. The interface allows
both for an access at F.

A write of ``CONTROL`` that sets ``INGRESS_ENABLE`` and meets the start of a
core reset is made after the reset like any other, so the block grants
ingress credits again from E9 before software knows of the reset. That is
the rule that the mend was asked to keep (an access met by the reset is made
once the core has left it), and in release 1.6 it already held for accesses
requested a few edges later. It stands as review row E3-1, and the interface
tells software what to do.

In ``test_mode`` the core leaves reset at E2, so the access is made again at
E5.

The same cause was looked for wherever a handshake or transfer that acts on
the core's state reads a synchronized copy of the core reset. Two other
places read one. The egress pick (``u_egress.u_core_reset_sync``) can still
pick at F (not at F+1, since the issue buffers are empty and the queue has
no room from F), but everything that the pick loads is cleared by
``rst_core`` at the same edge, which takes priority: the issue buffer's
pointers, ``last_bank``, the issue credit and ``pack_valid``. The pack
registers load a header that no later stage takes, since ``pack_valid`` is
0, and the home map is only read. So no transfer is made and nothing outlives
the reset. ``core_reset_seen`` in the register port reads the copy too, but
it only decides whether a register-port reset clears ``STATUS.CORE_RESET``,
and the core reset sets that bit directly. The partitions read no copy of
the core reset: they register ``rst_partition`` once more, which is
synchronous there.

Cost: two flops (``access_made``, ``access_checked``), both scan flops on
the chains, and a few gates.

Layout
~~~~~~

The top runs release 1.5's stage scripts on the new netlist, with one
setting of its own. The worked fix of the limit compare (Release 1.4,
Worked fixes) puts an OR gate from a spare cluster into each range's
compare and adds its wire to the load of the line address bit, which costs
up to about 100 ps at SS. Laid out with release 1.5's constraints alone, the
compare paths from the range registers and the mesh input register into the
ingress buffer kept only 55.7 to 85.4 ps, and the fix fell to -27.0 ps (run
Z3). So the layout stages read ``constraints/knifefish_hrt_1_7_impl.sdc``,
which adds to release 1.5's constraints a maximum delay of the period less
90 ps on those paths in functional mode. The sign-off and every own check
read release 1.5's constraints without it.

Reset timing check
~~~~~~~~~~~~~~~~~~

``make reset-timing-1.5`` (run on each top of release 1.5's flow) reports
recovery and removal of every set and clear pin of the reset registers at
SS and FF in both modes. It now fails on a negative slack, on a check with
no path that no stated exception lifts, and when one of the four reset
registers has no set or clear pin. The one stated exception is removal at
the synchronizer's clear pins (Release 1.5, Timing of the reset), listed in
``RESET_UNTIMED`` in the make file. The set pins of ``rst_partition`` and
``rst_core`` must be timed for both checks at both corners in both modes.
``make test-reset-timing`` runs the check without the exception and must see
it fail.

Targets
~~~~~~~

Release 1.7 keeps release 1.5's targets for the top (above) and adds these:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - sign-off of ``knifefish_hrt_1_7``
     - SIGNOFF PASS, with ``[frozen]`` against release 1.3's routed DEF
       (ports, pins, pin order, outline)
   * - register accesses at the start of a core reset
     - a write with A at F+1 and F+2 reads back after the reset, for a range
       register and ``CONTROL`` (bench run ``regport_core_reset``, also
       inside the ``core_reset`` run)
   * - reset timing of the top
     - every set and clear pin timed for recovery and removal at SS and FF
       in both modes, but for the stated exception, slack at least 0
   * - hand-made mutants of the mend (``make regport-mutants-1.7``)
     - every one killed
   * - release 1.5's reset mutants and release 1.6's ingress-busy mutants on
       release 1.7's sources
     - every one killed
   * - worked fixes on the routed top (``make trial-spares``), among
       release 1.5's targets above
     - setup at SS at least +20 ps through each fix, hold at FF at least 0
