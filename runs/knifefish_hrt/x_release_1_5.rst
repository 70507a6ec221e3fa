X: release 1.5, the reset fix on the spare-cell base
====================================================

Release 1.4 was not signed off: from one of the sign-off's random starts the
partition's gate-level runs stopped on the header store's read-and-write
check before the core reset had acted (review row R4-11), and run W2 showed
the RTL of releases 1.1 to 1.4 doing so from 5 of 64 random starts. Release
1.5 asserts the core reset at once and holds the memory enables off while
it is high (Knifefish-HRT specification, Release 1.5). The change is
``eco/reset_1_5.patch`` with the testbench's ``eco/tests_1_5.patch``, both
applied to a copy of release 1.1's sources. Runs X1 to X6 are the trials
in the main build, on 4 threads a stage; run X is one ``make signoff`` of a
clean checkout of the release commit, X7 answers the sign-off's surviving
mutants, and X8 is one ``make -j3 signoff`` with every own check inside.

Design choice
-------------

We took run W3's candidate, with its pipeline registers set by the
synchronizer's output rather than by the pin, so that their release is an
ordinary recovery and removal check on ``clk``. A reset asserted by a gate
from the pin and released by scan flops would keep every register on a
chain, but a pulse shorter than the synchronizer's latency would then end
the reset between edges. The register-port reset stays synchronous: it
holds no memory enable, and making it asynchronous would have let its
assertion reach the running core's grant and status logic within a cycle.
On the first RTL the 64-start survey gave 64 passes, and the twelve runs
passed in both simulators, apart from ``test_mode`` while the set came from
the synchronizer alone. In ``test_mode`` the pin now sets the registers
through a gate, which keeps the test-mode edges of every earlier release.

X1: first layout of both levels
-------------------------------

The partition, synthesized from the patched tracker (21,194 cells), routed
with setup +47.2 ps and hold +11.2 ps on the flow's extraction. Its whole
sign-off failed only on the pending row of R4-11, which now had nothing
under it (every gate-level run passed), so the row was removed: setup
+51.4 ps, hold +10.8 ps, 29 checks passed. The top routed at +65.5 ps and
+4.1 ps, with the four reset registers on DFFASRHQNx1 and off the chains.
The trial of the worked fixes failed: the limit compare kept +13.2 ps with
its first mapping and -1.5 ps with its second, since its 16 OR gates came
from clusters up to 30 um away and ``line[0]``'s net rose from 26.4 to
39.7 fF.

X2 and X3: the clusters beside the compares, and the reset pin's hold
---------------------------------------------------------------------

Two more clusters at (247, 57) and (238, 60) put twelve OR-capable spares
within 10 um of the compares, and the limit fix kept +74.1 ps and +66.8 ps
(X2). But the spares then made 3.03% of the top's instances (504 of
16,615), over the 3% bound, and the design's worst path on placement
estimates was -17.6 ps (+15.0 ps extracted): ``rst_n`` to
``u_return.credits[0]`` through the test-mode gate, slowed by two hold
buffers (105 ps) on the pin. Shift-mode hold repair had put them there for
the removal check of the synchronizer's clear, which still missed by 18 ps
at FF:

.. code-block:: text

   u_reset.u_core_sync.meta$_DFF_PN0_/RESETN  329.58  311.41  -18.17 (VIOLATED)

The tester holds ``rst_n`` through a shift, so release 1.5's constraints
lift that one check in shift mode (``constraints/knifefish_hrt_1_5.sdc``).
With it (X3) the pin carries no hold buffer, the design's worst estimate
rose to +90.2 ps, and the top's whole sign-off passed every check up to
``gatesim`` (24 of 24) but ``crossings``: ``rst_n`` to the synchronizer's
second flop and to ``rst_core``'s set were unlisted, and the renamed ready
register left the shared entry for ``u_return.link_cpl_ready`` without a
match.

X4 and X5: the gate at the top, one cluster less, the review's fixes
--------------------------------------------------------------------

X4 moved the ready gate to the top, so the ready register kept its name,
and dropped the cluster at (238, 60) (483 spares, 2.94%). Its sign-off read
hold -1.2 ps at FF into the home map's write data, where the flow's ECO had
held every end to its 4 ps floor (the gap of run S6, 3.3 ps, had grown),
and a crossing entry that named the synchronizer's second flop as a
synchronizer of its own failed, since that flop feeds the reset's loads.
The fresh review then found the home map's enable and address moving
within a cycle at a core reset (R5-1) and the asynchronous ready (R5-2).
X5 gave the egress pick its own copy of the core reset, dropped the ready
gate for a trial, raised the top's ECO floor to 8 ps and listed the two
reset paths as ``other`` with their reasons. Its whole sign-off failed only
on ``levels`` (the partition's report, older than the RTL) and ``record``
(one more exception): setup +77.8 ps, hold +5.1 ps, 93.24 mW, wire
279,050 um, 29 checks passed. The ready gate was then put back (R5-2),
which makes the release.

X6: the later bench, the reset fix's mutants, 850 MHz and the hand-off
----------------------------------------------------------------------

The bench gained two cases: a home-map write that a core reset meets must
now land (only a register-port reset may abandon it), and the first
mid-traffic core reset of ``test=core_reset`` comes three cycles after a
stall of the link ends, so that the link queue's macros are read and
written around F. ``scripts/reset_mutants.py`` makes twelve hand-made
mutants of the reset fix in a copy of the patched sources and runs each
through the twelve runs and the 64-start survey of the RTL, with the
checks bound into it. With the later bench 11 of 12 were killed. The survivor
made the egress pick read ``rst_core`` itself, so the home map's pins moved
between edges, which no zero-delay run noticed. A third bound check now
fails any change of the home map's enable, write enable or address outside
the time step of a rising ``clk`` edge. It passed the unchanged sources in
every run and start, and killed that mutant in ``core_reset``,
``both_resets``, ``test_mode`` and all 64 starts:

.. code-block:: text

   l_pick_reads_core_reset: killed
     bench test=core_reset: [1641000] %Error: hrt_reset_checks.sv:50: Assertion failed in
       knifefish_hrt_tb.dut.u_egress.u_map_pin_check: home map pins moved between clk edges
     survey 0 of 64 pass, 0 collide, 64 fail otherwise, 0 without a verdict

``make reset-mutants-1.5`` is among release 1.5's own checks, and ``make
test-reset-mutants`` shows the runner failing on a mutant that changes
nothing (``0 of 1 mutants killed; must be killed and survived: noop``).

``make timing-1.5-at-850`` first timed the top with the released 850 MHz
constraints alone, and flat hold in shift mode read -99.2 ps at
``u_reset.u_core_sync.meta``'s clear. That is the removal check that
release 1.5's 950 MHz constraints lift in shift mode, where the tester
holds ``rst_n``. ``constraints/knifefish_hrt_1_5_850.sdc`` is the released
850 MHz file with that one exception, and with it (main build, release 1.5's
databases of run X):

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz constraints
     - 950 MHz constraints
   * - partition alone, setup at SS
     - +101.2 ps
     - +51.4 ps (sign-off)
   * - top alone, setup at SS
     - +179.4 ps
     - +62.0 ps (sign-off)
   * - flat setup at SS, ``func``
     - +180.5 ps
     - +56.5 ps
   * - flat hold, worst of SS and FF, both modes
     - +8.2 ps
     - +8.2 ps
   * - registers timed, every run
     - 30,939 of 30,939
     - 30,939 of 30,939

``make handoff-1.5`` stopped at the top's first Liberty view: the view
script drops the ``set_driving_cell`` lines from a copy of the level's SDC,
and release 1.5's top file has none of its own, since it sources the 950
MHz file. The hand-off scripts now put a file sourced from beside the SDC in
place before the lines are dropped, and the hand-off built its 30 files and
read each back.

X: the release run
------------------

Both levels were first built from commit 9b0350e's sources in the main
build (the partition's final netlist equal, byte for byte, to X1's), and
each had one whole sign-off with ``--record``. Run X is then one ``make
signoff`` of a clean checkout of commit ae4a015, whose design sources are
9b0350e's and whose testbench patch is X6's. It built both release 1.5
levels byte for byte as the main build had (``6_final.odb`` of each level
has the same checksum), wrote ``runs/signoff.csv`` again unchanged, and
gave SIGNOFF PASS for all eight configurations:

.. code-block:: text

   SIGNOFF PASS hrt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_impl2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hrt_tracker_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_950: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hrt_tracker_950_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_950_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-offs ran one at a time, 28 to 46 minutes for each top with its
layout, about 24 of them in DRC, and the make reached its last verdict 256 minutes after it
started, with CI running beside it for its first 22 minutes. To save time, a second make in the same build laid out release
1.3's top and both release 1.5 levels while the earlier sign-offs ran, so
the make found those layouts done. Release 1.5's own checks, the last step of the make, would have
ended after the time this work had, so they ran in a second checkout of the
same commit on a copy of the same build, started as the spare levels'
layouts were done and beside their sign-offs. Every one passed, with the
figures below, and the twelve mutants of X6 were all killed again. ``make
handoff-1.5`` built and read back its 30 files on that copy, and ``make
handoff``, ``make handoff-950``, ``make handoff-1.1`` and ``make
handoff-1.0`` still built theirs. ``signoff run --release`` then ran on the
clean build, one configuration at a time, each with its own folder:

.. code-block:: text

   SIGNOFF PASS hrt_tracker_950_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
     note: survivor 25 (all): rtl/hrt_tracker_picker.sv:56: gen_picker[1].u_picker.last_index[0] inverted
     note: survivor 90 (control): rtl/hrt_tracker.sv:349: starve_half[1] stuck at 1
   SIGNOFF PASS knifefish_hrt_950_spares: 31 passed; not applicable: antenna, rebuilt, faults
     note: survivor 2 (all): rtl/hrt_tracker_entry.sv:64: bit 0 of a constant inverted in 'if (rst_q) begin' (issued)
     note: survivor 8 (all): rtl/hrt_clock_gate.sv:20: a tag gate's clock inverted
     note: survivor 99 (control): rtl/hrt_tracker_entry.sv:64: bit 0 of a constant inverted in 'if (rst_q) begin' (issued)

The two survivors are of the kind that run R5 found to need the
partition's unit testbench, which a release run does not count. At the
top, survivor 8 is the inverted tag-gate clock of run R5, and survivors 2
and 99 reset an entry's ``issued`` bit to 1. Run X7 below answers both
groups.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (V)
     - release 1.5 (X)
   * - sign-off verdicts
     - OPEN, OPEN
     - partition SIGNOFF PASS (29 passed), top SIGNOFF PASS (30 passed)
   * - partition setup, hold (sign-off)
     - +55.8 ps, +10.2 ps
     - +51.4 ps, +10.8 ps
   * - top setup, hold (sign-off)
     - +66.3 ps, +1.1 ps
     - +62.0 ps, +6.1 ps
   * - flat setup at SS ``func``; hold, worst of SS and FF in both modes;
       registers timed
     - +58.6 ps; +3.3 ps; 30,933 of 30,933
     - +56.5 ps; +8.2 ps; 30,939 of 30,939
   * - removal of ``rst_partition``'s and ``rst_core``'s set, released from
       the synchronizer, ``func``
     - none
     - SS +130.6 and +131.3 ps, FF +52.9 and +53.7 ps
   * - recovery there, worst path (from ``rst_n`` through the test-mode
       gate, bounded by the pin's maximum delay)
     - none
     - SS +418.6 ps, FF +698.1 ps
   * - recovery of the synchronizer's clear from the pin; removal
     - none
     - ``func`` SS +638.6 ps, FF +811.0 ps; shift +5,924.8 ps; removal lifted
       by design (``func``) and by release 1.5's constraint (shift)
   * - top instances by kind (census), without fill and taps
     - 13,624 logic, 820 clock, 263 hold (34 on scan), 2,309 repair,
       7 macros: 17,023; and 462 spares
     - 13,616 logic, 4 off the chains, 846 clock, 380 hold (82 on scan),
       2,025 repair, 7 macros: 16,878; and 483 spares
   * - spare share and reach
     - partition 1.40%, 20.8 um; top 2.71%, 24.9 um
     - partition 1.39%, 20.7 um; top 2.86%, 25.2 um
   * - SLVT share, partition and top, spares counted
     - 1.2%, 7.4%
     - 0.9%, 8.0%
   * - power of the sustained workload at TT (sign-off)
     - 93.14 mW (partition 17.43)
     - 93.36 mW (partition 17.44)
   * - static IR drop, top VDD and VSS; partition
     - 0.92%, 1.76%; 0.75%
     - 0.91%, 1.77%; 0.75%
   * - wire, top and partition
     - 284,242 um, 162,008 um
     - 279,661 um, 162,137 um
   * - clock skew of the top's registers, port skew; partition's skew
     - 64.4 ps, 19.9 ps; 21.8 ps
     - 61.1 ps, 14.7 ps; 19.6 ps
   * - worked fixes (``make trial-spares``, setup at SS through the fix,
       placement estimates)
     - busy +123.6, limit +2.8, credit +403.6 ps (V2)
     - busy +239.5, limit +29.0 (second mapping +17.5), credit +392.8 ps;
       hold at FF at least +27.9 ps
   * - random starts: RTL survey; both final netlists
     - 5 of 64 stop (W2); not run
     - 0 of 64 stop; 16 of 16 pass (``test=cfg_reset``)
   * - hand-made mutants of the reset fix
     - none
     - 12 of 12 killed
   * - flat setup at SS under the 850 MHz constraints; hold
     - +187.5 ps; +1.1 ps (U5)
     - +180.5 ps; +8.2 ps (X6)

Other own checks on these databases passed: the census with release 1.2's
limits and the four registers off the chains, the spare checks of both
levels and the check's bad case, the netlist targets, the floorplan checks
(the four reset registers listed), the scan shift through 8 and 40 chains,
the equivalence of both final netlists with the patched RTL, the twelve
runs in both simulators and the random starts of the RTL bench. The
pictures with the spare clusters framed are
``runs/pictures/hrt_tracker_1_5_spares.png`` and
``runs/pictures/knifefish_hrt_1_5_spares.png``.

.. image:: ../pictures/knifefish_hrt_1_5_spares.png
   :alt: release 1.5's routed top with its spare clusters framed


X7: the top's surviving mutants
-------------------------------

Survivors 2 and 99 of the top's draw, the same in run X's whole sign-off
and in its release run, reset one entry's ``issued`` bit to 1 instead of 0
(``u_bank1`` entry 100 and ``u_bank3`` entry 78). The tracker reads
``issued`` in one place, the release at T1 (``t1_hit & entry_valid &
entry_issued``), and every write that sets ``valid`` also writes
``issued``. A free entry's ``issued`` bit therefore never reaches an
output, and no test at the ports can catch the change. The sign-off itself
proved the same change in ``u_bank3`` entry 54 equivalent (#100 of the
same draw) and ran out of time on the other two.

``make survivor-issued-reset`` (about 3 minutes) shows it three ways:

* A proof on one entry and its mutant, each with its release fed back as
  the tracker computes it, from a start of zeros as the sign-off's own
  proof starts (SymbiYosys with ABC's PDR, ``tests/cases/issued_reset``).
  Every output that the tracker reads (release, match, valid, tail, next,
  pending) stays equal; PDR proved it in frame 3. The second task, which
  also compares ``issued`` itself, fails with a counterexample, so the
  proof does see the change.
* The partition's unit testbench with its invariants compiled in stops on
  a release 1.5 copy in which only entry 100 carries the change, on "free
  entry with state bits set" at its first check after the reset. The
  unchanged copy passes.
* Through its ports alone, as the sign-off runs it, the unit testbench
  passes on the changed copy, as the proof says it must.

Survivor 25 of the partition's release run (a bit of ``last_index``
inverted in the picker's mask compare) was caught in run X's whole
sign-off by the unit testbench (``hrt_tracker_tb.seed=1``), which that
check counts as an extra bench and a release run does not; so was 90. That
draw gave 30 of 30 and 20 of 20 at the partition. Survivor 8, the inverted
tag-gate clock, stays as run R5 left it (testbench notes, Changes no run
can show).

X8: one make with every own check inside
----------------------------------------

Run X left release 1.5's own checks outside the ``make signoff`` whose
sign-offs they accompany, because the make ran the layouts, the sign-offs
and the checks one after another and would have ended after the time this
work had. The make now takes ``-j3``: the layouts and the own checks run
beside the one sign-off at a time, which the chain of sign-off targets
still keeps to one. The own checks read netlists of every level and share
build folders with each other, so in that run they wait for every layout,
go one after another, and run their own steps with ``-j1``. Nothing else
in the build changed.

Run X8 is one ``make -j3 signoff`` of a clean checkout of commit a04fef0,
which differs from ae4a015 in those make rules and in documents, on an
empty build folder with an empty home folder. It started at 06:56 and
ended with exit 0 after 199 minutes. The eight layouts were done after
23 minutes, and every own check ran inside the make and passed, the
last of them (release 1.5's) about 25 minutes before the last verdict:

.. code-block:: text

   SIGNOFF PASS hrt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_impl2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hrt_tracker_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_950: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hrt_tracker_950_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_950_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   exit 0

The final ``.odb``, ``.def`` and ``.v`` of all eight levels have the same
checksums as run X's, the partitions' GDS too, and the tops' GDS differ
from run X's only in the dates of their library and structure records.
``runs/signoff.csv`` was written again unchanged, so every figure of run
X's table stands for X8 as well (partition +51.4 / +10.8 ps, top +62.0 /
+6.1 ps at sign-off). Release 1.5's own checks gave the figures of run X
again: flat timing +56.5 / +8.2 ps with 30,939 of 30,939 registers timed
in both modes, the census (16,878 instances, 380 hold buffers, 82 on scan
paths, 4 registers off the chains), both spare checks and the bad case,
the netlist targets (SLVT 0.9% and 8.0%), both floorplan checks, the scan
shift through 8 and 40 chains, both equivalence proofs, the reset timing
report, the RTL survey (64 of 64 pass), 16 of 16 random starts of both
final netlists, the timing under the 850 MHz constraints, the trial of the
worked fixes and 12 of 12 mutants of the reset fix killed. The sign-offs
took 13 to 29 minutes each. After the make, on the same build, ``make
handoff-1.5`` built and read back its 30 files, and ``make handoff-950``
(28), ``make handoff`` (28), ``make handoff-1.1`` (20) and ``make
handoff-1.0`` (20) built and read back theirs.

CI of commit 4fca805, whose flow steps now run three at a time beside the
sign-off's checks, passed on a clean checkout with an empty home folder in
17 minutes 6 seconds, with X8 running beside it. On a clean checkout of
7a842f6 with nothing else running it passed in 11 minutes 47 seconds.

What was not run or not checked
-------------------------------

* The worked fixes were made in memory on placement estimates, not routed.
* The review's monitored runs (memory pins and outputs at ``rst_n`` 20 ps
  before an edge) ran in the reviewer's copy of the bench, not in the
  project's. The home map's pins are now checked in the project's bench by
  the bound check of X6; the other memories' enables by the checks bound
  in before.
* ``signoff run --release`` was not repeated on X8's build; its databases
  and testbench are run X's, on which both release runs passed.
