V1, V2 and V: release 1.4 with complete margin clusters
========================================================

Run U, the first release run of release 1.4, left the top's spare check
failing: the rows of the west and east end margins leave 0.918 um between
their end caps, no flop of the kit fits there, and the 99 cells of the
margins were 105 to 125 um from a complete cluster against the
specification's 30 um (review row R4-1). The partition is unchanged by
what follows; its databases and figures are run U's.

V1: wider end margins
---------------------

The outline and the pins are frozen against release 1.3, but the places
of the partitions are not: the sign-off's ``[frozen]`` table keeps ports,
pins, pin order and outline. The end margins are 2.16 um, and the
partitions' halo of 1.0 um leaves 21 sites of row. Widening both margins
to 2.70 um and taking the same width twice from the middle region keeps
the die's width (the sum of its parts is unchanged, 516.132 um after
rounding to the site), the channels at 10 um and the middle region's centre
line, so the middle region's M5 and M7 straps stay where they were and the
channels' straps move 0.54 um with their channels. The rows then run 31
sites in the west and 32 in the east, with 1.458 and 1.512 um between the
end caps, and an SDFHx1 (1.35 um) fits. The settings come from
``flow/knifefish_hrt_950_spares/floorplan_settings.tcl``, which every stage
of the top reads through the setup's new ``TOP_FLOORPLAN_SETTINGS`` hook;
the margin clusters hold the whole mix, one cell a row, and the sites in
the channels, in the gaps between the memories and at the middle region's
ends move with the partitions and memories.

What the stages showed:

* Floorplan and grid: the pins, put back from release 1.2's table, keep
  0.25 um from every strap (the grid stage's own check); the same 38
  warnings of vias removed between M4 and M5 as in run U4; floorplan
  check passed (channels 10.000 um, middle region 88.920 um between the
  partitions).
* Placement: 462 spares (eight more flops than run U4), the farthest cell
  24.9 um from a complete cluster; each margin cluster's two SDFHx1 were
  legalized in the margin beside their site (x = 0.108 and 514.674 um).
* Routed: flow setup at SS +57.3 ps (run U4 +76.5 ps), hold at FF +4.2 ps.
  The spare check of the final DEF passed:

  .. code-block:: text

     spare check: 22 clusters, 22 complete, 462 spare cells, 2.71% of 17023 instances
     spare check: farthest of 17016 standard cells from a complete cluster 24.9 um (output358), limit 30 um
     spare check: 0 untied spare inputs, 0 spare outputs in use, tie cells hold at most 16 inputs and reach 4.4 um
     spare check: passed

* The top's sign-off (not recorded) failed only ``levels`` (the partition's
  open gate-level item) and ``record`` (setup and wire moved against run
  U's recorded figures), with setup +66.3 ps and hold +1.1 ps.
* The released tops of releases 1.0 to 1.3 were rebuilt with the hook in
  the setup and gave the same databases byte for byte at every stage.

Where the 23 ps of setup went. The top's worst path is the same class as
in run U: a mesh input register through the range compare into the
ingress buffer (``u_ingress.in_flit[0]`` to ``g_entry[1].data[96]``). Its
data is faster than in run U (877.6 against 895.8 ps), but launch and
capture now share less of the tree: the clock reconvergence credit fell
from 37.4 to 10.0 ps, and the clock's share of the path from -17.6 to
-43.6 ps (``make paths-1.4``). The tree builder built another tree on the
shifted placement; we did not try to steer it.

V2: the 850 MHz constraints and the worked fixes
------------------------------------------------

``make timing-1.4-at-850`` and ``make trial-spares`` on V1's databases:

.. list-table::
   :header-rows: 1

   * - figure
     - run U5/U6 (first cut)
     - run V2
   * - partition alone at 850 MHz, setup at SS
     - +105.2 ps
     - +105.2 ps (same partition)
   * - top alone at 850 MHz, setup at SS
     - +194.6 ps
     - +142.2 ps (``link_req_ready`` into the link queue)
   * - flat at 850 MHz, setup at SS ``func``; hold, both modes
     - +187.5 ps; +1.1 ps
     - +151.6 ps; +3.3 ps, 30,933 of 30,933 registers timed
   * - busy bit through the fix, setup at SS
     - +176.6 ps
     - +193.9 ps
   * - limit compare through the fix, setup at SS
     - +60.2 ps
     - +2.8 ps
   * - delayed credit through the fix, setup at SS; hold at FF
     - +381.3 ps; +30.0 ps
     - +394.8 ps; +41.1 ps

Every fix still finds its cells within 30 um and passes, but the limit
compare keeps only +2.8 ps, on placement estimates. Its worst range now
starts at +66.7 ps before the fix (run U6: +91.8 ps), and each OR gate
costs its range 34 to 113 ps (range 2: 67.9 to 2.8 ps, with an OR2x2
4.0 um from its gate), against 32 to 70 ps in run U6. On this layout the
bit-0 term of range 2 sits at the start of the worst 28-cell compare
chain, behind an INVx2 with 20 loads; we did not trace why each OR costs
more here than in run U6. A later metal-only change of the compare on
this base must be timed on its routed wires, and may need a stronger OR
or a spare nearer the inverter; this is listed as a weakness in the
release note.

V: the release run
------------------

Run V is one ``make signoff`` of a clean checkout of commit 418adc3 with an
empty build folder, 130 minutes on 15 cores (CI ran beside it for its last
15 minutes). It rebuilt all eight configurations, ran the sign-off of each
with ``--record``, one at a time, and the project's own checks of every
top. Release 1.4's databases came out the same, byte for byte, as those of
run V1 in the main build.

.. code-block:: text

   SIGNOFF PASS hrt_tracker: 28 passed
   SIGNOFF PASS knifefish_hrt: 29 passed
   SIGNOFF PASS knifefish_hrt_eco1: 30 passed
   SIGNOFF PASS knifefish_hrt_impl2: 30 passed
   SIGNOFF PASS hrt_tracker_950: 29 passed
   SIGNOFF PASS knifefish_hrt_950: 30 passed
   SIGNOFF OPEN hrt_tracker_950_spares (not signed off): 28 passed; open: gatesim
   SIGNOFF OPEN knifefish_hrt_950_spares (not signed off): 29 passed; open: levels
   spare check: passed

The partition's open item is its gate-level runs from the random start of
seed 3 (review row R4-11, run U2); the top is open only because the
sign-off counts the partition's verdict. Every own check of every top
passed, the top's spare check included (the spare check's bad case, a
partition without its corner cluster, failed as it must: one cell at
31.6 um).

On the same build, ``signoff run --release`` gave SIGNOFF FAIL for
``hrt_tracker_950_spares`` (29 passed, ``gatesim`` failed) and for
``knifefish_hrt_950_spares`` (30 passed, ``levels`` failed). ``make
handoff-1.4`` built its 30 files, each read back, the top's spare table
with 462 rows; ``make handoff-950`` (28 files), ``make handoff`` (28),
``make handoff-1.1`` (20) and ``make handoff-1.0`` (20) still built. CI
passed on a clean checkout of 418adc3 with an empty home folder in
15 minutes 17 seconds.

Release 1.3, the first cut and release 1.4
------------------------------------------

Sign-off figures unless marked; release 1.3's are run S.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (S)
     - first cut (U)
     - release 1.4 (V)
   * - partition setup, hold (sign-off)
     - +68.6 ps, +10.3 ps
     - +55.8 ps, +10.2 ps
     - +55.8 ps, +10.2 ps
   * - top setup, hold (sign-off)
     - +57.7 ps, +1.8 ps
     - +89.4 ps, +2.4 ps
     - +66.3 ps, +1.1 ps
   * - flat setup at SS ``func``; hold, worst of SS and FF in both modes
     - +47.1 ps; +4.2 ps
     - +63.5 ps; +1.1 ps
     - +58.6 ps; +3.3 ps
   * - registers timed by flat timing, each mode
     - 30,761
     - 30,925 of 30,925
     - 30,933 of 30,933
   * - top instances by kind (census), without fill and taps
     - 13,634 logic, 746 clock, 181 hold (28 on scan), 2,234 repair,
       7 macros: 16,802
     - 13,607 logic, 874 clock, 330 hold (47 on scan), 2,227 repair,
       7 macros: 17,045; and 454 spares
     - 13,624 logic, 820 clock, 263 hold (34 on scan), 2,309 repair,
       7 macros: 17,023; and 462 spares
   * - spare share and reach, top
     - none
     - 2.66%; 125 um (margins)
     - 2.71%; 24.9 um
   * - partition instances (final netlist)
     - 24,103
     - 24,398, of them 336 spares
     - 24,398, of them 336 spares
   * - SLVT share, partition and top, spares counted
     - 1.3%, 7.6%
     - 1.2%, 9.2%
     - 1.2%, 7.4%
   * - power of the sustained workload at TT
     - 92.39 mW (top 23.25, partition 17.29)
     - 93.24 mW (top 23.52, partition 17.43); the spares 0.19 mW
     - 93.14 mW (top 23.42, partition 17.43); the spares 0.20 mW
   * - static IR drop, top VDD and VSS; partition VDD and VSS
     - 0.94%, 1.76%; 0.75%
     - 0.91%, 1.76%; 0.75%, 0.70%
     - 0.92%, 1.76%; 0.75%, 0.70%
   * - wire, top and partition
     - 276,095 um, 160,800 um
     - 278,036 um, 162,008 um
     - 284,242 um, 162,008 um
   * - clock skew of the top's registers, port skew at SS; partition's skew
     - 61.5 ps, 25.8 ps; 20.0 ps
     - 99.3 ps, 31.8 ps (limit 52.6 ps); 21.8 ps
     - 64.4 ps, 19.9 ps; 21.8 ps
   * - top clock latency, mean at SS
     - 345.4 ps
     - 381.9 ps
     - 357.4 ps

The spares of the top take 51.5 uW at TT (run U: 42 uW), the eight more
flops' clock pins most of the rest; with 37 uW in each partition their
share of the block is 0.20 mW (0.2%), from the sign-off's power of each
instance.

Classes of path
---------------

Flat timing at SS in ``func`` by class against run S, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - S
     - V
     - change
   * - inside each partition (worst endpoint)
     - +74.2 (a store's read address)
     - +63.5 (``alloc_index[6]``, the allocation loop)
     - -10.7
   * - the top's own logic
     - +47.1 (the home map's address)
     - +58.6 (the range compare into the ingress buffer)
     - +11.5
   * - into the partitions, worst of the four
     - +420.6
     - +358.7 (``u_return.cpl_entry[2]`` into ``u_bank0``)
     - -61.9
   * - out of the partitions, worst of the four
     - +243.8 (``u_bank3``)
     - +242.1 (``u_bank3``)
     - -1.7
   * - hold of the top's own logic at SS
     - +20.9
     - +13.3 (``u_return.credits[0]``)
     - -7.6

Two classes lose more than 10 ps. Inside the partition the loss is run U's
(the partition is the same; see the run record of run U). Into the
partitions, the worst path is now the completion's entry number
(``u_return.cpl_entry[2]`` to ``t1_entry[2]`` of ``u_bank0`` and
``u_bank1``), which runs through two INVx1 that the repair left on the
long wire over ``u_bank1`` (143 ps of slew at the second); in run U the
worst was the dispatch tag into ``u_bank0`` (+456.0 ps). The partitions'
registers also arrive 22 ps before the top's mean (run U: 16 ps). It keeps
+358.7 ps, far from binding. The path was read with a
scratch copy of the flat timing that reports the worst path through each
partition's inputs; that copy is not part of the project.

Pictures
--------

Release 1.4's routed top, without the power nets, each spare cluster
framed (``make pictures-1.4``); the margin clusters are the tall frames at
both ends. The partition's picture is run U's.

.. image:: ../pictures/knifefish_hrt_950_spares.png
   :alt: routed top with its 22 spare clusters framed, four of them in the end margins

What was not run
----------------

The worked fixes were not routed (run V2 times them on placement
estimates). The sign-off ran no check with the 850 MHz limits on release
1.4. The DRC deck ran on a sample of windows, as the sign-off does for
every level. We did not try to steer the clock tree back to run U's
sharing on the compare's path.
