Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was changed to fix it. A second reading of the plan later added the
cases R2-1 to R2-3. The last column names the test or run that shows the fix
holds. Test runs are those of the top-level testbench (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Return and bounce credits that the mesh grants just after ``rst_n``
       rises land on counters still held in reset and are lost. With four or
       fewer return credits left, the return channel deadlocks at power-on.
     - serious
     - The counters of mesh-granted credits and their input registers are
       reset by the synchronizer output, two edges ahead of the core. The
       interface states edge E2 as the first counted grant.
     - ``test=core_reset``: the mesh model grants from exactly E2 after every
       reset, and once at E1 to show that grant is lost
   * - DR-2
     - A second completion for entry 5 (a replay, or one for a request sent
       before a core reset) finds stale tail and next bits, sends entry 9
       again, answers twice and returns a dispatch credit for a free entry.
       Tags 96 to 127 name no entry when the bank has 96.
     - serious
     - T1 acts only on an entry that exists, is valid and has been issued.
       Any other completion is dropped, counted in ``DROP_COUNT``, and its
       return credit is given back at T5.
     - ``test=bad_completions``: completions to free, unsent and already completed
       entries; the count is read and credits are conserved
   * - DR-3
     - After ``rst_n`` alone the range registers are cleared but the home map
       is not. The block grants ingress credits at once and sends a local line
       to a stale remote socket.
     - serious
     - ``CONTROL.INGRESS_ENABLE``, cleared by the core reset, holds back every
       ``mesh_req`` credit until software sets it. ``STATUS.CORE_RESET`` is a
       sticky record of the reset.
     - ``test=core_reset``: core reset in mid-traffic; no credit and no flit
       until the enable is set again
   * - DR-4
     - ``rst_n`` alone clears the ``clk`` half of the register-port handshake
       while ``cfg_req`` is high, so ``cfg_ack`` falls early and the access
       repeats. ``cfg_rst_n`` alone lets a write presented during the
       register-port reset be made.
     - serious
     - ``cfg_req`` is registered on ``cfg_clk`` and held low in reset. Both
       halves are reset by ``cfg_rst_n`` alone. The core reset only holds off
       the start of an access.
     - ``test=cfg_reset``: each reset alone in each ``cfg_clk`` cycle of a
       register transfer, and an access in the first cycle after each reset
   * - DR-5
     - A tracker entry behind a clock gate keeps a random valid, tail and tag
       through the whole reset, because the gate opens only on a write. The
       bank then has fewer free entries than credits.
     - serious
     - Every clock gate enable includes the synchronized reset.
     - ``test=fill`` in the four-state simulator from a random start state
       of the design (a fill of every entry); the four-state runs, with no
       unknown control output after reset
   * - DR-6
     - The return credit loop is about ten cycles, so a mesh that grants
       eight return credits sustains only 0.8 completions a cycle.
     - serious
     - The specification derives the loop (10 cycles) and requires at least
       10 return credits and 4 bounce credits. The mesh model grants exactly
       that.
     - ``test=workload``: ``completions_per_cycle`` at least 0.99 with the
       minimum credits
   * - DR-7
     - Four issue credits per bank cover a four-cycle loop only with no
       register on the credit. At five cycles a bank issues at most 0.8 a
       cycle.
     - minor
     - The issue buffer holds 8 and the bank has 8 credits against a 5-cycle
       loop.
     - ``test=backpressure``: new lines to one bank at one a cycle
   * - DR-8
     - An issue read in one half and a completion read in the other in one
       cycle both land on the single T3 read register. A new head issuing
       from A2 can meet an issue read at the issue register.
     - minor
     - Issue reads have their own mux into the issue output register. A read
       reserves that register for its cycle, and a new head issues from A2
       only if the register is free and not reserved.
     - pipeline model; ``test=workload`` and ``test=starvation`` with completions
       and released requests every cycle
   * - DR-9
     - The free-entry chooser, working from valid bits, picks the entry that
       A2 is allocating in the same cycle, so two allocations in a row take
       one entry.
     - minor
     - The chooser leaves out the entry that A2 is allocating.
     - pipeline model; ``test=fill`` checks that every index is distinct
   * - DR-10
     - A partition output budget of 0.70 ns read against the clock pin leaves
       no room for the partition's insertion delay behind clock gates.
     - minor
     - Budgets count from the mean clock arrival at both levels. Partition
       port registers are not gated.
     - sign-off ``clocks`` and ``sdc`` at both levels; flat timing across the
       hierarchy
   * - DR-11
     - The 42 um home map does not fit the 37.5 um south half of the middle
       region.
     - serious
     - The home map stands upright against the south edge at the east side
       of the middle region and reaches into the north half.
     - floorplan check in CI; sign-off ``macros`` and ``--early``
   * - DR-12
     - Repeaters and hold buffers placed in the 10 um channels have no supply,
       because the top's grid was confined to the middle region.
     - minor
     - The top's rails and an M5 strap pair tied to M8 run through every
       channel and margin.
     - sign-off ``grid``; the flow's unconnected-supply check after placement
   * - DR-13
     - An ICGx1 driving one entry's 43 flops gives a 290 to 340 ps clock
       transition at SS against the 320 ps limit. Header gates are worse.
     - minor
     - ``hrt_clock_gate`` takes a drive strength sized to its load, and the
       gate stage is counted in the insertion budget.
     - sign-off ``electrical`` and ``clocks`` on the routed partition
   * - R2-1
     - A completion for a request sent before a core reset arrives after
       software has enabled the ingress again. A new request has taken the
       same entry and been sent, so the T1 check accepts the old completion:
       the new requester gets the old response and its successor is released
       early.
     - serious
     - The completion tag has no room for a generation bit, so the rule is
       put on software: ``INGRESS_ENABLE`` is set only after the link layer
       reports every request sent before the reset completed or cancelled.
       Until then every entry is free and late completions are dropped and
       counted.
     - ``test=core_reset``: a completion delayed across the reset is dropped
       and counted; message model (the variant without the rule fails)
   * - R2-2
     - The top's IR analysis had no load for the four partitions. Their
       eight SRAMs and about 88,000 cells hang on the top's M8/M9 mesh, which
       could carry several times the analysed current.
     - serious
     - Each partition's power from the sustained workload, cells and SRAMs,
       is the load on its supply pins in the top's IR analysis.
     - sign-off ``ir`` at the top, where each hardened block counts with its
       own run's power (16.3 mW a partition); run T3 failed on the top's own
       grid, and the redesigned grid passes at 0.86% and 1.62% (run T6)
   * - R2-3
     - Completions to half 0 of one bank every cycle keep its read port busy.
       A released successor in that half waits as long as the traffic lasts,
       and so do all requests chained behind it.
     - serious
     - Starvation guard: after 16 cycles with a pending entry in a half and
       no issue read in that half, the bank stops direct issue from A2 until
       an issue read is picked there (the pipeline model showed that one
       counter for the whole bank is cleared by reads in the other half). Pending entries are picked round-robin within each half.
       Completions keep their priority and latency. The bound holds for a
       link layer that completes only requests it holds, since a dropped
       completion reads its half too; the pipeline model shows the limit.
     - ``test=starvation``: the successor is sent within 200 cycles; pipeline
       model

Release 1.1 (the occupancy register as a functional ECO) had its own review
before the patch was written. A reviewer who had no part in the change got
only the interface change and the ECO plan, and hunted for faults at the
resets, at a credit return, at a read that meets a dispatch, in shift mode
and against the sign-off's rules for a frozen layout. The rows E1-1 to E1-11
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - The drain procedure reads every field 0 while a remote request still
       waits in the ingress buffer behind a local one, because the mesh stop
       returns its bounce credits 200 cycles late. Software resets the core
       and the request is lost.
     - serious
     - No new hardware: the register stays as asked. The interface states
       what the wait before the read rests on (at least 4 bounce credits,
       each granted again within D cycles, and a wait of 16 + 2D cycles
       after the last request flit), and that a slower mesh stop can hide a
       request. The weakness is listed in the release note, with an
       ingress-busy status bit as the remedy for a later release.
     - ``test=core_reset``: the drain procedure at the end of the run, with
       the mesh model's bounce credits at the minimum of 4
   * - E1-2
     - The rule for a request that waited ("the third edge after it leaves
       the buffer") contradicts the table (e+3 for a flit taken at e, which
       leaves the buffer at e+2), and cannot hold for a request waiting in
       I2 for a credit, which would read 129.
     - minor
     - The interface counts a request at the edge at which it moves from I2
       to the dispatch register, gives the edge for both cases and the
       buffer-to-bounce latency, and derives the wait from them.
     - ``test=workload``: mid-traffic reads against the model's count per
       edge
   * - E1-3
     - The Resets section says the core reset clears all credits, which
       would make every field read 128.
     - minor
     - Resets states that the dispatch credits are set to 128 a bank, so
       every field reads 0.
     - ``test=core_reset``, ``test=both_resets``: 0 in the first access after
       each reset
   * - E1-4
     - A read around a core reset had two answers (the count before the reset,
       or 0) and no edge to choose between them.
     - minor
     - One rule: the count after edge A-1, with every field set to 0 at edge
       F+4. The read data is not touched by the core reset once taken.
     - ``test=core_reset``
   * - E1-5
     - After a scan shift a dispatch credit counter can hold any value, and a
       field then reads up to 255.
     - minor
     - The interface says that the fields are not specified after a shift
       and that functional use starts with a core reset.
     - ``test=test_mode``: a core reset before traffic
   * - E1-6
     - With a tester clock on ``clk`` slower than ``cfg_clk``, ``cfg_ack`` of a
       read that sees every field 0 can come before the last response leaves.
     - minor
     - The claim is limited to clocks where the ``clk`` period is no longer
       than the ``cfg_clk`` period.
     - by reasoning from the register port's synchronizers; no run
   * - E1-7
     - A second completion for one entry one edge after the first: if it were
       answered, two credits would come back for one entry and a field would
       read 255.
     - minor
     - The interface states that the first completion frees the entry for
       every completion taken from the next edge on, so the second is dropped.
     - ``test=bad_completions``: duplicate completions; every run ends with
       a read of 0 in every field, which a credit counted twice would break
   * - E1-8
     - Fill cells removed under the new cells, or refilled under their old
       names elsewhere, would count as moved or removed start cells.
     - serious
     - The ECO takes the fill out for legalization, puts every released fill
       cell that no new cell overlaps back under its own name and place, and
       names the new fill ``eco1_fill_N``. The sign-off counts no fill cell
       in placement or in ``cells_added``.
     - sign-off ``frozen`` and ``goals`` of the ECO (cells_moved 0)
   * - E1-9
     - Synthesis reuses names such as ``_0451_`` between runs, so a copied
       net could join a released net of the same name, and nothing would
       check the ECO's netlist against the patched RTL.
     - serious
     - Every copied cell and net is named ``eco1_...``. The equivalence check
       proves the ECO's final netlist equal to the patched RTL, and the
       sign-off's ``equiv``, ``rtl`` and ``gatesim`` compare and simulate it.
       The cut is at the scan flop's functional D pin.
     - ``make equivalence-knifefish_hrt_eco1``; sign-off ``equiv``, ``rtl``
       and ``gatesim`` of the ECO
   * - E1-10
     - The bound on added cells rested on the 32 cones alone, with 16 cells
       of margin.
     - minor
     - The patch script fails unless the named registers change, and lists
       every endpoint that differs in structure only. The bound is derived
       from the copied cells and the trial's repairs (specification,
       Release 1.1).
     - sign-off ``goals`` of the ECO
   * - E1-11
     - "No other path changes" is false: the dispatch credit flops and the
       register outputs that fed the old multiplexer get new loads and wires.
     - minor
     - The sentence is gone. The nets of the change may be buffered by the
       ECO's repairs, and every path is timed again by the sign-off and by
       flat timing.
     - sign-off ``slack`` of the ECO; flat timing of the ECO

Release 1.2 (a second implementation of the top) had its own review before
its flow was run to the end. A reviewer who had no part in it got the
interface, the specification's clock, reset, test and budget sections and the
recovery plan (chain order without lock-up latches, clock tree, hold budget,
modes and resets), and hunted for faults it could show by a worked case. The
rows R2-1 to R2-6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The plan's targets name hold at FF alone. A top register behind 50 ps
       of wire against a partition register behind a compact tree meets hold
       by +4.3 ps at FF and misses by 18.5 ps at SS, since cells slow down
       twice as much as wires.
     - serious
     - The plan misstated the flow, which repairs at SS and FF in one session
       and picks each partition's clock chain on the worse of both corners.
       The specification now names hold at SS and FF in both modes.
     - sign-off ``slack`` (hold at SS and FF, both modes); flat timing at SS
       and FF in both modes
   * - R2-2
     - The last functional ECO can upsize flops on a leaf and make a
       shift-only path (``scan_in`` to the first SI, the test-mode reset
       bypass) miss hold, and no later step times shift mode.
     - serious
     - The functional ECO repairs only when functional timing fails. Shift
       mode is timed again on the final database by the sign-off and by
       flat timing, and a miss there fails the run.
     - sign-off ``slack`` in shift mode; flat timing ``shift_SS`` and
       ``shift_FF``
   * - R2-3
     - Two synchronizer first stages next to each other at a chain's end:
       swapping the end with its neighbour leaves a first stage at the end.
     - minor
     - The plan's wording was loose. The flow trades the end with the
       nearest flop that is no first stage, in each chain after the cut, and
       fails if a chain holds only first stages. The plan now says so.
     - sign-off ``crossings``; the chain report of the clock tree stage
   * - R2-4
     - The plan did not say whether the chains are stitched again before or
       after the tree stage's hold repair; after it, buffers of the old links
       would stay on loads they no longer need.
     - minor
     - The order is tree, then chains, then repair. Buffers left without a
       load by the new links are removed (23 in run I2a).
     - census of scan hold buffers; sign-off ``structure``
   * - R2-5
     - The plan's release 1.1 counts do not add up (13,440 logic cells, hold
       buffers by path summing to 3,235).
     - minor
     - Typing and mixing of two counts: the census gives 13,547 logic cells
       and 3,176 hold buffers by path (2,208, 371, 122, 106 and 369), the
       per-run table counts buffers on each run's worst path. Run record C1
       keeps the two apart.
     - run record C1, ``make causes-knifefish_hrt_eco1``
   * - R2-6
     - A missed reconnection while the chains are stitched again leaves two
       chains joined and passes every timing and count target.
     - minor
     - The scan shift simulation of the final netlist runs through all 40
       chains of the top and its partitions, written from the new chain
       report; the chain report is handed off with the views.
     - ``make scan-sim-knifefish_hrt_impl2``

Release 1.3 (the 950 MHz grade) had its own review once its plan was
written and before the sign-off runs. A reviewer who had no part in it got
the interface, the specification's clocking and budget sections, the plan
(Release 1.3) and the new constraints, timed release 1.2's routed databases
at 1,052 ps with its own scripts, and hunted for faults across the
partition boundary, on the clock gates' branches, in hold after the larger
setup repair and in shift mode. The rows R3-1 to R3-5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - On release 1.2's layout the worst failing path (-55.4 ps flat) starts
       at the mesh input register ``u_ingress.in_flit``, not at a range
       register, so moving the range registers' clocks ahead lifts only
       the range-launched paths and leaves all 8 endpoints failing. The
       plan's 7 ps of hold into the buffer is a scan link between entries;
       ``in_flit`` into the buffer has 24.4 ps at FF.
     - serious
     - The new synthesis is what carries the ``in_flit`` paths: the data
       path fell from 1,017 to 892 ps (run S1), and those paths now have
       +75.8 ps against +71.3 ps from the range registers. The
       specification names the synthesis as the first action, and the
       hold figure is corrected. Moving the buffer's own gates later was
       not done, since the top's worst path is now elsewhere (+46.8 ps).
     - ``make paths-950``, which reports the worst slack into the ingress
       buffer from each kind of launching register (run S)
   * - R3-2
     - On release 1.2's layout the worst path out of a partition
       (``u_bank3/rsp_valid`` into the return merge, +242.5 ps flat) uses
       about 615 ps of the top's 627 ps share, and fits only because
       ``u_bank3``'s registers arrive 20 ps ahead of the top's; with the
       partition at the mean the top's side would need about 632 ps.
     - minor
     - In the 950 MHz layout every partition's mean arrival is within 2 ps
       of the top's (345.3 ps), and the worst path out of a partition keeps
       +243.8 ps flat. The split stays at 627 ps. Flat timing is the check
       of the split, and it reports the worst path into and out of each
       partition; each side's own use is not reported.
     - flat timing ``func_SS`` of run S
   * - R3-3
     - With ``scan_en`` held at 1 by case analysis, the timer takes the
       clock gate's conditional arc and passes no rising edge, so in shift
       mode the flow's timing and the flat timing time only the registers
       that no gate drives (86 of about 1,246 sampled in a bank).
     - minor
     - The sign-off times the gated registers in shift mode (its hold
       tables name range and entry registers), so their shift hold is
       judged there. From release 1.4 the project's flat timing moves the
       constant from the ``scan_en`` port to the flops' SE pins, so the
       gates pass the clock, and counts the registers timed: 30,761 of
       30,761 on every top of releases 1.0 to 1.3 in both modes (2,665 in
       shift mode before), and all pass. The flow's own repair still sees
       only the ungated registers in shift mode.
     - sign-off ``slack`` in shift mode; ``make flat-timing`` on every top
       that ``make signoff`` checks
   * - R3-4
     - 1,472 of the top's 5,744 registers are range registers, so moving
       their clocks 20 ps ahead moves the mean arrival that every port
       budget counts from by about 5 ps at SS, which the input ports' hold
       repair (1 to 2 ps of margin) would not see.
     - minor
     - The clock stage reads the constraints again after the gates have
       moved and before any repair, so the budgets count from the new mean.
       The gates moved about 10 ps on average, and the ECO's hold floor and
       the census cover the added delay cells (171 hold buffers, limit 900).
     - sign-off ``slack``; census of run S
   * - R3-5
     - Figures of the plan that do not add up: the ripple has 27 cells, 11
       of them OA332, not 19; the boundary figure is 242.5 ps; the
       partition's worst input path at 627 ps is ``scan_en`` into a clock
       gate's test enable, not a functional port; the range registers
       stood up to 7.6 ps from the mean; the plan dropped release 1.2's
       +40 ps flat setup bound without a reason.
     - minor
     - Figures corrected in the specification and run record S0. The
       setup bound of the grade is the flat setup of at least 0 that its
       requirements set; release 1.2 keeps its own +40 ps.
     - run record S0; specification, Release 1.3

Release 1.4 (spare cells) had its own review once its plan was written. A
reviewer who had no part in it got the interface's register-port section,
the specification's clocking, test and floorplan sections and the spare-cell
plan (Release 1.4), with the kit's LEF and Liberty and release 1.3's routed
databases for facts. It measured the plan's sites on release 1.3's DEF and
timed the worked fixes in the timer on release 1.3's netlists and
parasitics. The rows R4-1 to R4-10 are its findings, and R4-11 is a weakness
that the sign-off found later.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The margin rows at the west and east ends of the top are 1.134 um
       wide, with a tap cell at each end, so 0.918 um is free and no
       cluster with an SDFHx1 (1.35 um) fits there. Without margin
       clusters, 99 port buffers on release 1.3's layout are 108 to 127 um
       from the nearest cluster.
     - serious
     - Release 1.4's top widens both end margins by 0.54 um (10 sites) and
       narrows the middle region by twice that, so the outline, pins,
       channels and the middle's centre line stay release 1.3's. The margin
       rows then leave 1.458 and 1.512 um between their end caps, and the
       four margin clusters hold the whole mix with their SDFHx1 flops.
       Every cell of the top is within 24.9 um of a complete cluster. (The
       first cut of release 1.4, run U, kept release 1.3's margins, left
       the flops out of the margin clusters and missed the reach by up to
       125 um.)
     - spare check of the final top (runs V1 and V); trials U3 and U4
   * - R4-2
     - The limit-compare fix fails setup at the reach limit: with the OR
       gate 35 um from the compare, the worst bit-0 path misses by 9.6 ps
       at SS, since the OR's wire also loads the limit register's QN (111
       to 141 ps). At the plan's sites, 12.5 to 29 um away, it keeps about
       +32 ps.
     - serious
     - Two clusters stand beside the compares' bit-0 gates, at (242, 67)
       and (258, 67), within 10 um of every one of them, in place of the
       one at (250, 72).
     - run U6 (the fix made and timed on the first cut's top: +60.2 ps);
       run V's trial on release 1.4's top: +2.8 ps, on placement
       estimates, a thin margin listed as a weakness in the run record;
       run W1 traces it to the load of ``line[0]``'s nets and to the eight
       OR-capable spares beside the compares, and adds a second mapping
       (also +2.8 ps as a whole, +34.0 to +46.5 ps for each range with an
       OR2x2 within 8 um). Release 1.5 adds a third cluster beside the
       compares, at (247, 57); a fourth would take the top's spares over 3%
       (run X2). On release 1.5's routed top the fix keeps +29.0 ps with
       the specification's mapping and +17.5 ps with the second, hold at
       least +234.7 ps (run X), so the fix as specified meets the +20 ps
       aim and the second mapping misses it by 2.5 ps: range 8 takes its
       OR from 24 um away (+17.5 ps) and range 9, whose compare is the
       top's worst path (+63.7 ps before the fix), keeps +19.6 ps with an
       OR 8 um away. Listed in the release note. On release 1.7's top,
       laid out with those compare paths held 90 ps short of the period,
       the fix keeps +74.9 ps with the specification's mapping and +72.8
       ps with the second (run Z).
   * - R4-3
     - All 16 compare gates have one nearest cluster, which holds only four
       OR-type gates, so "the fix takes its cells from the nearest cluster"
       is false, and the fix can need every OR-type gate of the clusters in
       reach.
     - minor
     - The two new clusters and three more within reach hold 20 OR-type
       gates. The specification names the clusters that the fix draws on,
       nearest first.
     - run U6
   * - R4-4
     - In ranges 11 and 15 the bit-0 term sits on three pins (A1 to A3 of
       an AO32, ``!limit[0]`` on two of them); rejoining two pins leaves the
       term ``!limit[0]`` and the old behaviour.
     - minor
     - The fix rejoins every pin of the term's input group.
     - run U6 finds the group of each range by the gate's function
   * - R4-5
     - The busy bit has four gate levels from register to register, not
       five.
     - minor
     - Corrected.
     - specification, Release 1.4
   * - R4-6
     - The delayed credit leaves a functional register off the chains, so
       the interface's statement that every register is on a chain no
       longer holds, and the drain procedure's wait grows by one edge.
     - minor
     - The fix either joins the spare flop into a chain in metal or lists
       the register in the interface, and updates the drain procedure. The
       specification says so.
     - specification, Release 1.4; the later fix's own review
   * - R4-7
     - The plan says only that the top's chain stitch skips the spares; the
       partition stitches its chains in the placement stage, which also
       places the spares.
     - minor
     - The spares are created after the first stitch in both levels, and
       the top's second stitch leaves out ``spare_*``. The spare check fails
       on any spare input that is not tied, SI included.
     - spare check of both levels
   * - R4-8
     - A metal-only fix may change M2 to M5 in the partition and M2 to M7 in
       the top, where the power grid also runs, but the plan freezes only
       M8 and M9.
     - minor
     - The fix's configuration freezes M8 and M9 in its layers list, and
       the grid below, which shares its layers with signals, is held by the
       sign-off's grid and IR checks, which every fix reruns.
     - specification, Release 1.4
   * - R4-9
     - The floorplan gives the middle region as 70 um; from ``u_bank1`` to
       ``u_bank2`` there are 90 um of top cells.
     - minor
     - No change: the 90 um are the 70 um region and the channel on each
       side of it, as the floorplan section states. The spare plan's
       sentence that the inner partitions abut the middle region was wrong
       and is gone.
     - floorplan check (``middle region u_bank1 to u_bank2: 90.000 um,
       channels 10.000 um``)
   * - R4-10
     - The channel clusters sit on the channels' centre lines, not in a
       corner as the plan said.
     - minor
     - Reworded. Channel rows are at most 19% used in any 4 um band, so
       the clusters leave the repeaters room.
     - specification, Release 1.4
   * - R4-11
     - Found by the sign-off, not by the review: every gate-level run of
       release 1.4's final partition from the random start of seed 3 stops
       at the first clock edge on the memory model's assertion that a
       header store reads and writes address 0 at one edge. The store's
       read and write enables come from registers that the core reset has
       not yet cleared, and nothing holds them off during the reset.
       Release 1.3's partition passed the same seed only because its flops
       drew other values.
     - minor
     - None in this release, which changes no RTL: the collision can happen
       only before the reset has acted, when the store's contents do not
       matter. The item stands in signoff/pending. The fix first proposed
       here, holding both enables off while ``rst_q`` is high, cannot work:
       every register from ``rst_n`` to the store is synchronous and holds
       its random value for the first three to four edges, and the
       collisions fall at the first three. Run W2 found the RTL of releases
       1.1 to 1.4 stopping on this check from 5 of 64 random starts with
       every assertion kept, so every release's gate-level verdict holds by
       the draw of its three starts. A candidate for a later release, in two
       patches that no configuration applies: the core reset asserted at
       once by ``rst_n`` through its synchronizer and the top's pipeline
       registers (released on ``clk`` as before), and both store enables
       held off while the tracker's reset input is high; 0 of 64 starts then
       collide (3 and 5 of 64 with either part alone), and the twelve
       testbench runs pass. On a separate clone with both applied, and
       two one-line flow changes for the top (DFFASRHQN*, the kit's only
       flop with an asynchronous set, allowed and passed by the scan swap),
       both levels were laid out again and every gate-level run of the
       sign-off passed at both; the whole sign-offs failed only on the
       locked RTL, the stale pending row, the new reset's crossing entries
       and the recorded figures (run W3).
     - sign-off ``gatesim`` of ``hrt_tracker_950_spares`` (run U4); runs W2
       (``make survey-random-start-1.4``) and W3. Closed in release 1.5,
       which makes the candidate's change with its review's fixes (rows R5-1
       to R5-6): the sign-off's gate-level runs of both levels, the RTL
       survey and the 16 random starts of both final netlists pass (run X).
       Releases 1.0 to 1.3 keep the fault.

The reviewer also found sound: the counts and shares, the sites' reach on
release 1.3's layout outside the margins (22.3 um in the partition, 26.4 um
in the top), the busy bit's decode, polarities and load timing (+213 ps at
``read_hold[1]/D``), the compare fix's logic apart from R4-4, the delayed
credit's polarity and reset, the tie cells' loads against the kit, the layers
that a fix needs, and the 850 MHz argument. It could not check the spare
flops against release 1.4's tree, which did not yet exist.

Release 1.5 (reset fix) had a review of its own once the RTL change was
made. A reviewer who had no part in it got the requirements, the
interface's port and reset sections, the specification's reset, clocking
and Release 1.4 sections, the patch and a summary of its intent, and hunted
faults with failing cases. It simulated the patched RTL in a copy of the
bench with ``rst_n`` falling 20 ps before an edge and a monitor on the
memory pins and the outputs, traced the reset edges in a small bench of its
own, and ran random starts in the four-state simulator. The rows R5-1 to
R5-6 are its findings. R4-11 closes on release 1.5's runs (run record X).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The egress pick was held off by ``rst_core``, which now asserts
       between edges, and the pick drives the home map's enable and
       address. With ``rst_n`` falling 20 ps before an edge during a pick,
       ``ce_in`` and ``addr_in`` of the home map changed 19 ps before the
       edge, inside its 50 ps setup, and the home map is the one memory
       whose contents must survive a core reset. No timing check sees the
       path, since it runs through the set arc.
     - serious
     - The pick reads its own two-flop copy of the core reset
       (``u_egress.u_core_reset_sync``), so the home map's pins change only
       just after an edge. A pick may go on for two edges into the reset,
       reading only.
     - the reviewer's monitored runs (``core_reset``, ``both_resets`` and
       ``test_mode``, ``rst_n`` 20 ps before an edge) on the fixed RTL: home
       map enable late 0, against 1 before the fix; in the project, a check
       bound into the RTL that fails any change of the home map's pins
       outside a rising ``clk`` edge, which kills the mutant with the pick
       on ``rst_core`` (``make reset-mutants-1.5``)
   * - R5-2
     - ``link_cpl_ready`` is ANDed with the inverse of ``rst_partition``, so
       it falls between edges, against the interface's rule that outputs
       change only just after an edge. A link layer that is not in reset
       could sample it within its setup window and see a completion taken
       that the block drops. Inside the block the gate adds nothing, since
       the completion register is cleared at F anyway.
     - moderate
     - Kept, because the requirements let no port take a transfer while
       the logic behind it is in reset, and a registered ready would take
       one at F. For one run (X4) the gate was dropped, and it was put back.
       The interface now names ``link_cpl_ready`` as the one output that
       changes between edges, only when ``rst_n`` falls, and asks the link
       layer to treat it as asynchronous while ``rst_n`` is low or to share
       the block's reset. The gate stands at the top, so the ready register
       keeps its name and its crossing entry.
     - testbench (release 1.5): ``link_cpl_ready`` low 10 ps after every
       fall of ``rst_n`` and while it stays low, and no completion taken at
       F; interface, Resets
   * - R5-3
     - The testbench holds ``rst_n`` at 0 from time 0, so in simulation the
       clear never sees a falling edge and the reset registers keep their
       random values until the first ``clk`` edge, while in silicon the
       clear acts on the level. With ``rst_partition`` random at 0, both
       store enables could be 1 at the first edge: 9 of 960 random starts
       (seeds 41 to 1000) stopped on the memory model's check at 526 ps.
       The survey's 0 of 64 rested partly on the draw.
     - moderate (simulation only)
     - Release 1.5's testbench starts ``rst_n`` high and drives it low
       0.1 ns later, before the first edge, so the clear acts as it does in
       silicon. The nine stopping seeds then give no collision. The gap is
       not closed for every start: when the synchronizer's output starts at
       0, the set pins of ``rst_partition`` and ``rst_core`` see no edge, and
       those registers keep their random value up to the first ``clk`` edge,
       as the test engineer found. No start of the surveys below stopped on
       it, and it cannot happen in silicon, where the set acts on the level.
     - ``make survey-random-start`` (64 starts of the RTL) and the random
       starts of both final netlists (``make sim-netlist-random-start``)
       with the changed bench; the sign-off's gate-level runs
   * - R5-4
     - If ``rst_n`` falls within a register's setup time before F, bits of
       one register can take the reset at F while others take their next
       value. The dispatch credits could then read 255, and a
       ``TRACKER_OCCUPANCY`` read at F+1 (which the register port can still
       start) would return 129, where the new interface text promised 0.
     - minor
     - The interface's reset section now holds its rules only when
       ``rst_n`` falls outside that window, and leaves the state after F
       and a read at F+1 unspecified otherwise.
     - interface, Resets (text)
   * - R5-5
     - A runt on ``rst_n``, too short for the clear pins, can leave the
       synchronizer's output undecided and set ``rst_core`` without
       ``rst_partition``, which resets the top without the partitions. The
       draft specification invited short pulses by deriving only the clear
       pins' need.
     - minor
     - The specification requires a pin free of runts and keeps the minimum
       of 4 ``clk`` edges as the rule.
     - specification, Resets (text)
   * - R5-6
     - Text out of step with the patch: the edges over which ``rst_core``
       and ``rst_partition`` stay high, the rule that every register has a
       synchronous reset, the rule that every register is on a chain, the
       tester holding ``rst_n`` through a shift (cited but not stated), the
       comment of release 1.5's cell settings. The path from the
       partition's ``rst`` to the store enables carries about 117 ps of hold
       buffers (its minimum input delay is 0 against the macros' 50 ps of
       hold) and kept +49.0 ps at SS on the partition's flow reports, close
       to the worst path.
     - minor
     - Texts corrected; the interface's test ports section now states the
       tester's rule. The partition's locked constraints keep their comment
       that ``rst`` takes the ports' budget, which still holds for the
       enables' path. The enable path's margin is reported in run X.
     - specification and interface (text); partition sign-off (run X)

The reviewer also found sound: the release edges in functional and test
mode, traced in simulation (the core leaves reset at E4 and E2, a 0.2 ns
pulse between edges gives a full reset), the recovery and removal of the set
pins on the cached layout, the absence of glitches at the AND gates and the
``test_mode`` gate, that the store and queue enables open only after their
registers have been cleared, the ports' behaviour at F, the register port's
start and ``core_reset_seen`` behind their synchronizer, the ``STATUS`` overlap
rule, scan with four registers off the chains, the twelve testbench runs and
the survey of 64 starts.

Release 1.6 (the ingress-busy bit as a metal-only ECO) had a review of its
own once the RTL patch and the mapping were made. A reviewer who had no part
in it got the requirements, the interface's register port, ingress busy,
tracker occupancy, drain and reset sections, the specification's Release 1.4
to 1.6 sections, the RTL patch, the ECO's mapping and path reports, its
script and sign-off configuration, and both routed DEFs, and hunted faults
that it could show with a failing case. It found none in the function, the
mapping, the routing or the frozen layers. The rows E2-1 to E2-3 are its
findings, all in the text.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E2-1
     - The interface said that with a flit sampled at edge e into an empty
       block a read of ``STATUS`` at e+1 or later returns 1. A remote flit
       whose bank has a free entry is counted at e+3, so a read at e+4
       returns 0. The reviewer's simulation of the ingress and decoder RTL
       showed 0 at e, 1 at e+1 to e+3 and 0 from e+4, and for a local flit
       with a bounce credit already counted 1 at e+1 to e+4 and 0 at e+5.
     - minor
     - The interface gives the bit's edges for both cases, and says that it
       stays 1 until the request is counted or its bounce is sampled.
     - ``test=busy_stages`` and ``test=busy_edges``: ``STATUS`` read at each
       edge of a remote and a local request's way through I0 to I3
   * - E2-2
     - The specification said that four gate levels lie between the
       registers and ``read_hold[1]``. From ``u_ingress.in_valid`` and the
       buffer's count the path passes g4, g8, g5, g6 and g7, five levels.
       Four held for release 1.4's worked fix, which had no g8.
     - minor
     - Text corrected: three levels from the address bits, four from g3 and
       the decoder's registers, five from I0 and I1. Timing is not affected.
     - the ECO stage's path report: +555.2 ps of setup at SS through g4 and
       g8 (run Y1)
   * - E2-3
     - The specification first counted c14 among the clusters that still
       hold every kind, then among those no longer complete. Only
       ``spare_c14_or2_0`` is used there, so c14 keeps one OR2x2 and every
       other kind.
     - minor
     - Text corrected: c14 holds every kind but not the whole mix, and the
       reach of 33.7 um counts only clusters with the whole mix.
     - the spare check of the ECO's top (run Y2), which lists the used
       spares by cluster

The reviewer also found sound, by simulation of the ingress and decoder RTL,
the drain with ``STATUS`` read first for a request in each of I0 to I3 on
its way to a bounce and to a dispatch, and the race in the other order that
the interface states. It traced the rule of edge A in the RTL and the
netlist, and reasoned from the RTL (without simulating) the bit through each
reset and the ignored writes. It checked the polarity of every QN that the
mapping reads by comparing each register's D logic in the final netlist with
the RTL's next value, and matched the whole D logic of ``read_hold[1]``
against the RTL's bit 1 on 60,000 random vectors and the eight gates alone
over all of their 20 inputs, with no mismatch. On the DEFs it found the
cells, pins, vias and supply nets byte-identical to release 1.5's, exactly
34 nets changed, none of them with a wire on M1 or a shape on V5 or above,
and no short or spacing fault against the supply shapes on M1 to M5 (end of
line and cut rules not checked). It noted that the ECO's path report covers
the new bit's paths only, and that the other loads of the 20 rerouted nets,
scan hops included, are timed by the stage's whole-design check in
functional mode and by the sign-off in both modes.

Release 1.7 (the register port's accesses at the start of a core reset) had
a review of its own once the RTL patch and the texts were written. A
reviewer who had no part in it got the requirements, the interface's
register port and reset sections, the specification's Release 1.5 and 1.7
sections and the RTL before and after the patch, and hunted faults that it
could show with a failing case. It simulated directed benches of the reset
control, the register port and the home map on the RTL of releases 1.0, 1.6
and 1.7. Rows E3-1 to E3-5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E3-1
     - Software writes ``CONTROL`` with ``INGRESS_ENABLE`` = 1 during traffic,
       and an unplanned core reset begins so that the write's edge A is
       F+1. The write is made again at E7, the mesh stop samples an ingress
       credit at E9, and new requests enter while completions of the
       forgotten requests can still arrive, before software has seen
       ``cfg_ack`` or ``STATUS.CORE_RESET``. Release 1.6 lost that write,
       but already made one requested a few edges later in the same way.
     - serious
     - Not changed in the RTL: the mend keeps the rule that an access met
       by the core reset is made once the core has left reset. The
       interface states the case and what software must do (check
       ``STATUS.CORE_RESET`` after such a write). Open as a decision on the
       rule: a replay that leaves ``INGRESS_ENABLE`` at 0 would close it.
     - the reviewer's directed simulation; the bench's write of
       ``CONTROL`` at A = F+1 (run ``regport_core_reset``)
   * - E3-2
     - The specification said that releases 1.0 to 1.4 are not affected.
       There the start reads ``rst_core``, which rises just after F+3, so
       an access that starts at F+3 is made at F+4 with ``rst_core`` set,
       acknowledged and lost (simulated on release 1.0's RTL).
     - minor
     - Texts corrected: the interface's Earlier releases lists the fault of
       releases 1.0 to 1.4, which are not changed.
     - the reviewer's directed simulation
   * - E3-3
     - With ``rst_n`` falling within a setup time before F, the register
       port's copy of the reset can take it at F, so an access at F is made
       again after the reset, where the interface said it is made before.
     - minor
     - Interface: an access at F is made before the reset or made again
       after it.
     - text
   * - E3-4
     - In ``test_mode`` the core leaves reset at E2, so the access is made
       again at E5, not E7.
     - minor
     - Interface (test ports) and specification state E5.
     - the reviewer's directed simulation
   * - E3-5
     - Four texts were untrue of the RTL: a read at A = F in releases 1.5
       and 1.6 returns the state before the reset, not after; a home-map
       access of release 1.6 started at F+1 is acknowledged; a home-map
       write of release 1.7 reaches the macro at F to F+2 as well as after
       the reset; and a home-map access made again has its access edge at
       E8, with the macro's access at E7.
     - minor
     - Texts corrected in the interface's Core reset and Earlier releases
       sections.
     - text

The reviewer also found sound, by simulation: register writes and reads
and home-map writes and reads with A from F-2 to F+2 end as the interface's
table says, and the check at A+2 always shows ``rst_core`` as sampled at A;
a core reset of the minimum length and a second core reset at each edge
from E3 to E8; no hang; a register-port reset alone and with a core reset,
falling at each edge from A-4 to A+14; ``cfg_rdata`` steady while
``cfg_ack`` is high; ``STATUS`` write-1-to-clear, ``DROP_COUNT``,
``core_reset_seen`` and the rule of edge A for ``TRACKER_OCCUPANCY`` and
``STATUS``. It confirmed that the egress pick needs no mend (it can pick at
F only, and everything that it loads is cleared at F), and that no other
handshake reads a synchronized copy of the core reset.

Checked and found sound in the first review: the A1, A2 and T1 bypass and the
three release rules, at most one live tail per tag, the six-cycle completion
latency with the bank mux inside it, the SRAM read and write cycles with the
10% derate, the outline arithmetic, pin counts against the edges, M6 capacity
over the inner partitions, the 2% and 1% IR split, and the macro areas.
