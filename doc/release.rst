Knifefish-HRT release notes
===========================

Knifefish-HRT is built in ASAP7 as a top level with four hardened copies of
one tracker partition. Release 1.0 is the whole block at 850 MHz. Release 1.1
adds one read-only register by a functional ECO on the routed top, and
release 1.2 lays the top out again with release 1.1's function. Release 1.3
is a 950 MHz speed grade of release 1.2, release 1.4 adds spare cells to that
grade, release 1.5 fixes the core reset on release 1.4's base, release 1.6
adds a status bit to release 1.5's routed top in metal alone, and release
1.7 lays the top out again with a mend of the register port. Every figure
names the run that made it, and the run records are in ``runs/``.

Release 1.7
-----------

Release 1.7 mends the register port, which made and acknowledged register
accesses at the first edges of a core reset in releases 1.5 and 1.6 (and at
the first edge of the core reset in releases 1.0 to 1.4, review row E3-2),
so that a write was lost while software saw ``cfg_ack``. An access whose
edge A falls in the core reset is now made again once the core has left
reset, at edge E7, and only then acknowledged (Knifefish-HRT interface,
Resets). The top is synthesized and laid out again from release 1.6's
sources with the mend, by release 1.5's top flow, over release 1.5's
partition as it is. The level is ``knifefish_hrt_1_7``, and the sign-off
holds its ports, pins, pin order and outline to release 1.3's routed top, so
chip integration keeps release 1.3's LEF. Release 1.6's bit is now
synthesized with the rest, so its metal fix is superseded.

What changed
~~~~~~~~~~~~

* RTL, as a patch on release 1.6's sources (``eco/regport_1_7.patch``,
  applied by make after release 1.5's and 1.6's patches to a copy under
  ``build/release_1_7/``). The register port raises its done level two
  ``clk`` edges after the access edge, when its own copy of the core reset
  shows whether the reset was set at that edge, and otherwise leaves it low
  so that the access is made again (Knifefish-HRT specification, Release
  1.7). Two flops and a few gates.
* Testbench (``eco/tests_1_7.patch``). The run ``regport_core_reset``
  places the access edge of writes at F-1, F, F+1, F+2 and F+3 against a
  core reset and reads each back after it, and its check also ends the
  ``core_reset`` run. Every ``cfg_ack`` is checked not to come in the reset
  for an access made after F, and a ``CONTROL`` write that sets
  ``INGRESS_ENABLE`` with A after F must give its first ingress credit at
  E9, two edges after it is made again at E7. It fails on release 1.6.
* The reset timing check fails on a check without a path that no stated
  exception lifts and on a reset register that it does not find, and
  ``make test-reset-timing`` shows it failing without the exception.
* ``make signoff`` judges release 1.5's partition and release 1.7's top
  with their own checks. Release 1.6's ECO stage (``flow/knifefish_hrt_eco2``),
  its configuration and ``make handoff-1.6`` stay in the tree but leave the
  build and CI. They run at commit 93290c2.
* The interface states by access edge which register accesses a core reset
  meets and what they do, and lists the faults of the earlier releases.
* The layout stages read one more constraint file
  (``constraints/knifefish_hrt_1_7_impl.sdc``), which holds the range
  compares into the ingress buffer 90 ps short of the period, so that the
  limit compare's worked fix keeps its margin on the new top (Knifefish-HRT
  specification, Release 1.7, Layout). The sign-off and the own checks do
  not read it. The worked-fix trial (``make trial-spares``) is now the last
  of release 1.7's own checks.

Sign-off
~~~~~~~~

One ``make -j3 signoff`` of a clean checkout of commit 24b8321, whose
sources, bench, patches, constraints and scripts are those of the release
commit 63578b2, rebuilt the current design from its sources, signed off
both configurations with ``--record`` and ran every own check of release
1.7, all of which passed (run Z6). ``signoff run --release`` then ran on
the same build, one configuration at a time.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``hrt_tracker_950_spares`` (release 1.5's partition)
     - SIGNOFF PASS (29 checks passed, setup +51.4 ps, hold +10.8 ps)
     - SIGNOFF PASS (30 checks passed)
   * - ``knifefish_hrt_1_7`` (release 1.7's top)
     - SIGNOFF PASS (30 checks passed, setup +42.8 ps, hold +6.05 ps,
       93.4 mW, IR drop VDD 0.91% and VSS 1.77%)
     - SIGNOFF PASS (31 checks passed)

signoff/pending is empty. The sign-off holds the top's ports, pins, pin
order and outline to release 1.3's routed top. Release 1.7's own checks
passed: flat timing at 1,052 ps (+39.0 ps setup, +8.1 ps hold, 30,941 of
30,941 registers timed in both modes) and under the 850 MHz constraints
(+101.0 ps, +8.1 ps), the netlist targets (SLVT 0.9% in the partition,
7.5% at the top), the census (17,335 instances, 316 hold buffers, 37 on
scan paths, the 4 reset registers off the chains, 483 spares), the scan
shift through all 8 and 40 chains, the equivalence of both final netlists
with their RTL, the floorplan checks, the reset timing with every check
timed or lifted by its stated exception (the least removal slack at a set
pin 37.4 ps, shift mode at FF) and its bad case, the eighteen runs in the
four-state simulation and the random starts of ``test=fill``, 16 of 16
random starts of the final netlists, 64 of 64 starts in the survey, the
stale-patch test, the four mutants of the mend, the twelve reset mutants
and the ten busy mutants (every one killed), the spare checks of both
levels and their bad case (top 2.79% of the instances, every standard cell
within 25.4 um of a complete cluster; partition 1.39%, 20.7 um), and last
the worked-fix trial (limit +74.9 ps, limit_out +72.8 ps, busy +61.7 ps at
SS).

The sign-off's draw of mutants left survivors that its bar allows, all in
the partition's RTL and of kinds answered before: at the top 2, an entry's
``issued`` bit reset to 1 (run X7), and 8, the inverted tag-gate clock
(run R5); in the partition's release run 25 and 90, the picker and
starvation survivors that the partition's unit testbench answers (runs R5
and X7). ``make handoff-1.7`` built and read back 30 files on the same
databases (run Z); the top's abstract equals release 1.3's in all 572
pins.

Open points
~~~~~~~~~~~

* Review row E3-1: a ``CONTROL`` write that sets ``INGRESS_ENABLE`` and
  meets an unplanned core reset is made after the reset, so the block takes
  new requests before software knows of the reset, while completions of
  the forgotten requests may still arrive. This follows the rule that the
  mend keeps, and release 1.6 did the same for accesses requested a few
  edges later. The interface tells software to check
  ``STATUS.CORE_RESET`` after such a write. A replay that leaves
  ``INGRESS_ENABLE`` at 0 would close it, and is a decision on the rule.
* The bench cannot place a fall of ``rst_n`` within a setup time of F, so
  the branch in which an access at F is made before the reset is reasoned,
  not simulated. The placed cases run at one seed, and no test places a
  write of ``DROP_COUNT`` or ``STATUS`` in the reset. The edge E7 of a
  held-off access shows at the ports only for ``CONTROL`` writes that set
  ``INGRESS_ENABLE``, through the first ingress credit, and only in
  functional mode. A start that ignores the core reset makes the access
  again every fourth edge, and the write at F+3 with a 4-edge reset would
  then still land at E7, so that check rests on the writes at F+1 and F+2.
* Releases 1.0 to 1.6 keep their faults at the start of a core reset
  (Knifefish-HRT interface, Earlier releases).
* Release 1.6's open points on spare reach no longer apply, since the top
  has new spares and none is used. Release 1.5's open points stand (below).

Release 1.6
-----------

Release 1.6 adds ``STATUS`` bit 1, ``INGRESS_BUSY``, and closes review row
E1-1: the drain before a planned core reset waits on the bit, read before
``TRACKER_OCCUPANCY``, instead of on the mesh stop's bounce credits. It is
made as a fix after tapeout is made, on release 1.5's routed top from eight
of its spare gates, with release 1.5's partition as it is. Cells, fill and
taps are release 1.5's, the fix's wires lie on V1 to M5, and every layer
from V5 up is unchanged, so chip integration keeps release 1.3's LEF. The
top's level is ``knifefish_hrt_eco2``. Releases 1.0 to 1.5 keep their
sources, scripts and databases, and their verdicts are run X8's.

What changed
~~~~~~~~~~~~

* RTL, as a patch on release 1.5's sources (``eco/busy_1_6.patch``, applied
  by make to a copy under ``build/release_1_6/``). The bit is the OR of the
  ingress's mesh input register and buffer and the decoder's I2 and bounce
  registers, read as bit 1 of ``STATUS`` (Knifefish-HRT interface, Ingress
  busy). Writes to it are ignored.
* Testbench (``eco/tests_1_6.patch``). The model checks bit 1 of every
  ``STATUS`` read where it knows it. Five checks (the failing case of E1-1
  drained by the new procedure with bounce credits granted 200 cycles late,
  the bit in each ingress stage, at the edges a request arrives and leaves,
  through each reset, and writes to it) run as runs of their own and inside
  five of the twelve runs that the sign-off takes, each failing on release
  1.5.
* The ECO stage (``flow/knifefish_hrt_eco2/eco.tcl``) maps the bit onto
  eight spares from clusters c11, c16 and c14, each from the cluster
  nearest its pins, and routes only the 34 nets whose pins change, with
  every other wire held, so that the router moves none of them
  (Knifefish-HRT specification, Release 1.6).
* The spare check counts the spares in use as logic and lists them by
  cluster, the census counts them as logic, and the hand-off's spare table
  marks them. ``make handoff-1.6`` compares the top's abstract pin for pin
  with one written from release 1.3's routed top.
* ``make signoff`` now judges the current design (release 1.5's partition
  and top, and release 1.6's top, each with its own checks), and ``make
  signoff-all`` every configuration of releases 1.0 to 1.6.

Sign-off
~~~~~~~~

From a clean checkout of commit 93290c2, one ``make -j3 signoff`` rebuilt
the current design and signed off its three configurations with
``--record`` (run Y). Its five layouts (release 1.3's two levels, release
1.5's two and release 1.6's ECO) were built ahead, in eight minutes, by a
``make`` of their route targets in the same build at the commit before,
which differs only in the test patch, an input of none of them. Every
database came out as in the main build, byte for byte.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
   * - ``hrt_tracker_950_spares`` (release 1.5's partition)
     - SIGNOFF PASS (29 checks passed, setup +51.4 ps, hold +10.8 ps)
   * - ``knifefish_hrt_950_spares`` (release 1.5's top)
     - SIGNOFF PASS (30 checks passed, setup +62.0 ps, hold +6.1 ps)
   * - ``knifefish_hrt_eco2`` (release 1.6's top)
     - SIGNOFF PASS (30 checks passed, setup +62.0 ps, hold +6.1 ps)

signoff/pending is empty. The ECO's goals were met: 0 cells added,
removed, moved and resized, and 34 nets rerouted against the bound of 34.
The own checks of release 1.5 passed inside that make with run X8's
figures (flat timing +56.5 ps and +8.2 ps, census, spare checks, scan, both
equivalence proofs, random starts 64 of 64 and 16 of 16, the trial of the
worked fixes, 12 of 12 reset mutants killed). Release 1.6's own checks
passed there too: flat timing at 1,052 ps (+56.5 ps setup, +8.1 ps hold,
30,939 of 30,939 registers timed in both modes) and under the 850 MHz
constraints (+180.5 ps, +8.1 ps), the netlist targets, the census (16,886
instances with the eight used spares as logic, 380 hold buffers, 82 on scan
paths, 4 registers off the chains), the spare check with the used spares
listed and its bad case, the scan shift through all 40 chains, the
equivalence of the final netlist with the patched RTL, the floorplan check,
the seventeen runs in four states and from random starts on the RTL, the 16
random starts of both final netlists, and the stale-patch test.
The ten hand-made mutants of the change (the bit stuck at 0, each stage
left out, the decode at 0x146 and with bit 1 ignored, a write reaching bit
1, and two registers read with the wrong polarity) were all killed inside
the make. Its last own check, release 1.5's reset mutants on release 1.6's
sources, was still running when this release was written up, so run Y did
not end, and that check has not been run to its end on release 1.6.

The sign-off's draw of mutants left four survivors that its bar allows,
all in the partition's RTL and of kinds answered before: 2, 99 and 100, an
entry's ``issued`` bit reset to 1 (run X7), and 8, the inverted tag-gate
clock (run R5). ``make handoff-1.6`` built and read back 30 files on the
same build; the top's abstract equals release 1.3's in all 572 pins, and
the spare table marks the eight spares in use. ``signoff run --release`` of ``knifefish_hrt_eco2`` then ran on the same
build, alone among the sign-offs: SIGNOFF PASS, 31 checks passed, its
figures within 2% of ``runs/signoff.csv``. Its draw of mutants left three
survivors of the same kinds (8, 99 and 100) and set two aside by rule.

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* Three clusters gave cells to the fix, so c11 and c16 no longer hold every
  kind and c14 one OR2x2 of two. A standard cell can then be 33.7 um from a
  cluster with the whole mix, 35.6 um from a free AND3x1 and 35.3 um from a
  free AND5x1, against the 30 um to which the base was built (run Y2). The
  spare check reports this for the ECO's top and does not judge it.
* The limit compare's worked fix has one OR-capable spare fewer beside the
  compares, so by the count one more range would take its OR gate from 18
  to 30 um away. That was reasoned, not timed.
* The bench's model leaves bit 1 open for a remote request that waits in I2
  for a full bank. The runs busy_stages and busy_edges check those cases
  exactly at the interface's edges. The host runs of the five checks were
  run at one seed.
* The bench skips reads that overlap a core reset.
* Power and IR drop are estimates, as in every release: the memories have
  typical views and the specification's power.
* Release 1.5's open points stand (below), R4-2's +17.5 ps among them.

Release 1.5
-----------

Release 1.5 is commit ae4a015. It is release 1.4 (950 MHz, spare cells,
the wider end margins of review row R4-1) with the reset fix of review row
R4-11, synthesized and laid out again at both levels. In releases 1.0 to 1.4
every register from ``rst_n`` to the header stores is reset synchronously,
so from a random power-up state a store can be read and written at one
address in the first clock edges (5 of 64 random starts of their RTL, run
W2). Release 1.5 asserts the core reset at once when ``rst_n`` falls and
still releases it on ``clk`` edges. Chip integration keeps release 1.3's
LEF, because the sign-off holds each level's ports, pins, pin order and
outline to release 1.3's routed layout. Release 1.4 (commit 418adc3) is
superseded and was never signed off. It still rebuilds from its own commit,
and its record is run V. Releases 1.0 to 1.3 keep their sources, scripts and
databases, and carry R4-11 (Open points and estimates).

What changed
~~~~~~~~~~~~

* RTL, as a patch on release 1.1's sources (``eco/reset_1_5.patch``, applied
  by make to a copy under ``build/release_1_5/``). The core reset asserts at
  once when ``rst_n`` falls: the pin clears both flops of its synchronizer,
  whose output sets ``rst_partition`` and ``rst_core``, and release is on
  ``clk`` edges as before (the core leaves reset at E4). The header stores'
  and the link queue's enables are held off while their reset is high, and
  ``link_cpl_ready`` drops with the reset. The egress pick and the register
  port's ``clk`` half read the core reset through two-flop synchronizers of
  their own, so the home map and the handshake change only just after an
  edge. The register-port reset is unchanged.
* Four registers leave the scan chains: ``u_reset.u_core_sync.meta`` and
  ``.q``, ``u_reset.rst_partition`` and ``u_reset.rst_core``, on the kit's
  only flop with an asynchronous set and clear (DFFASRHQNx1), which has no
  scan twin. Release 1.5's top allows that cell in its own settings
  (``flow/knifefish_hrt_950_spares/cells.tcl``, read by synthesis through a
  new setting and by every layout stage), the scan swap leaves the listed
  masters alone, and the census and the floorplan check fail on any other
  register off the chains. The specification lists the test coverage it
  costs (Release 1.5, Registers off the chains).
* Constraints: ``constraints/knifefish_hrt_1_5.sdc`` sources the locked 950
  MHz constraints and lifts one check, the removal of the synchronizer's
  clear from the pin in scan shift, where the tester holds ``rst_n``. The
  partition keeps the locked 950 MHz constraints.
* Testbench, as a patch (``eco/tests_1_5.patch``): the core reset at every
  phase of the cycle in mid-traffic, ``link_cpl_ready`` and the outputs in
  reset, writes and both resets across every ``cfg_clk`` cycle of a write,
  ``rst_n`` falling before the first edge so that the simulated clear acts
  as in silicon, a home-map write met by a core reset that must land, the
  first mid-traffic reset while the link queue drains, and checks bound
  into the RTL of the memory enables and of the home map's pins, which may
  change only at a rising ``clk`` edge.
* Layout: both levels by release 1.4's stage scripts and spare step. The
  top gains one spare cluster beside the range compares (23 clusters, 483
  cells), the partition's ECO holds every end to 4 ps of hold and the
  top's to 8 ps.
* Checks: the RTL survey of 64 random starts must pass every start; 16
  random starts of both final netlists together in the four-state
  simulator; recovery and removal of the reset registers at SS and FF in
  both modes; the floorplan check's list of registers off the chains;
  twelve hand-made mutants of the reset fix, each of which must be killed
  (``make reset-mutants-1.5``); the timing under the 850 MHz constraints,
  with release 1.5's one exception in a file of its own
  (``constraints/knifefish_hrt_1_5_850.sdc``).
* A fresh review (rows R5-1 to R5-6) found the home map's pins moving within
  a cycle at a core reset, the asynchronous ``link_cpl_ready``, the
  testbench's first edge from a random start, and text out of step; each
  has its fix or its reason.
* Hand-off: ``make handoff-1.5`` (``make handoff-1.4`` is retired with
  release 1.4). The hand-off scripts now read a level's SDC with the files
  it sources from beside it put in place, since release 1.5's top file
  sources the 950 MHz one.
* CI starts the sign-off's checks of the testbench first and runs them
  beside the flow's steps, which go three at a time.
* ``make -j3 signoff`` runs the layouts and the own checks beside the one
  sign-off at a time.

Sign-off
~~~~~~~~

From a clean checkout of the release commit, one ``make signoff`` rebuilt
every level of the eight configurations and ran their sign-off, each with
``--record`` (run X, where three of the layouts were built ahead by a
second make in the same build). Both release 1.5 levels came out byte for byte as in
the main build's runs of commit 9b0350e, whose design sources they share,
and ``runs/signoff.csv`` was written again unchanged.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
   * - ``hrt_tracker``
     - SIGNOFF PASS (28 checks passed)
   * - ``knifefish_hrt`` (release 1.0's top)
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt_eco1`` (release 1.1's top)
     - SIGNOFF PASS (30 checks passed)
   * - ``knifefish_hrt_impl2`` (release 1.2's top)
     - SIGNOFF PASS (30 checks passed)
   * - ``hrt_tracker_950`` (release 1.3)
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt_950`` (release 1.3)
     - SIGNOFF PASS (30 checks passed)
   * - ``hrt_tracker_950_spares`` (release 1.5)
     - SIGNOFF PASS (29 checks passed, setup +51.4 ps, hold +10.8 ps)
   * - ``knifefish_hrt_950_spares`` (release 1.5)
     - SIGNOFF PASS (30 checks passed, setup +62.0 ps, hold +6.1 ps)

signoff/pending is empty. The own checks of releases 1.0 to 1.3 ran in that
make and passed. Release 1.5's own checks ran on a copy of the same build,
in a second checkout of the same commit, started beside the last sign-offs
so that the run fitted the working session.

A second clean run then put every own check inside the make (run X8): one
``make -j3 signoff`` of a clean checkout of commit a04fef0, which adds to
the release commit only the make rules that let the layouts and the own
checks run beside the one sign-off at a time. It ended with exit 0 after
199 minutes, with SIGNOFF PASS for all eight configurations as in the
table above, every own check of every level passed inside it, the
databases of all eight levels the same as run X's, and
``runs/signoff.csv`` unchanged. The own checks of release 1.5 passed in
both runs with the same figures: flat timing
(+56.5 ps setup, +8.2 ps hold, every register timed in both modes), the
census (16,878 instances, 380 hold buffers, 82 on scan paths, 4 registers
off the chains, 483 spares apart), the spare checks and their bad case, the
netlist targets, the floorplan checks, the scan shift through every chain,
the equivalence of both final netlists with the patched RTL, the recovery
and removal report of the reset registers, the twelve runs in four states,
the RTL survey (0 of 64 starts stop), the 16 random starts of both final
netlists, the timing under the 850 MHz constraints (flat +180.5 ps setup,
+8.2 ps hold), the trial of the worked fixes and the twelve mutants of the
reset fix (all killed). ``make handoff-1.5`` built and read back 30 views
and both spare tables on run X's build and again on run X8's, and ``make
handoff``, ``make handoff-950``, ``make handoff-1.1`` and ``make
handoff-1.0`` still build on both. On 15 cores run X8 took 199 minutes,
against 256 minutes to the last verdict of run X, which ran without release
1.5's own checks. Those take another 71 minutes.

``signoff run --release`` of both release 1.5 configurations then ran on
the same build, one at a time: ``hrt_tracker_950_spares`` SIGNOFF PASS (30
checks passed) and ``knifefish_hrt_950_spares`` SIGNOFF PASS (31 checks
passed). The partition's draw of mutants in that run left two survivors
that the check allows, 25 (a bit of the picker's ``last_index`` inverted in
a compare) and 90 (``starve_half[1]`` stuck at 1), of the kind that run R5
found to need the partition's unit testbench, which a release run does not
count. The whole sign-off of run X, which counts it, caught both. The
top's draw left three: 8, the inverted tag-gate clock that changes nothing
at the ports (run R5), and 2 and 99, an entry's ``issued`` bit reset to 1
instead of 0. A free entry's ``issued`` bit reaches no output, which
``make survivor-issued-reset`` proves for one entry with its release fed
back, and the partition's unit testbench with its invariants stops on a
copy carrying the change (run X7).

Later commits change only make rules for parallel runs (the sign-off's and
CI's), tests outside the sign-off, and documents.

Test and sign-off commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` is the test command, which CI runs. It synthesizes and places
both levels, checks the floorplan, the scan chains and the netlists, proves
the placed partition equal to its RTL, runs the sign-off's checks of the
testbench (lock, design, bench, coverage, mutants) and its early constraint
checks at both levels, and the lock, design, bench and mutants checks of the
ECO's configuration on the patched copy. It also places the second
implementation of the top (release 1.2), checks its floorplan and runs the
sign-off's early checks on its placed layout, and shows that a stale ECO
patch stops the build. For the 950 MHz grade it places the partition, checks
its floorplan and proves it equal to its RTL, and runs the sign-off's early
checks on the placed partition and on the top's synthesized netlist. For
release 1.4 it places the partition with its spare cells, checks its
floorplan, its spares and the spare check's own bad case (a layout without
one corner cluster must fail), proves it equal to its RTL, and runs the
sign-off's early checks on it and on the top. Since release 1.5 these are
release 1.5's levels, and CI also shows that a stale release 1.5 patch stops
the build and runs the survey of 64 random starts of release 1.5's RTL,
every one of which must pass. The sign-off's checks start first and run
beside the flow's steps, which go three at a time. CI passed on a clean
checkout of commit 7a842f6 with an empty home folder in 11 minutes 47
seconds with nothing else running, and on one of 4fca805 in 17 minutes 6
seconds beside a clean ``make -j3 signoff``. At the previous landing, with
the flow's steps one at a time, it took 23 minutes 32 seconds.

``make signoff`` rebuilds both levels to GDS, runs the whole sign-off of
each (the partition first, with ``--record``) and the project's own checks
on the final netlists (flat timing, the scan shift through every chain, the
netlist targets, and the four-state and random-start testbench runs). It
then makes ECO 1. It applies the patches in ``eco/`` to a copy below
``build/``, synthesizes the patched top, runs the ECO stage on the released
top's routed database, checks the committed ``[frozen]`` table against the
ECO's change record, and runs the ECO's whole sign-off with ``--record`` and
the same own checks on the ECO's netlist, with its equivalence to the
patched RTL. Next it lays out the second implementation from the same
patched synthesis and runs its whole sign-off with ``--record`` and its own
checks (flat timing with a setup bound of +40 ps, the census with its
limits, the scan shift, its equivalence to the patched RTL and the check of
the committed pin table). Then it lays out the 950 MHz grade, partition
first, and runs the whole sign-off of both levels with ``--record`` and
their own checks (flat timing at 1.052 ns, the netlist targets, the census,
the scan shift through every chain of both levels, the equivalence of each
final netlist with its RTL, the floorplan checks, and the patched testbench
in four states and from random starts). Last it lays out release 1.4's two
levels with their spare cells and runs their whole sign-off with
``--record`` and their own checks. These are release 1.3's, the spare check
of both levels and its bad case, the trial of the worked fixes on the routed
top (runs U6 and V2), the pictures with the spare clusters framed, and last
the top's spare check. Flat timing times every register in shift mode too.
For release 1.5 these two levels are built from the patched copy of the
sources, and their own checks add the RTL survey of 64 random starts, 16
random starts of both final netlists together in the four-state simulator,
the recovery and removal report of the reset registers, release 1.5's timing
under the 850 MHz constraints and the twelve mutants of the reset fix
(``make reset-mutants-1.5``). ``make signoff`` runs outside CI. Run as
``make -j3 signoff``, the layouts and the own checks run beside the one
sign-off at a time (the sign-off targets form one chain), and the own checks
wait for every layout and go one after another.

``make handoff`` builds the hand-off views of release 1.2 (the top's from
the second implementation, the partition's as released) into
``build/handoff/``. These are GDS, LEF, Liberty at SS, TT and FF in
functional and in shift mode, netlists, SPEF, the SDC of each mode and the
scan chain reports, each read back and listed in a manifest. ``make
handoff-950`` builds release 1.3's views of both 950 MHz levels in the same
way into ``build/handoff_950/``. ``make handoff-1.5`` builds release 1.5's
views and a table of every spare cell of each level (instance, cell, centre,
cluster, tie net, read back against the physical netlist) into
``build/handoff_1.5/``. ``make handoff-1.1`` and ``make handoff-1.0`` build
the earlier releases' views. Release 1.4's ``make handoff-1.4`` is retired
with it, and runs from its own commit.

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``link_cpl_ready`` is the one output that changes between edges: it falls
  as ``rst_n`` falls, so that the port takes no completion in the cycle in
  which the reset asserts. A link layer that runs on while the block is in
  core reset must treat it as asynchronous then (review row R5-2).
* Every other port may still complete a transfer that the block presented
  before ``rst_n`` fell at edge F, which the block then forgets, as the
  interface states.
* Four registers are off the chains. Scan neither loads nor observes them,
  and the faults of their D inputs are left to functional tests of the
  reset.
* The mutants that remove only one of a store's or the queue's two enable
  hold-offs change no port and trip no memory model: a read or a write alone
  in reset is harmless. They are caught only by the checks bound into the
  RTL, which the netlists' runs do not read.
* The limit compare's worked fix keeps +29.0 ps of setup on placement
  estimates with the specification's mapping, and +17.5 ps with the second
  mapping, 2.5 ps short of the +20 ps aim (review row R4-2).
* Releases 1.0 to 1.3 carry R4-11: from a random power-up state a header
  store can be read and written at one address before the reset has acted,
  and the memory model stops on that (5 of 64 random starts of their RTL,
  run W2). A chip-level simulation of those releases must hold ``rst_n`` low
  from time 0 and judge no memory check before F+4 (Knifefish-HRT
  integration notes).
* Release 1.5's bench starts ``rst_n`` high and lowers it 0.1 ns into the
  run, so that the simulated clear sees an edge. A chip-level bench of
  release 1.5 should do the same.
* Release 1.4's open points on the partition's and the top's margins
  against release 1.3 stand, with release 1.5's figures in run record X.

Release 1.4
-----------

Release 1.4 is commit 418adc3. It is release 1.3 laid out again with spare
cells in the base layers of both levels, so that a small fix after tapeout
can be made in metal alone. Function, netlists, constraints, design lists
and the abstract of both levels are release 1.3's. The 950 MHz part also
meets the 850 MHz constraints (runs U5 and V2), so this base serves both
speeds. Release 1.2, the 850 MHz layout, stays without spares, and releases
1.0 to 1.3 keep their scripts and databases. A first cut of release 1.4,
commit 703c241 (run U), kept release 1.3's end margins on the top, whose
clusters there held no flop; this release supersedes it with wider margins
and complete clusters, and its partition is the first cut's. Later commits
add two studies that change no database, netlist, configuration or
hand-off of any release (run record W): a second mapping in the trial of
the worked fixes (one of ``make signoff``'s own checks), and
a survey of random starts with a candidate fix of the open item R4-11,
applied to a copy of the sources only.

What changed
~~~~~~~~~~~~

* Spare cells: clusters of 21 cells (two INVx2, NAND2x1, two NOR2x1,
  AND2x2, two OR2x2, AND3x1, two AND4x1, OR4x1, AND5x1, AO21x1, OAI21x1 and
  XNOR2x2 in LVT, two SDFHx1 and three TIELOx1 in RVT), 16 in each partition
  (336 cells, 1.40% of its instances) and 22 in the top (462, 2.71%), each
  with the whole mix. They are placed after global placement by
  ``flow/lib/spares.tcl``, sourced through a new hook of the placement stage
  (``PLACE_STEPS``) from ``flow/hrt_tracker_950_spares/`` and
  ``flow/knifefish_hrt_950_spares/``; the rest is release 1.3's stage
  scripts. Inputs are tied low, gates, ties and tie nets are dont_touch, and
  the flops hang on the clock tree and the scan enable tree, on no chain.
  Every standard cell is within 20.8 um (partition) and 24.9 um (top) of a
  complete cluster.
* The top's end margins are 2.70 um in place of 2.16 um and its middle
  region 68.92 um in place of 70 um, read by every stage from
  ``flow/knifefish_hrt_950_spares/floorplan_settings.tcl`` through a new
  hook of the top's setup (``TOP_FLOORPLAN_SETTINGS``). The partitions stand
  0.54 um nearer the centre; the outline, pins, channels and the middle
  region's centre line are release 1.3's. The margin rows then fit an
  SDFHx1. The released scripts give the released databases byte for byte
  with both hooks.
* The plan (Knifefish-HRT specification, Release 1.4) derives the mix and
  the sites from three worked fixes. A fresh review (rows R4-1 to R4-10)
  found that no flop fitted release 1.3's margins and that the range
  compares' fix would fail setup at the full reach, which moved two
  clusters beside the compares. Runs U6 and V2 make all three fixes on the
  routed top, in memory, and time them: all pass.
* Checks: the spare check (share, complete clusters, 30 um reach, ties) with
  its bad case, the census with spares as a kind of their own, and flat
  timing that now times every register in shift mode and counts them
  (review R3-3), on every top.
* Sign-off: ``hrt_tracker_950_spares`` and ``knifefish_hrt_950_spares``, with
  the locked 950 MHz limits and ``[frozen]`` tables against release 1.3's
  routed DEF of each level. CI adds the spare partition's placement with its
  floorplan and spare checks, its equivalence, and the early sign-off of
  both levels.
* Hand-off: ``make handoff-1.4`` builds release 1.4's views and a table of
  every spare of each level, each read back and listed in the manifest.

Sign-off
~~~~~~~~

From a clean checkout of the release commit, one ``make signoff`` rebuilt
every level of the eight configurations and ran their sign-off and the
project's own checks (130 minutes on 15 cores, run V).

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
   * - ``hrt_tracker``
     - SIGNOFF PASS (28 checks passed)
   * - ``knifefish_hrt`` (release 1.0's top)
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt_eco1`` (release 1.1's top)
     - SIGNOFF PASS (30 checks passed)
   * - ``knifefish_hrt_impl2`` (release 1.2's top)
     - SIGNOFF PASS (30 checks passed)
   * - ``hrt_tracker_950`` (release 1.3)
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt_950`` (release 1.3)
     - SIGNOFF PASS (30 checks passed)
   * - ``hrt_tracker_950_spares`` (release 1.4)
     - SIGNOFF OPEN (28 checks passed; ``gatesim`` open, review row R4-11)
   * - ``knifefish_hrt_950_spares`` (release 1.4)
     - SIGNOFF OPEN (29 checks passed; ``levels`` open on the partition's
       verdict)

Release 1.4 is not signed off. ``signoff run --release``, which allows no open
item, ran on run V's build and gave SIGNOFF FAIL for
``hrt_tracker_950_spares`` (29 checks passed, ``gatesim`` failed) and for
``knifefish_hrt_950_spares`` (30 passed, ``levels`` failed). ``make handoff-1.4``
built and read back release 1.4's 30 files there, and ``make
handoff-950``, ``make handoff``, ``make handoff-1.1`` and ``make
handoff-1.0`` still built. CI passed on a clean checkout of the release
commit with an empty home folder in 15 minutes 17 seconds, while ``make
signoff`` ran beside it.

The project's own checks passed on every top in run V: flat timing of every
top in both modes at SS and FF, with every register timed (release 1.4:
setup +58.6 ps at SS, hold +3.3 ps at FF), the census of release 1.4's top
against release 1.2's limits (17,023 instances, 263 hold buffers, 34 on
scan paths, 462 spares apart), the scan shift through the partition's 8
chains and the top's 40, the netlist targets (SLVT 1.2% and 7.4%), the
equivalence of both final netlists with their RTL, the floorplan checks,
the spare checks of both levels and the check's own bad case, the trial of
the worked fixes (run V2), the four-state and random-start runs of the
patched testbench at 1.052 ns, and the pictures.

Open points
~~~~~~~~~~~

* Every gate-level run of the partition's final netlist from the sign-off's
  third random start stops at the first clock edge on the memory model's
  check of a read and a write of one address, before the reset has acted.
  The store's enables are not held off during the reset in the RTL, which
  this release may not change. Open in signoff/pending (review row R4-11);
  the sign-off reads the top as open too, since it counts the partition's
  verdict. The check is latent in every release: the RTL that releases 1.1
  to 1.4 share stops on it from 5 of 64 random starts with every assertion
  kept (run W2), at the first three clock edges, so the earlier releases'
  gate-level verdicts hold by the draw of the sign-off's three starts.
  Holding the enables off in the tracker's registered reset cannot fix it,
  since every register of the core reset's path is synchronous. A candidate
  for a later release, on a copy of the sources only, asserts the core reset
  at once through its synchronizer and the top's pipeline registers and
  holds both store enables off while the tracker's reset input is high: 0 of
  64 starts collide and the twelve testbench runs pass (run W2). On a
  separate clone with the candidate, and two one-line flow changes that
  let the top use and skip the kit's flop with an asynchronous set, both
  levels laid out again pass every gate-level run of the sign-off; their
  whole sign-offs fail only on the locked RTL, the stale pending row, the
  new reset's crossing entries and the recorded figures (run W3).
* The limit compare's worked fix keeps only +2.8 ps of setup at SS on
  placement estimates (run V2; +60.2 ps on the first cut, run U6). Run W1
  traces it to the load that the ORs' wires add to ``line[0]``'s two nets
  (13.6 to 29.1 fF) and to the eight OR-capable spares beside the compares,
  which leave half the ranges an OR 18 to 30 um away; a second mapping (the
  OR behind the compare's gate) keeps +34.0 to +46.5 ps where an OR2x2 is
  near, but the whole fix still +2.8 ps. The top's
  worst path, the same compare, lost 23 ps against the first cut (+66.3
  against +89.4 ps at the sign-off; +57.7 ps in release 1.3), since the
  launch and capture registers share less of the new clock tree (10.0 ps
  of reconvergence credit against 37.4 ps). A metal-only change of the
  compare must be timed on its routed wires and may need a stronger gate.
* The partition lost 12.8 ps of setup at the sign-off (+55.8 against
  +68.6 ps), since the spares move the cells around them when legalized;
  it still passes. Flat, the worst path into the partitions fell from
  +420.6 to +358.7 ps against release 1.3, on a weak pair of repair
  inverters (run record V).
* The middle region is 1.5% narrower than release 1.3's to make room for
  the margins' flops.
* The worked fixes were made in memory on placement estimates, not routed
  or signed off. A metal-only fix that uses a spare flop leaves one
  register off the scan chains unless it also joins it to a chain.
* Release 1.3's open points stand, but for the flat timing in shift mode.

Release 1.3
-----------

Release 1.3 is commit 6637914. It is a 950 MHz speed grade of release 1.2:
the same function (the patched RTL and testbench of release 1.1), the same
abstract at both levels, and a core clock of 1.052 ns. The abstract covers
the outline, pins, pin order and the top's power grid, so chip integration
takes the same LEF at either grade. Release 1.2 stays the 850 MHz part, and
releases 1.0 to 1.2 keep their scripts, constraints and databases.

.. image:: ../runs/pictures/knifefish_hrt_950_small.png
   :alt: routed top level, partitions u_bank0 to u_bank3 and the middle region

The routed top level of the 950 MHz grade (release 1.3, run S), without its
M8 and M9 power mesh. The four partitions stand in a row with 10 um
channels, the top's wires cross them on M6, and the home map and the two
link-queue macros sit in the middle region.

What changed
~~~~~~~~~~~~

* Constraints of both levels at 1.052 ns (``constraints/*_950.sdc``): mesh
  and other core-clock ports 421 ps outside, link ports 528 ps, the
  partition's ports 627 ps, each the share of the cycle it has at 850 MHz.
  Scan shift and ``cfg_clk`` stay at 100 MHz.
* Run S0 timed release 1.2 at the new period. The partition kept +6.1 ps,
  and the top failed by 56.5 ps on the range compare into the ingress
  buffer. Both levels synthesized again at the new period, which rebuilt
  that compare, and laid out with the released stage scripts. The partition's run takes the grade's constraints
  and setup margins from ``flow/hrt_tracker_950/settings.tcl``. The top runs
  release 1.2's scripts on its floorplan, pins and grid, and its clock stage
  takes steps of its own from ``flow/knifefish_hrt_950/clock_steps.tcl``: the
  range registers' clock gates hang from tree nets ahead of the registers'
  mean, and the scan chains take a shorter walk inside each leaf group
  (about 3,000 um a chain against release 1.2's 3,400). Its
  ECO sessions hold every end to 4 ps of hold on their own extraction.
  The released scripts take these settings through two hooks and give the
  released databases byte for byte.
* A fault in the re-stitch of the top's scan chains, shared with release
  1.2's flow, is fixed: the walk back from ``scan_out`` could pass a repair
  buffer that also fed functional loads and cut its input. The sign-off's
  equivalence check found it in trial S1. Release 1.2's
  layout has no such buffer, and its clock stage gives the same database with
  the fix.
* Sign-off: two configurations, ``hrt_tracker_950`` and ``knifefish_hrt_950``,
  with the locked limits of the grade and ``[frozen]`` tables against the
  released partition and release 1.2's top. The top's modes and partition
  views at 850 MHz moved to ``signoff/knifefish_hrt.850.toml``, which the
  released configurations include. CI adds the 950 MHz partition's
  placement, floorplan check and equivalence, and the early sign-off of both
  levels.
* Hand-off: ``make handoff-950`` builds release 1.3's 28 views (GDS, LEF,
  Liberty of both modes at SS, TT and FF, netlists, SPEF, SDC and chain
  reports of both levels), each read back and listed in the manifest.
  ``make handoff`` still builds release 1.2's.
* Documents: the specification (Release 1.3), the review table (R3-1 to
  R3-5), the integration notes, and the run records S0, S1 to S8 and S. The
  fresh review of the plan corrected its reading of the worst paths.

Sign-off
~~~~~~~~

From a clean checkout of commit e609609, the parent of the release commit,
which differs from it only in a prerequisite of the CI target
``early-knifefish_hrt_950``, one ``make signoff`` rebuilt every
level of the six configurations, ECO and both grades included, and ran their
sign-off and the project's own checks (114 minutes on 15 cores, run S).

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
   * - ``hrt_tracker``
     - SIGNOFF PASS (28 checks passed)
   * - ``knifefish_hrt`` (release 1.0's top)
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt_eco1`` (release 1.1's top)
     - SIGNOFF PASS (30 checks passed)
   * - ``knifefish_hrt_impl2`` (release 1.2's top)
     - SIGNOFF PASS (30 checks passed)
   * - ``hrt_tracker_950``
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt_950``
     - SIGNOFF PASS (30 checks passed)

``signoff run --release`` then passed on the same build for
``hrt_tracker_950`` (SIGNOFF PASS, 30 checks passed) and for
``knifefish_hrt_950`` (SIGNOFF PASS, 31 checks passed). ``make handoff-950``
and ``make handoff`` then built and read back release 1.3's and release
1.2's 28 views each on that build. CI passed on a clean checkout of the
release commit in 15 minutes 11 seconds.

The project's own checks passed on the 950 MHz levels in the same run: flat
timing across both levels in both modes at SS and FF (setup +47.1 ps at SS,
hold +4.2 ps at FF), the census against release 1.2's limits (16,802
instances, 181 hold buffers, 28 on scan paths), the scan shift through the
partition's 8 chains and the top's 40, the netlist targets (SLVT 1.3% in the
partition, 7.6% in the top), the equivalence of both final netlists with
their RTL, the floorplan checks of both levels, and the four-state and
random-start runs of the patched testbench at 1.052 ns. The checks of the
earlier releases passed as before. Later commits change documents, run
records and the recorded figures only.

.. list-table:: both grades side by side (sign-off figures unless marked)
   :header-rows: 1

   * - figure
     - release 1.2, 850 MHz (I2)
     - release 1.3, 950 MHz (S)
   * - partition setup, hold
     - +127.1 ps, +10.9 ps
     - +68.6 ps, +10.3 ps
   * - top setup, hold
     - +76.3 ps, +2.0 ps
     - +57.7 ps, +1.8 ps
   * - flat setup at SS, hold (worst of SS and FF, both modes)
     - +68.6 ps, +3.0 ps
     - +47.1 ps, +4.2 ps
   * - top instances without fillers and taps (census)
     - 16,552: 13,481 logic, 632 clock, 279 hold (18 on scan), 2,153 repair,
       7 macros
     - 16,802: 13,634 logic, 746 clock, 181 hold (28 on scan), 2,234
       repair, 7 macros
   * - partition instances (final netlist)
     - 24,049
     - 24,103
   * - SLVT share, partition and top
     - 3.5% and 6.9%
     - 1.3% and 7.6%
   * - power of the sustained workload at TT
     - 86.84 mW (top 21.52 mW, partition 16.33 mW)
     - 92.39 mW (top 23.25 mW, partition 17.29 mW)
   * - static IR drop, top VDD and VSS; partition
     - 0.98% and 1.62%; 0.69%
     - 0.94% and 1.76%; 0.75%
   * - top clock skew, port skew at SS (sign-off)
     - 17.8 ps, 10.0 ps
     - 61.5 ps, 25.8 ps
   * - chain wire on the top, ``clk`` chains
     - 2,791 to 3,582 um
     - 2,611 to 3,402 um

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* The chains' wire fell by about a tenth, not to release 1.1's 1,800 um.
  With links inside a leaf net, the bit-by-bit placement of the gated
  registers bounds it (run record S1 to S8, S5). Chains in placement order
  would take 290 hold buffers on scan paths.
* The range registers' clock gates reach 4.5 ps ahead of the mean on average
  at SS, not the 20 ps aimed at, with each gate's registers between 34 ps
  ahead and 28 ps behind, since a gate steps from one tree net to the next.
  This raises the sign-off's clock skew of the top from 17.8 to 61.5 ps and
  its port skew from 10.0 to 25.8 ps (limit 52.6 ps). Moving the ingress
  buffer's gates later, which the review proposed, was not done.
* The top's hold at FF is +1.8 ps at the sign-off; its extraction reads
  about 2 to 3 ps less than the flow's on the paths into the home map.
* In shift mode the flow's timing and the project's flat timing see only the
  registers that no clock gate drives; the gated ones are judged by the
  sign-off's shift-mode timing alone (review R3-3). Release 1.4's job made
  the flat timing time every register, and release 1.3's top then passes in
  both modes (shift hold +4.2 ps at FF).
* Power rises with the clock: 92.4 mW against 86.8 mW at 850 MHz. The figures
  through the memories, the power and the IR drop are estimates, as before.
  The DRC deck ran on a sample of windows.
* Release 1.2's open points stand.

Release 1.2
-----------

Release 1.2 is commit a469c50. It is a second implementation of the top
level with release 1.1's function: the same patched RTL and testbench, the
partitions as released, and the top's outline, pins, pin order and power grid
of release 1.1, so chip integration takes the same abstract. The layout was
made again to take out the hold and repair buffers that the first one
gathered (runs C1 and I2). Run C1 found the causes on release 1.1's
database. The router's hold repair padded ends that already met hold, at
three stages, and the timing-driven placer kept the buffers of its early
passes.

What changed
~~~~~~~~~~~~

* Layout of the top, in ``flow/knifefish_hrt_impl2/``: the released
  floorplan and grid scripts with release 1.1's pins put back from a table;
  a placement that keeps none of the placer's early buffers; the scan chains
  stitched again by clock leaf net once the tree stands (same ports, same
  lengths, chain 7 on ``cfg_clk``, no lock-up latches); hold repair that
  mends only ends missing a 2 ps margin (1 ps in the ECO) with the kit's
  delay cells allowed for it; setup margins of 40 and 30 ps at the tree and
  route stages. The reasons are in run record C1 and the specification,
  Release 1.2.
* Results: 16,552 instances in the top without fillers and taps (20,129 in
  release 1.1), 279 hold buffers (3,176), 18 of them on scan paths (2,208),
  2,153 repair buffers (2,596), 632 clock buffers (803), flat setup at SS
  +68.6 ps (+13.3 ps). Hold ends nearer 0 than before, since ends that met
  hold got no buffer: +2.0 ps at the top's sign-off and +3.0 ps flat.
* Sign-off: a fourth configuration, ``knifefish_hrt_impl2``, with the top's
  limits and shared set-up, the patched design list, a ``[frozen]`` table
  that holds ports, pins, pin order and outline to release 1.1's routed top,
  and a goal on power. The project's own checks add the census with its
  limits, flat timing with a +40 ps setup bound, and the check of the pin
  table. CI places the second implementation and runs the sign-off's early
  checks on it.
* Hand-off: the top from the second implementation; shift-mode Liberty views
  of both levels at SS, TT and FF, and the chain reports, which the shift
  simulation of the final netlists was written from (Knifefish-HRT
  integration notes, Hand-off files).
* Documents: the specification (Release 1.2), the review table (R2-1 to
  R2-6), the integration notes and the run records C1 and I2.

Sign-off
~~~~~~~~

From a clean checkout of commit a469c50, one ``make signoff`` rebuilt the
partition, release 1.0's top, the ECO and the second implementation, and ran
the sign-off of the four configurations and the project's own checks
(run I2, 73 minutes on 15 cores). ``signoff run --release`` of the second
implementation then ran on the same build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``hrt_tracker``
     - SIGNOFF PASS (28 checks passed)
     - not run again (the partition is unchanged since release 1.0)
   * - ``knifefish_hrt`` (release 1.0's top)
     - SIGNOFF PASS (29 checks passed)
     - not run again (release 1.0's passed)
   * - ``knifefish_hrt_eco1`` (release 1.1's top)
     - SIGNOFF PASS (30 checks passed)
     - not run again (release 1.1's passed)
   * - ``knifefish_hrt_impl2`` (release 1.2's top)
     - SIGNOFF PASS (30 checks passed)
     - SIGNOFF PASS (31 checks passed)

The project's own checks passed on the three tops in the same run: flat
timing across both levels in both modes at SS and FF (on release 1.2's top
with its +40 ps setup bound: +68.6 ps at SS, hold +3.0 ps at FF), the scan
shift through all 40 chains of each top, the netlist targets, the census of
release 1.2's top against its limits (16,552 instances, 279 hold buffers, 18
on scan paths), the equivalence of the ECO's and of release 1.2's final
netlists with the patched RTL, the check of the committed pin table, and the
four-state and random-start runs of the released and the patched testbench.

The hand-off views of release 1.2 come from ``make handoff`` on that build:
28 files, each read back and listed in the manifest. Release 1.1's set still
builds with ``make handoff-1.1`` (20 files, checked on this machine before
the release run). Releases 1.1 (commit e592b79) and 1.0 (commit ed501ff)
still build, with ``make handoff-1.1`` and ``make handoff-1.0`` for their
views. Later commits change documents, run records and the recorded figures
(``runs/signoff.csv``, written by run I2) only.

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* The 185 hold buffers behind input ports follow from the constraints, whose
  minimum input delay is 0 at the mean clock arrival, and the 68 in front of
  the link queue from the memories' 50 ps hold time. They stay.
* The top's own power fell only from 21.6 to 21.5 mW: the hold buffers on the
  chains toggle little in functional mode, and the new chain order about
  doubles the scan wire that loads each flop's output.
* Hold slack at FF is smaller than in release 1.1 (+3.0 ps flat against
  +11.5 ps), by design: no end that met the margin was padded.
* Release 1.1's open points stand: the drain procedure rests on the mesh
  stop's bounce credits, and the testbench does not time a request that
  waited in the ingress path.
* Figures through the memories, the power and the IR drop are estimates, as
  before. The DRC deck ran on a sample of windows.

Release 1.1
-----------

Release 1.1 is commit e592b79. It is release 1.0 with one functional
ECO on the top level: the read-only register ``TRACKER_OCCUPANCY`` at
register-port address 0x144, whose four fields give each bank's taken
entries (Knifefish-HRT interface, Tracker occupancy). Software reads it to
drain the block before a planned core reset. The partitions, pins, pin
order, outline, power grid and clock tree are those of release 1.0. The RTL
and test changes are patches in ``eco/``, and the released sources and
scripts are unchanged and still rebuild release 1.0.

What changed
~~~~~~~~~~~~

* RTL, as a patch (``eco/rtl.patch``): an 8-bit subtractor per bank on the
  decoder's dispatch credit counters, and address 0x144 in the register
  port's read multiplexer. No register was added.
* Reference model and top-level testbench, as a patch (``eco/tests.patch``):
  the count per bank and edge, and checks of the register in the existing
  twelve runs (tb/README.rst, Release 1.1).
* Layout: the ECO stage copied the 32 changed ``read_hold`` cones into the
  released routed top, swept the old ones and routed the change (run E1).
  Cells added 994, removed 893, resized 0, moved 0; nets routed
  again 4,997 (the sign-off's count).
* Sign-off set-up: the released top's configuration now includes its
  supply feed, modes, memories, partitions, scan and crossings from a shared
  file that the ECO's configuration includes too. Its checks are unchanged,
  and run T7 passed them. The ECO's own configuration adds its design list
  (the patched copy), its ``[frozen]`` table and its goals.
* Documents: the interface (register map, Tracker occupancy, Resets), the
  specification (Release 1.1), the review table (E1-1 to E1-11), the
  integration notes and the run records.

Sign-off
~~~~~~~~

From a clean checkout of commit e592b79, one ``make signoff`` rebuilt
both released levels, made the ECO, and ran the sign-off of the three
configurations and the project's own checks (runs R7, T7 and E1, 60
minutes on 15 cores). ``signoff run --release`` then ran on the same build.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``hrt_tracker``
     - SIGNOFF PASS (28 checks passed)
     - not run again (release 1.0's passed, and the partition is unchanged)
   * - ``knifefish_hrt`` (release 1.0's top)
     - SIGNOFF PASS (29 checks passed)
     - not run again (release 1.0's passed)
   * - ``knifefish_hrt_eco1`` (release 1.1's top)
     - SIGNOFF PASS (30 checks passed)
     - SIGNOFF PASS (31 checks passed)

The project's own checks passed on both tops in the same run: flat timing
across both levels in both modes at SS and FF, the scan shift through all 48
chains, the netlist targets, the four-state and random-start runs of the
released and of the patched testbench, and the equivalence of the ECO's
final netlist with the patched RTL.

The hand-off views of release 1.1 come from ``make handoff`` on that build:
the top's from the ECO's final database, the partition's as released, each
read back and listed in the manifest. ``make handoff-1.1`` builds them now
(Knifefish-HRT integration notes). Later commits change documents, run
records and the recorded figures (``runs/signoff.csv``, written by that run)
only.

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* The drain procedure rests on the mesh stop: the register does not see the
  ingress buffer and the decoder, so the wait before the last read holds
  only for a mesh stop that holds at least 4 bounce credits and grants each
  again within a known time (review row E1-1). An ingress-busy status bit
  would remove that condition and is left for a later release.
* The testbench does not time a request that had to wait in the ingress
  path: such a request is only bounded by what the ports show (tb/README.rst,
  Release 1.1).
* Figures through the memories, the power and the IR drop are estimates, as
  in release 1.0. The DRC deck ran on a sample of 94 of 468 windows.

Release 1.0
-----------

Release 1.0 is commit ed501ff. It is the whole block, the top level
``knifefish_hrt`` with four hardened copies of the tracker partition
``hrt_tracker``, signed off at both levels in ASAP7 at 850 MHz.

From a clean checkout of that commit, ``make signoff`` rebuilt both levels to
GDS and ran the sign-off of each and the project's own checks (runs R6 and
T6), and ``signoff run --release`` then passed at both levels on the same
build. The RTL was frozen at commit 192ec7d, and release 1.1 changes it only
through its patch. Release 1.0's figures still stand, because the clean build
of release 1.1 reproduced them (runs R7 and T7). ``make handoff-1.0`` builds
release 1.0's views.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``signoff run --release``
   * - ``hrt_tracker``
     - SIGNOFF PASS (27 checks passed)
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt``
     - SIGNOFF PASS (28 checks passed)
     - SIGNOFF PASS (30 checks passed)

The project's own checks passed in the same run: flat timing across both
levels in both modes at SS and FF, the scan shift through all 48 chains, the
netlist targets (SLVT share, no withdrawn macro), and the four-state and
random-start testbench runs.

The hand-off views of both levels come from ``make handoff`` on that build:
GDS (the top's with the partitions merged), LEF abstracts, Liberty at SS, TT
and FF, netlists with and without physical cells, SPEF and the SDC of each
mode, each read back and listed in a manifest (Knifefish-HRT integration
notes, Hand-off files).

Nothing is open in the sign-off. Figures through the memories, the power and
the IR drop are estimates, because the memories' views are typical only and
their power is the specification's figure. The DRC deck ran on a sample of
windows, and the kit has no antenna rules. The integration notes list what
was not checked.

Targets of earlier releases
---------------------------

The targets are the specification's, and each figure names its run. Runs R6
and T6 are one ``make signoff`` of commit ed501ff, and runs R7, T7 and E1 one
``make signoff`` of release 1.1's commit. Run I2 is the release run of
release 1.2's commit, which rebuilt and signed off all four configurations,
and run S the release run of release 1.3's commit, which rebuilt and signed
off all six. Release 1.3's figures are at its own period. Run V is one
``make signoff`` of release 1.4's commit, which rebuilt all eight
configurations. Its figures for release 1.4 equal those of run V1 in the
main build, byte for byte in the databases. The partition of release 1.4 is
that of run U, the first cut. Figures that rest on the memories are
estimates, because the fakeregfile_64x64 and fakeram7_256x32 views are
typical only (their delays are derated by 10% at every corner), and their
power in the IR analysis is the specification's figure, not a model's.
Where a release leaves a figure as it was, its column says so. Release
1.5's figures are in the project's README, Targets and results.

.. list-table::
   :header-rows: 1
   :widths: 16 11 15 12 12 12 14 8

   * - target (the specification's)
     - limit
     - release 1.0 (R6, T6)
     - release 1.1 (E1)
     - release 1.2 (I2)
     - release 1.3 (S)
     - release 1.4 (V)
     - run
   * - clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty
     - 1.176 ns (1.052 ns in releases 1.3 and 1.4)
     - setup +127.1 ps (partition), +54.0 ps (top); flat +40.1 ps (estimate
       through the memories)
     - top +34.8 ps; flat +13.3 ps
     - top +76.3 ps (sign-off); flat +68.6 ps
     - 1.052 ns: partition +68.6 ps, top +57.7 ps (sign-off); flat +47.1 ps
     - 1.052 ns: partition +55.8 ps, top +66.3 ps (sign-off); flat +58.6 ps;
       at the 850 MHz constraints flat +151.6 ps (V2)
     - R6, T6, E1, I2, S, V
   * - hold at SS and FF, 8 ps uncertainty
     - 0 ps slack
     - +10.9 ps (partition), +12.7 ps (top); flat +11.5 ps
     - top +12.7 ps; flat +11.5 ps
     - top +2.0 ps (sign-off); flat +3.0 ps
     - partition +10.3 ps, top +1.8 ps (sign-off); flat +4.2 ps
     - partition +10.2 ps, top +1.1 ps (sign-off); flat +3.3 ps, every
       register timed in both modes
     - R6, T6, E1, I2, S, V
   * - requests per cycle (sustained workload)
     - at least 0.99
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - T6, E1, I2, S, V, bench ``test=workload``
   * - completions per cycle (sustained workload)
     - at least 0.99
     - 0.9996
     - 0.9996
     - 0.9996
     - 0.9993
     - 0.9993
     - T6, E1, I2, S, V, bench ``test=workload``
   * - completion latency, completion input register to return output
       register
     - at most 7 cycles
     - 6 cycles, the largest seen
     - 6 cycles
     - 6 cycles
     - 6 cycles
     - 6 cycles
     - T6, E1, I2, S, V, bench, every run
   * - back-to-back same-line allocation at every bank
     - one per cycle
     - taken at one per cycle and sent in order
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - T6, E1, I2, S, V, bench ``test=workload``
   * - fill of every entry of every bank
     - 512 entries
     - 512 distinct indices outstanding at once
     - as 1.0, and ``TRACKER_OCCUPANCY`` reads 128 in every field
     - as 1.1
     - as 1.1
     - as 1.1
     - T6, E1, I2, S, V, bench ``test=fill``
   * - withdrawn fakeregfile_128x64 in any netlist
     - none
     - none in the six netlists; synthesis and linking refuse it
     - none in the patched synthesis and the ECO's final netlist
     - none in the second implementation's netlists
     - none in the 950 MHz levels' netlists
     - none in release 1.4's netlists
     - T6, E1, I2, S, V, ``make check-netlists``
   * - SLVT share of instances
     - at most 35%
     - partition 3.5%, top 1.3% (final netlists)
     - top 1.3%
     - top 6.9%
     - partition 1.3%, top 7.6%
     - partition 1.2%, top 7.4%, spares counted
     - R6, T6, E1, I2, S, V
   * - partition utilization
     - 52%
     - 52.1% at the floorplan, 58.7% routed
     - as released
     - as released
     - 58.4% routed
     - 59.1% routed (cell area 4,215 against 4,167 um2)
     - R6, S, U
   * - top channels
     - at most 12 um
     - 10 um
     - as released
     - 10 um (the outline is release 1.1's)
     - 10 um (release 1.2's outline)
     - 10 um (release 1.3's outline; the end margins 0.54 um wider, the
       middle region 1.08 um narrower)
     - T6, S, V
   * - die area (the outline at RTL freeze)
     - partition 8,200 um2, top 44,400 um2
     - 8,190 um2 and 44,315 um2
     - as released (the sign-off's frozen check)
     - as 1.1 (the sign-off's frozen check)
     - as 1.2 (the sign-off's frozen check, both levels)
     - as 1.3 (the sign-off's frozen check, both levels)
     - R6, T6, E1, I2, S, V
   * - static IR drop per rail (estimate)
     - 3%: top 2%, partition 1%
     - top VDD 0.86% and VSS 1.62% from the package's bumps; partition 0.69%
       and 0.65%
     - top VDD 0.86% and VSS 1.62%
     - top VDD 0.98% and VSS 1.62%
     - top VDD 0.94% and VSS 1.76%; partition 0.75%
     - top VDD 0.92% and VSS 1.76%; partition 0.75% and 0.70%
     - T6, R6, E1, I2, S, V
   * - power, sustained workload at TT (estimate)
     - none
     - 87.3 mW (each partition 16.3 mW)
     - 86.9 mW (each partition 16.3 mW)
     - 86.8 mW (the top's own share 21.5 mW, against 21.6 mW in 1.1)
     - 92.4 mW at 950 MHz (the top's own share 23.3 mW, each partition 17.3 mW)
     - 93.1 mW (top 23.4 mW, each partition 17.4 mW; the spares 0.20 mW in
       all, mostly their flops' clock pins)
     - T6, R6, E1, I2, S, V
   * - instances
     - about 102,000 (22,000 a partition, 14,000 in the top)
     - 116,224 in the final netlists without fillers and taps: 24,049 in each
       partition and 20,028 in the top
     - 20,129 in the top, 116,325 in all
     - 16,552 in the top, 112,748 in all
     - 16,802 in the top, 113,214 in all
     - 17,023 in the top and 24,062 in a partition, 113,271 in all, without
       the 1,806 spares
     - R6, T6, E1, I2, S, V
   * - ECO: released cells moved; cells added (the ECO's own targets)
     - 0; at most 1,200
     -
     - 0; 994 (893 removed, 4,997 nets rerouted)
     - not an ECO
     - not an ECO
     - not an ECO
     - E1
   * - hold buffers of the top (on scan paths); release 1.2's targets
     - at most 900 (300)
     - 2,102 (1,379) in run T4; the released database holds 3,174 (2,206)
     - 3,176 (2,208)
     - 279 (18)
     - 181 (28)
     - 263 (34)
     - C1, I2, S, V, ``make census-knifefish_hrt_impl2``, ``make census-knifefish_hrt_950``,
       ``make census-knifefish_hrt_950_spares``
   * - spare cells (release 1.4's targets): share of instances, each cell
       within reach of a complete cluster
     - 1% to 3%; 30 um
     -
     -
     -
     -
     - partition 1.40%, 20.8 um; top 2.71%, 24.9 um (run U, the first cut:
       124.8 um in the end margins)
     - U, V, ``make check-spares-*``

Exit criteria of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - criterion
     - shown by
     - run
   * - the sustained testbench run shows no completion over seven cycles and
       back-to-back same-line allocation at every bank
     - ``test=workload`` prints ``FIGURE completion_latency_cycles 6`` and
       checks one allocation per cycle at each bank, and the sign-off reads
       the figures as goals
     - T6
   * - no netlist contains the withdrawn macro
     - ``make check-netlists`` on the six netlists of both levels, and
       ``make test-withdrawn-macro``
     - T6
   * - a fill test occupies every entry of every bank
     - ``test=fill`` (and three random starts of it in four states)
     - T6
   * - a one-page rebank note gives shapes, counts and macro area before and
       after, marked as estimates
     - the Rebank note
     -
