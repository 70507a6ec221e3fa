Runs
====

One row per run that decided something, failed ones too. The record of each
is in the folder of its level. Timing is at SS with 5% OCV and 35 ps setup
uncertainty for setup, and at FF for hold once the clock tree is built
(before that, ideal clocks at SS). "Markers" are the router checker's, and
"overflow" counts global-route gcell edges over the cut capacity.

.. list-table::
   :header-rows: 1
   :widths: 6 12 26 10 9 6 9 8 7 17

   * - run
     - level
     - change
     - stage reached
     - setup WNS (ps)
     - TNS
     - hold WNS (ps)
     - overflow
     - markers
     - area
   * - P1
     - partition
     - first synthesis, 27,931 cells
     - placement
     - +96.6
     - 0
     - +19.0
     -
     -
     - core 118.75 x 74.52 um, 57.3%
   * - P2
     - partition
     - tag clock gate per entry, 20,998 cells; sizes 96, 112, 128
     - synthesis
     -
     -
     -
     -
     -
     - 3,881 um2 of cells
   * - P3
     - partition
     - floorplan from P2, ports by the top's halves
     - placement
     - +148.2
     - 0
     - +17.5
     -
     -
     - core 99.36 x 80.46 um, 57.7%
   * - P4
     - partition
     - scan chains stitched (8 of 778 to 779)
     - placement
     - +136.0
     - 0
     - +17.5
     -
     -
     - 55.2%
   * - T1
     - top
     - first placement with the partition's placed view
     - floorplan (failed)
     -
     -
     -
     -
     -
     - 516.1 x 85.9 um core
   * - T2
     - top
     - partitions stitched, scan_out timed; own chains stitched
     - placement
     - +70.2
     - 0
     - +20.1
     -
     -
     - 39.8%
   * - R1
     - partition
     - first clock tree and route; memories left on the tree
     - GDS
     - +63.0
     - 0
     - +9.9
     - 4 to 13
     - 1
     - 58.6% with memories
   * - R2
     - partition
     - tree slew aim 55 ps; first whole sign-off
     - sign-off
     - +81.2 (sign-off)
     - 0
     - +11.0
     - 9
     - 1
     - 56.0% before filler
   * - R3
     - partition
     - per-half starvation guard in the RTL
     - sign-off
     - +54.7 (sign-off)
     - 0
     - +10.9
     - 1
     - 1
     -
   * - R4
     - partition
     - memories one M4 pitch further apart; invariants out of the RTL
     - SIGNOFF PASS
     - +127.1 (sign-off)
     - 0
     - +10.9
     -
     - 0
     - 58.7%
   * - T3
     - top
     - routed partition views, clock tree, route, ECO in shift then func
     - sign-off (FAIL)
     - +80.5 (sign-off)
     - 0
     - +11.9
     - 10
     - 0
     - 85.5% with macros
   * - T4a
     - top
     - grid joined strap to strap, crosstalk cure off, chain 7 on cfg_clk,
       reset bypass listed
     - sign-off (FAIL: slew, IR)
     - +61.1 (sign-off)
     - 0
     - +12.2
     - 0
     - 0
     - 3,528 um2 of cells
   * - T4b
     - top
     - wide M6 pairs at the partitions' and memories' middle, no rows along
       the partitions
     - sign-off, layout checks (FAIL: IR, slew)
     -
     - 0
     -
     - 0
     - 0
     -
   * - T4c
     - top
     - M7 every 5.4 um over the partitions, M7 pair over each memory, test
       controls let go for repair
     - sign-off, layout checks (FAIL: IR on VSS)
     -
     - 0
     -
     - 0
     - 0
     -
   * - T5
     - top
     - M8 and M9 2.0 um every 6 um, dense M5 and M6 over the memories
     - sign-off (FAIL: three port buffers)
     - +78.6 (sign-off)
     - 0
     - +12.3
     - 0
     - 0
     - 3,517 um2 of cells
   * - R5
     - partition
     - issue-order checks in both testbenches
     - mutants 30 of 30, 20 of 20
     -
     -
     -
     -
     -
     -
   * - R6, T6
     - both
     - ``make signoff`` from a clean checkout of commit ed501ff, port buffers
       kept
     - SIGNOFF PASS at both levels, recorded
     - +127.1 (partition), +54.0 (top), flat +40.1
     - 0
     - +10.9 (partition), +12.7 (top), flat +11.5
     - 0
     - 0
     - top 3,602 um2 of cells
   * - E1a to E1c
     - top, ECO
     - ECO stage trials on T6: new cells at the mean of their pins; on the
       nearest swept place; on the swept place that read the same nets
     - route (FAIL, FAIL); extraction (FAIL: setup)
     - E1c -43.0
     -
     - E1c +12.7
     -
     - 15,783; 5,980; 0
     - 947 cells copied
   * - E1d to E1e
     - top, ECO
     - second repair round on extracted wires, with a 60 ps first margin;
       15 ps and one free site beside each new cell
     - route (FAIL, FAIL)
     -
     -
     -
     -
     - 1,892; 1,515
     -
   * - E1f
     - top, ECO
     - means taken again after the vote
     - equivalence (FAIL at ``cfg_rdata[11]``)
     - +10.8 (flow), +31.3 (sign-off)
     - 0
     - +12.7
     -
     - 0
     - 978 cells added, 883 removed
   * - E1g
     - top, ECO
     - twins only where the routed netlist keeps their structure
     - sign-off of the ECO (FAIL: slew, five pins at 347 ps)
     - +13.1 (flow)
     - 0
     - +12.7
     -
     - 0
     - 992 added, 893 removed
   * - R7, T7, E1
     - all three
     - ``make signoff`` from a clean checkout of release 1.1's commit; the
       ECO's second round repairs slew
     - SIGNOFF PASS at all three, recorded
     - top after the ECO +34.8 ps (sign-off), flat +13.3 ps
     - 0
     - +12.7 ps, flat +11.5 ps
     -
     - 0
     - 994 added, 893 removed; top 3,613 um2 of cells
   * - C1
     - top (release 1.1)
     - cause analysis of the hold and repair buffers on E1's database
     - analysis
     - +13.3 (flow)
     - 0
     - +12.7
     -
     - 0
     - 20,129 instances; 3,176 hold and 2,596 repair buffers
   * - I2p
     - top, second implementation
     - placement that keeps none of the placer's early buffers
     - placement
     - +1.4 (ideal clocks)
     - 0
     - +8.5
     -
     -
     - 15,195 instances; 1,706 repair buffers
   * - I2a
     - top, second implementation
     - chains stitched again by clock branch after the tree; hold repair at
       2/2/1 ps that pads no end meeting it, delay cells; setup margins
       20/15 ps
     - routed (flat setup under +40 ps)
     - +26.3 (flow), flat +34.2
     - 0
     - +5.0, flat +5.0
     -
     - 0
     - 16,559 instances; 279 hold buffers, 18 on scan
   * - I2b
     - top, second implementation
     - setup margins 40/30 ps
     - routed; sign-off of the configuration alone (FAIL: levels and record,
       the partition's run and the recorded row missing; 29 other checks
       passed)
     - +67.5 (flow), +76.3 (sign-off), flat +68.6
     - 0
     - +3.0 (flow), +2.0 (sign-off), flat +3.0
     - 1 (the global route's final report; released top: 4)
     - 0
     - 16,552 instances; 279 hold buffers, 18 on scan; 3,382 um2 of cells
   * - I2
     - all four
     - ``make signoff`` from a clean checkout of release 1.2's commit
       (a469c50)
     - SIGNOFF PASS at all four, recorded
     - second implementation +76.3 ps (sign-off), flat +68.6 ps
     - 0
     - +2.0 ps (sign-off), flat +3.0 ps
     - 1 (the global route's final report)
     - 0
     - 16,552 instances; top 3,382 um2 of cells; 86.84 mW
   * - S0
     - both (release 1.2)
     - release 1.2's routed levels timed at 1,052 ps
     - analysis
     - partition +6.1, top -56.5, flat -55.4
     - -411.4 (top)
     -
     -
     -
     - 8 failing ends, all the range compare into the ingress buffer
   * - S1
     - both, 950 MHz
     - both levels synthesized at 1,052 ps; release 1.2's top scripts
     - routed; the partition's sign-off passed but for its record row,
       the top's failed (equiv, rtl, gatesim: two ``read_hold`` registers)
     - partition +67.1, top +56.2 (flow), flat +63.9
     - 0
     - +10.3, +3.0 (flow), flat +3.1
     -
     - 0
     - top 16,773 instances, 135 hold buffers
   * - S2
     - top, 950 MHz
     - the tree builder's useful skew at 30 ps
     - routed
     - as S1
     - 0
     - as S1
     -
     - 0
     - as S1
   * - S3
     - top, 950 MHz
     - range registers' gates moved all at once; chains with the new walk;
       the re-stitch fixed
     - routed
     - +53.6 (flow; range compare's clocks -87.1 ps)
     - 0
     - +2.2 (flow)
     -
     - 0
     - chains 2,611 to 3,402 um
   * - S4
     - top, 950 MHz
     - leaf clusters of 12 and 8 um
     - clock tree
     - +57.9 and +70.2 (tree stage)
     - 0
     - +1.3 and +2.3
     -
     -
     - 575 and 1,013 more buffers; chains 2,393 to 3,148 um
   * - S5
     - top, 950 MHz
     - chains in placement order
     - clock tree
     - +5.8 (tree stage)
     - 0
     - +1.9
     -
     -
     - chains 1,827 to 2,470 um; 290 hold buffers on scan paths
   * - S6
     - top, 950 MHz
     - gates moved one at a time, two at most to a net
     - routed; sign-off FAIL (hold 0.6 ps at FF into the home map)
     - +46.8 (flow), flat +47.1
     - 0
     - +2.7 (flow), -0.6 (sign-off)
     -
     - 0
     - 16,792 instances, 171 hold buffers
   * - S7
     - top, 950 MHz
     - the ECO holds every end to 4 ps of hold
     - routed; SIGNOFF PASS of both levels
     - +46.8 (flow), +57.7 (sign-off), flat +47.1
     - 0
     - +4.1 (flow), +1.8 (sign-off), flat +4.2
     -
     - 0
     - 16,802 instances, 181 hold buffers, 28 on scan
   * - S8
     - top, 950 MHz
     - the gates in three rounds
     - routed
     - +53.8 (flow; range compare +53.8)
     - 0
     - +4.2 (flow)
     -
     - 0
     - not kept
   * - S
     - all six
     - ``make signoff`` from a clean checkout of e609609, release 1.3's
       code but for a CI prerequisite
     - SIGNOFF PASS at all six, recorded
     - 950 MHz: partition +68.6, top +57.7 (sign-off), flat +47.1
     - 0
     - 950 MHz: +10.3, +1.8 (sign-off), flat +4.2
     -
     - 0
     - top 16,802 instances, 3,402 um2 of cells; 92.39 mW
   * - U1
     - partition, release 1.4
     - 16 spare clusters, tie nets named after their cells
     - routed, sign-off
     - +50.5 (flow)
     - 0
     - +10.1 (flow)
     -
     - 0
     - 336 spares, 1.40%; ten sign-off checks without a netlist
   * - U2
     - partition, release 1.4
     - tie nets renamed
     - routed, sign-off
     - +55.8 (sign-off)
     - 0
     - +10.2 (sign-off)
     -
     - 0
     - gate-level runs fail from one random start (R4-11)
   * - U3
     - top, release 1.4
     - 21 clusters, flops in the end margins
     - routed
     - +73.4 (flow)
     - 0
     - +4.8 (flow)
     -
     - 0
     - margin flops legalized 104 um away
   * - U4
     - both, release 1.4
     - gate-only margin clusters, two clusters beside the compares
     - routed, sign-off
     - partition +55.8, top +89.4 (sign-off)
     - 0
     - partition +10.2, top +2.4 (sign-off)
     -
     - 0
     - top 17,045 instances and 454 spares; 93.24 mW
   * - U5
     - both, release 1.4
     - routed levels timed with the released 850 MHz constraints
     - timed
     - partition +105.2, top +194.6 (SS, each level alone)
     - 0
     -
     -
     -
     -
   * - U6
     - top, release 1.4
     - the three worked fixes made in memory on the routed top and timed
     - timed
     - through each fix: busy +176.6, compares +60.2, credit +381.3
     -
     -
     -
     -
     -
   * - U
     - all eight
     - ``make signoff`` from a clean checkout of a62d0e1, release 1.4's code
       but for the recipe of ``make handoff-1.4``
     - SIGNOFF PASS at the six of releases 1.0 to 1.3, OPEN at release
       1.4's two, recorded
     - 1.4: partition +55.8, top +89.4 (sign-off), flat +63.5
     - 0
     - 1.4: +10.2, +2.4 (sign-off), flat +1.1
     -
     - 0
     - top 17,045 instances and 454 spares; 93.24 mW
   * - V1
     - top, release 1.4
     - end margins 0.54 um wider, middle region 1.08 um narrower, margin
       clusters with the whole mix
     - routed, sign-off (not recorded)
     - +66.3 (sign-off)
     - 0
     - +1.1 (sign-off)
     -
     - 0
     - 462 spares, every cell within 24.9 um of a complete cluster
   * - V2
     - top, release 1.4
     - V1 timed with the 850 MHz constraints, and the worked fixes on it
     - timed
     - top +142.2 (850 MHz, alone), flat +151.6; through each fix: busy
       +193.9, compares +2.8, credit +394.8
     -
     - flat +3.3
     -
     -
     -
   * - V
     - all eight
     - ``make signoff`` from a clean checkout of 418adc3, release 1.4's commit
     - SIGNOFF PASS at the six of releases 1.0 to 1.3, OPEN at release
       1.4's two, recorded
     - 1.4: partition +55.8, top +66.3 (sign-off), flat +58.6
     - 0
     - 1.4: +10.2, +1.1 (sign-off), flat +3.3
     -
     - 0
     - top 17,023 instances and 462 spares; 93.14 mW
   * - W1
     - top, release 1.4
     - the limit compare's fix in a second mapping (the OR behind the
       compare's gate), and the load of ``line[0]``'s nets
     - timed
     - through the compare's fix: +2.8 in both mappings (first: the shared
       net's load, 13.6 to 29.1 fF; second: the farthest OR, 29.7 um)
     -
     -
     -
     -
     -
   * - W2
     - RTL of releases 1.1 to 1.4
     - 64 random starts with every assertion kept, and a candidate fix of
       R4-11 in a copy
     - simulated
     -
     -
     -
     -
     -
     - 5 of 64 starts stop on the store's check; 0 of 64 with both parts of
       the candidate
   * - W3
     - both, release 1.4 with the candidate of R4-11 (a separate clone)
     - both patches applied to the RTL; for the top, the flop with an
       asynchronous set allowed and passed by the scan swap
     - routed, sign-off (not recorded)
     - partition +60.3, top +68.0 (sign-off)
     - 0
     - partition +0.7, top +1.4 (sign-off)
     -
     - 0
     - every gate-level run passes at both levels; FAIL only on the locked
       RTL, the stale pending row, the new reset's crossing entries and the
       recorded figures
   * - X1
     - both, release 1.5
     - first layout with the reset fix; the ready gate in the return module
     - routed, partition sign-off
     - partition +51.4 (sign-off), top +65.5 (flow)
     - 0
     - partition +10.8 (sign-off), top +4.1 (flow)
     -
     - 0
     - partition SIGNOFF FAIL only on the stale pending row (removed); limit fix +13.2 ps, second mapping -1.5 ps
   * - X2
     - top
     - two more spare clusters beside the compares
     - routed
     - +15.0 (flow; -17.6 estimated, the reset pin through two hold buffers)
     - 0
     - +10.2
     -
     - 0
     - limit fix +74.1 ps; spares 3.03%, over 3%
   * - X3
     - top
     - shift-mode removal of the synchronizer clear lifted; no hold buffer on rst_n
     - routed, sign-off stopped
     - +85.7 (flow)
     - 0
     - +4.3 (flow)
     -
     - 0
     - crossings failed: three unlisted reset paths and one stale entry
   * - X4
     - top
     - ready gate at the top; one cluster less (483 spares, 2.94%); crossing entries
     - routed, sign-off stopped
     - +68.6 (flow)
     - 0
     - -1.2 (sign-off, home map write data at FF)
     -
     - 0
     - one crossing entry of the wrong scheme
   * - X5
     - top
     - review fixes: egress pick on its own reset copy; ready gate dropped for a trial; ECO hold floor 8 ps
     - routed, sign-off (not recorded)
     - +77.8 (sign-off)
     - 0
     - +5.1 (sign-off)
     -
     - 0
     - FAIL only on levels (stale partition report) and record
   * - X6
     - RTL and both levels, release 1.5
     - later bench, a check of the home map's pins bound into the RTL,
       twelve mutants of the reset fix; timing at 850 MHz; hand-off
     - simulated, timed
     - at the 850 MHz constraints: partition +101.2, top +179.4, flat +180.5
     - 0
     - flat +8.2 (850 MHz constraints, both modes)
     -
     -
     - 12 of 12 mutants killed (11 before the pin check); handoff-1.5 30
       files read back
   * - X
     - all eight
     - ``make signoff`` from a clean checkout of ae4a015, release 1.5's
       commit; release 1.5's own checks on a copy of that build
     - SIGNOFF PASS at all eight, recorded
     - 1.5: partition +51.4, top +62.0 (sign-off); flat +56.5
     - 0
     - 1.5: partition +10.8, top +6.1 (sign-off); flat +8.2
     -
     - 0
     - both 1.5 levels byte for byte as built from 9b0350e's sources; own
       checks passed
   * - X7
     - top and partition, release 1.5
     - the sign-off's surviving mutants: an entry's ``issued`` bit reset to
       1 (top 2 and 99), the picker's compare (partition 25)
     - proved, simulated
     -
     -
     -
     -
     -
     - no output the tracker reads can differ (proof); unit testbench's
       invariants stop it; 25 and 90 caught in X's whole sign-off
   * - X8
     - all eight
     - ``make -j3 signoff`` from a clean checkout of a04fef0 (ae4a015 with
       the make rules for a parallel run); every own check inside the make
     - SIGNOFF PASS at all eight, recorded; exit 0 after 199 minutes
     - as X
     - 0
     - as X
     -
     - 0
     - every level's databases as X's (tops' GDS apart from record dates);
       runs/signoff.csv unchanged; all own checks passed
   * - Y1
     - top
     - release 1.6's ECO on release 1.5's routed top: eight spares, 34 nets
       routed again; three trials of holding the other nets' wires
     - 6_final (ECO)
     - +55.4 (stage), new bit +555.2
     - 0
     - +8.1 (stage), new bit +57.9
     - 0
     - 0
     - cells as release 1.5; 36, 70 and 34 nets changed in the three trials
   * - Y2
     - top
     - sign-off without the function checks and own checks, main build
     - sign-off
     - +62.0
     - 0
     - +6.1
     -
     - 0
     - 22 checks passed; the design list's 17 runs refused (at most 12)
   * - Y
     - current three
     - ``make -j3 signoff`` from a clean checkout of 93290c2 (release 1.5's
       partition and top, release 1.6's ECO)
     - SIGNOFF PASS at all three, recorded
     - +62.0 (release 1.6's top)
     - 0
     - +6.1
     -
     - 0
     - databases as the main build's; 34 nets rerouted; own checks of
       releases 1.5 and 1.6 passed
   * - Z1
     - top (RTL)
     - release 1.7's mend of the register port, its bench run and mutants
     - simulation
     -
     -
     -
     -
     -
     - the new run fails on release 1.6 and passes on 1.7; 4 of 4 mutants
       killed
   * - Z2
     - top
     - release 1.5's top flow on release 1.7's sources, main build
     - 6_final
     - +38.3 (stage)
     - 0
     - +8.2 (stage)
     -
     - 0
     - sign-off without ``--record``: 30 checks passed
   * - Z3
     - current two
     - ``make -j3 signoff`` from a clean checkout of 469d57a
     - SIGNOFF PASS at both, stopped in the own checks
     - +46.8 (top)
     - 0
     - +5.9
     -
     - 0
     - worked-fix trial: limit -27.0 ps, limit_out -33.0 ps
   * - Z4
     - top
     - the layout held to the fix's room (range compares at the period less
       90 ps), main build
     - 6_final
     - +38.0 (stage)
     - 0
     - +8.1 (stage)
     -
     - 0
     - worked-fix trial: limit +74.9 ps, limit_out +72.8 ps
   * - Z5
     - current two
     - ``make -j3 signoff`` from a clean checkout of bf083b4
     - stopped after 5 s
     -
     -
     -
     -
     -
     - two makes built the partition at once; fixed in 8be8915
   * - Z
     - current two
     - ``make -j3 signoff`` from a clean checkout of 8be8915; the top's
       sign-off and the bench's own checks again on the bench of 63578b2
     - SIGNOFF PASS at both, recorded
     - +42.8 (top)
     - 0
     - +6.05
     -
     - 0
     - own checks passed but reset mutant j, which survived on the bench
       of 8be8915 and is killed on that of 63578b2
   * - Z6
     - current two
     - ``make -j3 signoff`` from a clean checkout of 24b8321 (the sources
       of 63578b2), then ``signoff run --release`` of both
     - SIGNOFF PASS at both, recorded; release runs SIGNOFF PASS
     - +42.8 (top)
     - 0
     - +6.05
     -
     - 0
     - every own check passed, with 4 of 4, 12 of 12 and 10 of 10 mutants
       killed; databases as run Z's

Records
-------

* ``knifefish_hrt/z6_release_run_1_7.rst``: Z6, the release run of release
  1.7.
* ``knifefish_hrt/z_release_1_7.rst``: Z1 to Z5 and Z, release 1.7 (the
  register port's accesses at the start of a core reset).
* ``knifefish_hrt/y_release_1_6.rst``: Y1, Y2 and Y, release 1.6 (the
  ingress-busy bit made in metal on release 1.5's top).
* ``knifefish_hrt/x_release_1_5.rst``: X1 to X8 and X, release 1.5 (the reset
  fix), its design choice, trials, surviving mutants and sign-off.

* ``hrt_tracker/p1_first_synthesis.rst``: P1 and P2, the cell count and the
  choice of 128 entries.
* ``hrt_tracker/p3_placement.rst``: P3, the partition's size.
* ``hrt_tracker/r1_first_route.rst``, ``r2_routed_signoff.rst``,
  ``r3_starvation_guard.rst``: the routed partition and its sign-off.
* ``hrt_tracker/r4_signoff_pass.rst``: R4, the partition's SIGNOFF PASS.
* ``knifefish_hrt/t1_first_placement.rst``: T1 and T2.
* ``knifefish_hrt/t3_routed_top.rst``: T3, the routed top, its sign-off and
  the flat timing.
* ``knifefish_hrt/t4_power_grid.rst``: T4a to T5, the grid's DRC and IR drop,
  and the pins placed clear of the straps.
* ``knifefish_hrt/t4_constraints.rst``: the scan ports of chain 7 and the
  ECO's extraction faults.
* ``knifefish_hrt/t4_crossings.rst``: the crossing entries by mode and the
  reset bypass.
* ``knifefish_hrt/t4_buffers_and_hold.rst``: repair and hold buffers by kind
  and path, and the slew miss on the scan enable's tree.
* ``hrt_tracker/r5_mutants.rst``: R5, the issue pickers' survivors.
* ``knifefish_hrt/t6_signoff_pass.rst``: R6 and T6, SIGNOFF PASS at both
  levels from a clean checkout, and the release runs.
* ``knifefish_hrt/e1_occupancy_eco.rst``: E1a to E1g and E1, the ECO of
  release 1.1, and R7 and T7, the released levels rebuilt in the same run.
* ``knifefish_hrt/c1_buffer_causes.rst``: C1, why release 1.1's top holds its
  hold and repair buffers.
* ``knifefish_hrt/i2_second_implementation.rst``: I2p to I2b and I2, the
  second implementation of the top and the release run of release 1.2.
* ``knifefish_hrt/s0_release_1_2_at_950.rst``: S0, release 1.2 timed at
  1,052 ps, and the classes of path that the 950 MHz grade had to fix.
* ``knifefish_hrt/s1_speed_grade_trials.rst``: S1 to S8, the trials of the
  950 MHz grade.
* ``knifefish_hrt/s_release_1_3.rst``: S, the release run of release 1.3,
  with both grades side by side.
* ``knifefish_hrt/u1_spare_trials.rst``: U1 to U4, the trials of release
  1.4's spare cells.
* ``knifefish_hrt/u5_at_850_and_fixes.rst``: U5, release 1.4 under the
  850 MHz constraints, and U6, the worked fixes made on its routed top.
* ``knifefish_hrt/u_release_1_4.rst``: U, the release run of release 1.4's
  first cut, with releases 1.3 and 1.4 side by side.
* ``knifefish_hrt/v_release_1_4.rst``: V1 (the wider end margins), V2 (the
  850 MHz constraints and the worked fixes on it) and V, the release run of
  release 1.4, with release 1.3, the first cut and release 1.4 side by
  side.
* ``knifefish_hrt/w_release_1_4_studies.rst``: W1 (why the limit compare's
  fix keeps only +2.8 ps, and its second mapping), W2 (how often a random
  start trips the header store's check before the reset, and a candidate
  fix of review row R4-11 on a copy of the sources) and W3 (that candidate
  through the partition's layout and gate-level sign-off).

Pictures are in ``pictures/``.
