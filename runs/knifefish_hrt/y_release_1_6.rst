Y: release 1.6, the ingress-busy bit in metal
=============================================

Release 1.6 adds ``STATUS.INGRESS_BUSY`` on release 1.5's routed top from its
spare gates, as a fix after tapeout would be made (Knifefish-HRT
specification, Release 1.6). Runs Y1 and Y2 are the trials in the main
build, on release 1.5's databases of run X8, four threads a stage. Run Y is
one ``make -j3 signoff`` of a clean checkout of the release commit.

Y1: the ECO stage
-----------------

The bit was mapped again on release 1.5's netlist, where the register port
stands elsewhere than in release 1.3's and ``u_regport.read_hold[1]`` loads
through an OAI22 gate (``_16777_``). Covering I2 and the bounce register
takes one gate more than release 1.4's worked fix, an AND3x1 (g8) after the
AND5x1 of the mesh input register and the buffer's count. Each gate took a
free spare from the cluster nearest its pins: five from c11 beside the
command registers, two from c16 beside the ingress and decoder registers,
and the OR2x2 into ``read_hold[1]/D`` from c14. The stage report
(``reports/eco.mapping.rpt``):

.. code-block:: text

   g4 AND5x1_ASAP7_75t_L spare_c16_and5_0 c16 (274.66, 71.76) {A u_ingress.in_valid/QN _05809_ 8.1} ... load 1.3
   g8 AND3x1_ASAP7_75t_L spare_c16_and3_0 c16 (274.66, 71.76) {A g4 1.3} {B u_decode.i2_valid/QN 16.0} {C u_decode.mesh_bnc_valid/QN 8.3} load 37.1
   g7 OR2x2_ASAP7_75t_L spare_c14_or2_0 c14 (241.75, 66.58) {A g6 56.4} {B _16777_/Y _09186_ 7.2} load 8.2
   touched nets 34

The routing took three trials, each a full run of the stage (about 20 s):

.. list-table::
   :header-rows: 1

   * - trial
     - other nets held
     - nets whose wiring changed
     - cause
   * - 1
     - none (``dont_touch`` on every other net in a second try, which
       changed nothing)
     - 36: the 34 of the fix and two neighbours beside c14
     - the router moves neighbours to make way
   * - 2
     - the 10,666 nets within 10 um of the fix, as special wiring
     - 70: the fix's 34 and 36 nets far from the window
     - the router also shifts wires elsewhere, near ports and in the east
       channel
   * - 3
     - every routed net but the fix's 34 (17,900 nets, 478,945 shapes)
     - 34
     - none; the held wires go back unchanged

Trial 3 is the stage as committed. The router left no violation with the
held wires in place (0 from its check of the rules, 0 wiring faults), and
no cell moved, changed, appeared or went. The fix's wires lie on M2 to M5,
with V1 into the spares' pins, and nothing of theirs is on V5 or above. The
first version called three of the layout tool's own commands (a per-net
layer range, a marker mender and a wiring check). The committed stage uses
OpenROAD's layer setting with every other net held, and the tool's options
go through the layout hooks. The result was the same 34 nets, with the
paths through g4 to g6 0.5 ps better.

The new bit's paths on the stage's extraction:

.. code-block:: text

   gate  spare                    setup SS    hold FF
   g1    spare_c11_and4_0            619.1       84.7
   g4    spare_c16_and5_0            555.2      138.3
   g7    spare_c14_or2_0             200.6       57.9
   g6    spare_c11_and3_0            555.2       80.0
   worst: setup 200.6 ps at SS, hold 57.9 ps at FF

The worst figure through g7 is release 1.5's own read path of
``read_hold[1]`` (from ``command_addr[9]`` through the range registers' read
multiplexer), which now also passes the OR2x2 (41.8 ps). Every path of the
new term keeps at least +555.2 ps at SS.

Y2: sign-off and own checks in the main build
---------------------------------------------

A sign-off of ``knifefish_hrt_eco2`` without the function checks passed every
check that it ran (22), with ``frozen`` at 15 of 15 items and the goals of 0
cells added, removed, moved and resized and 34 nets rerouted met. Setup
+62.0 ps and hold +6.1 ps, as release 1.5's top. The bench's goals could not
be judged without the bench. The function checks then failed at once on the
design list: the sign-off takes twelve runs at most, and the list had
seventeen. The five new checks now run inside five of the twelve runs (run
Y).

The own checks on the ECO's top passed: flat timing at 1,052 ps (setup
+56.5 ps at SS, hold +8.1 ps at FF, 30,939 of 30,939 registers timed in both
modes) and under the 850 MHz constraints (+180.5 ps, +8.1 ps); the census
(16,886 instances with the eight used spares as logic, 380 hold buffers, 82
on scan paths, 4 registers off the chains); the netlist targets; the scan
shift through all 40 chains; the equivalence of the final netlist with the
patched RTL; the spare check with the used spares listed and its bad case;
the ten hand-made mutants of the change, all killed; and the 16 random
starts of the final netlists. The floorplan check failed at first on the
final DEF, since it counted fill as cells (100% utilization). It now leaves
fill out, as a placed layout has none: 44.7%. ``make handoff-1.6`` built and
read back 30 files, and the top's abstract equals release 1.3's in all 572
pins. The hand-offs of releases 1.0 to 1.5 still build on the same build.

The spare check of the ECO's top lists the used spares and each kind's
reach:

.. code-block:: text

   spare check: in use in cluster 11: spare_c11_and3_0, spare_c11_and4_0, spare_c11_and4_1, spare_c11_nor2_0, spare_c11_or4_0
   spare check: in use in cluster 14: spare_c14_or2_0
   spare check: in use in cluster 16: spare_c16_and3_0, spare_c16_and5_0
   spare check: AND3x1_ASAP7_75t_L      21 free, farthest standard cell 35.6 um from one
   spare check: AND5x1_ASAP7_75t_L      22 free, farthest standard cell 35.3 um from one
   spare check: farthest of 16879 standard cells from a complete cluster 33.7 um

Y: the release run
------------------

Run Y is one ``make -j3 signoff`` of a clean checkout of commit 93290c2,
with an empty build and an empty HOME. Its five layouts had been built in
the same build eight minutes earlier by a ``make`` of their route targets at
the commit before (which differs only in the test patch, no input of a
layout), and the make found them current by their content. All five
databases equal the main build's, byte for byte.

.. code-block:: text

   SIGNOFF PASS hrt_tracker_950_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_950_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       15 of 15 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   figures: ... power_mw=93.356 setup_slack_ns=0.062033 hold_slack_ns=0.006073 timed_endpoints=25446

The sign-off's draw of mutants on release 1.6's sources left four
survivors that the bar allows, all in the partition's RTL and of kinds that
earlier runs answered: 2, 99 and 100, an entry's ``issued`` bit reset to 1
(no output sees a free entry's ``issued``, ``make survivor-issued-reset``,
run X7), and 8, the inverted tag-gate clock (run R5). Release 1.5's sign-off
proved 100 equivalent, and this one let it survive.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run X)
     - release 1.6 (run Y)
   * - top sign-off setup at SS, hold at FF
     - +62.0 ps, +6.1 ps
     - +62.0 ps, +6.1 ps
   * - flat setup at SS ``func``; hold at FF, both modes; registers timed
     - +56.5 ps; +8.2 ps; 30,939 of 30,939
     - +56.5 ps; +8.1 ps; 30,939 of 30,939
   * - flat under the 850 MHz constraints, setup; hold
     - +180.5 ps; +8.2 ps
     - +180.5 ps; +8.1 ps
   * - the new bit's paths (stage's extraction), setup at SS; hold at FF
     - none
     - +555.2 ps; +57.9 ps (the OR2x2 adds 41.8 ps to release 1.5's read
       path, which keeps +200.6 ps)
   * - instances of the top by kind (census)
     - 16,878, 380 hold (82 on scan), 4 off the chains; 483 spares
     - 16,886 with the 8 used spares as logic, 380 hold (82), 4 off the
       chains; 475 spares
   * - cells added, removed, moved, resized; nets rerouted
     - none (a new layout)
     - 0, 0, 0, 0; 34 (bound 34)
   * - spares of the top free; farthest cell from a complete cluster
     - 414 gates and flops; 25.2 um
     - 406; 33.7 um (35.6 um from a free AND3x1)
   * - wire of the top
     - 279,661 um
     - 279,982 um
   * - power of the sustained workload at TT
     - 93.36 mW
     - 93.36 mW
   * - static IR drop of the top, VDD and VSS
     - 0.91%, 1.77%
     - 0.91%, 1.77%
   * - workload: requests and completions a cycle, longest latency
     - 1.0, 0.9993, 6 cycles
     - 1.0, 0.9993, 6 cycles

The own checks of release 1.5 passed inside the make with run X8's figures,
and so did release 1.6's (table above; scan through 40 chains, equivalence,
floorplan, the seventeen runs in four states, random starts 16 of 16 on the
final netlists, the stale-patch test, and the ten mutants of the change,
all killed), but for its last. Release 1.5's reset mutants on the new
sources build the bench for each mutant, and under the load of the release
check beside them a build of the mutants of the change had taken about
fifteen minutes, so that check had only just started when this record was
written. ``make handoff-1.6``
built and read back 30 files on run Y's build (the abstract equal to
release 1.3's in all 572 pins, 8 of 483 spares marked in use).
``signoff run --release`` of ``knifefish_hrt_eco2`` ran on the same build
once the recorded sign-off had passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3671 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS knifefish_hrt_eco2: 31 passed; not applicable: antenna, rebuilt, faults
