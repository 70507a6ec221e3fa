Z: release 1.7, register accesses in a core reset
=================================================

Release 1.7 mends the register port, which made and acknowledged accesses at
the first edges of a core reset (Knifefish-HRT specification, Release 1.7).
The top is laid out again from release 1.6's sources with the mend, by
release 1.5's top flow, over release 1.5's partition. Runs Z1 and Z2 are
the work in the main build, four threads a stage. Run Z is one ``make -j3
signoff`` of a clean checkout.

Z1: the fault, the mend and its checks
--------------------------------------

Release 1.6's bench, with the new run ``regport_core_reset`` added, shows
the fault at the first write placed at A = F+1 (edge numbers are the
bench's):

.. code-block:: text

   test=regport_core_reset  FAIL  BENCH FAIL edge 1483: register 0x10e read 0x00000000, expected 0x0c705f06
   test=core_reset          FAIL  BENCH FAIL edge 14772: register 0x10e read 0x00000000, expected 0x31515e27

A copy of the bench with the failures made non-fatal failed every case at
F+1 and F+2 on release 1.6 (range registers and ``CONTROL``, among them
``cfg_ack in core reset for the access to 0x141 with access edge 1557,
after F at edge 1556``), and passed the home-map, read, F+3 and F-1 cases.
Its write at A = F read back 0, which the rule accepts.

The start of an access has to keep reading the register port's own copy of
the core reset, which lags ``rst_core`` by two edges, because the ``clk``
half must see nothing change between edges. So the mend moves the decision
to the other end: ``done`` rises two edges after the access edge, when the
copy shows ``rst_core`` as it was at that edge, and stays low if the core
was in reset, so that the access is made again after the reset. Release
1.6's seventeen runs passed on the mended RTL unchanged, and the eighteen
with the new run pass (the twelve of the sign-off in 30.9 s on a loaded
machine).

The four hand-made mutants of the mend (``make regport-mutants-1.7``) were
all killed:

.. code-block:: text

   a_check_left_out: killed       bench test=regport_core_reset: register 0x10e read 0x00000000
   b_check_polarity: killed       every run: no cfg_ack for the access to 0x142
   c_done_at_access_edge: killed  bench test=regport_core_reset: register 0x10e read 0x00000000
   d_start_during_check: killed   bench test=busy_edges: STATUS read 0x00000003 at access edge 1386 ...
   4 of 4 mutants killed; must be killed and survived: none

Mutant d makes every access twice, so a read returns the state after edge
A+1 instead of A-1, and the exact reads of ``STATUS`` and
``TRACKER_OCCUPANCY`` catch it.

The reset timing check had printed ``untimed`` for a check without a path
and gone on. It now fails on any such check that the stated exception
(removal at the synchronizer's clear pins) does not lift, and on a reset
register that it cannot find. Without the exception it fails on release
1.5's top as it must (``func FF removal u_reset.u_core_sync.meta$_DFF_PN0_/RESETN
untimed, no exception: FAIL``), and with it every other check of release
1.5's top and of release 1.7's is timed and met.

A fresh review of the mend (rows E3-1 to E3-5 of the design review)
simulated directed benches of the reset control, the register port and the
home map. Its one serious case, E3-1, is a consequence of the rule itself:
a ``CONTROL`` write that sets ``INGRESS_ENABLE`` and meets an unplanned core
reset is made after it, so the ingress opens again before software knows of
the reset. The interface states it and what software must do, and it stays
open as a decision on the rule. The other four rows were text faults, now
fixed, among them that releases 1.0 to 1.4 have the same fault at F+4.

Z2: the layout in the main build
--------------------------------

Release 1.5's top stages ran unchanged on the new copy. The top has two
flops and a few gates more than release 1.5's, but its placement and tree
came out differently throughout:

.. code-block:: text

   synth 3.0 s, 1_floorplan 1.6 s, 2_pdn 0.9 s, 3_place 11.8 s, 4_cts 50.0 s,
   5_route 22.9 s, 6_eco_shift 15.9 s, 6_eco 10.0 s, 6_final 13.3 s
   corner  setup WNS  setup TNS   hold WNS   hold TNS
   SS           38.3        0.0       30.8        0.0
   FF          242.4        0.0        8.2        0.0

A sign-off of ``knifefish_hrt_1_7`` without ``--record`` passed every check
but ``record``, which needs the recorded run (setup +46.8 ps, hold +5.9 ps,
30 checks passed). The census found 16,590 instances, 330 hold buffers (44
on scan paths) and the four reset registers off the chains; the final
netlist is equivalent to the patched RTL; the floorplan check passed. ``make
handoff-1.7`` built and read back 30 files, and the top's abstract equals
release 1.3's in all 572 pins.

Z3: the first clean sign-off, and the worked fix on the new top
---------------------------------------------------------------

One ``make -j3 signoff`` of a clean checkout of 469d57a gave SIGNOFF PASS
for ``hrt_tracker_950_spares`` (29 checks, setup +51.4 ps, hold +10.8 ps)
and for ``knifefish_hrt_1_7`` (30 checks, setup +46.8 ps, hold +5.9 ps,
93.50 mW, IR drop VDD 0.91% and VSS 1.77%), and every own check it reached
passed: flat timing +39.6 ps setup and +5.5 ps hold (30,941 registers
timed), +137.3 ps under the 850 MHz constraints, the census, the scan shift
through all chains, equivalence, the floorplan, the reset timing with every
check timed, the eighteen runs in four states and the random starts of ``test=fill``, 16 of
16 random starts on the final netlists and 64 of 64 in the survey. It was
stopped in the mutants, because the worked fixes of release 1.4, tried by
``make trial-spares`` on its routed top, missed their aim:

.. code-block:: text

   fix        setup at SS through the fix
   limit      -27.0 ps
   limit_out  -33.0 ps

The fix adds an OR gate from a spare cluster and its wire to each range's
compare. Before the fix, the compare paths from the range registers and the
mesh input register into the ingress buffer kept 55.7 to 85.4 ps on this
top, against 73.6 to 136.2 ps on release 1.5's, whose placement happened to
leave more. The trial had never been among release 1.7's checks, and that
was the gap.

Z4: the layout held to the fix's room
-------------------------------------

The layout stages read one constraint file more
(``constraints/knifefish_hrt_1_7_impl.sdc``): a maximum delay of the period
less 90 ps on those compare paths in functional mode, for the layout only.
The sign-off and every own check read release 1.5's constraints. In the
main build:

.. code-block:: text

   corner  setup WNS  hold WNS   (flow's report, 6_final)
   SS           38.0      28.2
   FF          264.8       8.1
   trial-spares: limit +74.9 ps, limit_out +72.8 ps, busy +61.7 ps;
                 the trial's design: setup +25.2 ps, hold +3.5 ps

The trial joined release 1.7's own checks as the last one.

Z5: a clean sign-off that stopped in five seconds
-------------------------------------------------

``make -j3 signoff`` of a clean checkout of bf083b4, on a newly installed
machine, stopped five seconds in:

.. code-block:: text

   mv: cannot stat 'build/hrt_tracker_950_spares/2_pdn.sum.new': No such file or directory
   make: *** [flow/knifefish_hrt_1_7/block.mk:62: route-knifefish_hrt_1_7] Error 2

The top's own make, which runs release 1.5's top rules on release 1.7's
folder, needs the partition's views, and built the partition at the same
time as the outer make did, so one moved the other's stage stamp. Z3, also
from a clean checkout, did not meet it, and CI's early sign-off of the top
has the same pair of makes: whether they collide depends on when the jobs
start. Release 1.7's synthesis and layout targets now wait for the
partition's views in the outer make (8be8915), and the inner make finds
them up to date.

Z: the sign-off of release 1.7
------------------------------

One ``make -j3 signoff`` of a clean checkout of 8be8915, with an empty
``HOME`` and an empty build folder, on the newly installed machine. The
flow's own report of the top's final stage equals Z4's (SS +38.0 ps setup,
FF +8.1 ps hold):

.. code-block:: text

   SIGNOFF PASS hrt_tracker_950_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_1_7: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup/func/SS 0.042757 ns (at least 0), link_req_ready to u_egress.u_queue.skid_count[1]$_SDFF_PP0_/D
   hold/func/FF 0.00605 ns (at least 0), u_egress.u_queue.write_pointer[5]$_SDFF_PP0_/QN to u_egress.u_queue.u_low.u
   drop/VDD 0.91314 % (at most 2)      drop/VSS 1.7721 % (at most 2)
   total 93.38 mW on the run test=workload, mode func, corner TT

Own checks, in the order the make ran them:

.. code-block:: text

   flat timing func SS: registers 30941 of 30941 timed, setup 39.0 ps (at least 0), hold 31.5 ps: PASS
   flat timing func FF: registers 30941 of 30941 timed, setup 262.2 ps (at least 0), hold 8.1 ps: PASS
   flat timing shift SS: registers 30941 of 30941 timed, setup 4391.4 ps (at least 0), hold 30.0 ps: PASS
   flat timing shift FF: registers 30941 of 30941 timed, setup 5166.3 ps (at least 0), hold 8.1 ps: PASS
   build/hrt_tracker_950_spares/6_final.v: 24563 instances, RVT 23054, LVT 1286, SLVT 221 (0.9%)
   build/knifefish_hrt_1_7/6_final.v: 17818 instances, RVT 14571, LVT 1898, SLVT 1342 (7.5%)
   census: scan 37, at most 300, met
   census: hold 316, at most 900, met
   census: instances 17335, at most 18000, met
   census: unscanned 4, at most 4, met
   Verdict: EQUIVALENT (exit 0)                 (top, final netlist against the patched RTL)
   floorplan check of build/knifefish_hrt_1_7/3_place.def: passed
   shift FF removal  u_reset.rst_core$_DFF_PP1_/SETN   37.4 ps  from rst_n   (least of the reset timing)
   test-reset-timing: an untimed removal without its exception fails the check
   scan shift of hrt_tracker_950_spares: scan shift: 8 passed, 0 failed
   scan shift of knifefish_hrt_1_7: scan shift: 40 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)                 (partition)
   floorplan check of build/hrt_tracker_950_spares/3_place.def: passed
   sim-netlist-random-start: 16 passed, 0 failed
   survey of 64 random starts of test=core_reset: 64 pass, 0 stop on the memory model's read-and-write check alone, ...
   flat timing func SS (850 MHz constraints): setup 101.0 ps, hold 31.5 ps: PASS
   flat timing func FF (850 MHz constraints): setup 324.2 ps, hold 8.1 ps: PASS
   4 of 4 mutants killed; must be killed and survived: none      (the mend's)
   11 of 12 mutants killed; must be killed and survived: j_access_start_in_reset
   exit 2 after 9012 s

Mutant j of release 1.5's reset set takes the register port's copy of the
core reset out of the start of an access. The access then starts again
every fourth edge through the reset, and the one that stands is made at
one of E4 to E7 instead of E7. The bench read the value back and checked
that ``cfg_ack`` did not come in the reset, but did not see the edge at
which the access was made, so every run passed. The check added in
63578b2 takes it from the ports: a ``CONTROL`` write that sets
``INGRESS_ENABLE`` with A after F must give its first ingress credit at E9.
On the mutant:

.. code-block:: text

   test=regport_core_reset: BENCH FAIL edge 1759: first ingress credit after the core reset at
     edge 1603 (E0+7), expected at edge 1605 (E0+9), for the CONTROL write with INGRESS_ENABLE = 1
     and A = F+1 (F at edge 1556, E0 1596)
   j_access_start_in_reset: killed

With the mutant, the write at F+1 (a 40-edge reset) is made at E5 and the
one at F+2 at E6, while the one at F+3 (a 4-edge reset) lands at E7 as on
the real RTL. The landing edge follows from A - F and the reset's length,
not from the seed (seeds 1 to 6 gave the same edges).

The rest of the own checks, which the make did not reach, ran in the same
build on the bench before the check:

.. code-block:: text

   10 of 10 mutants killed; must be killed and survived: none    (release 1.6's busy set, 4,655 s at two at once)
   spare check: 16 clusters, 16 complete, 336 spare cells, 1.39% of 24227 instances     (partition)
   spare check: farthest of 24225 standard cells from a complete cluster 20.7 um, limit 30 um
   test-spare-check: the check fails on a layout without cluster 00
   spare check: 23 clusters, 23 complete, 483 spare cells, 2.79% of 17335 instances     (top)
   spare check: farthest of 17328 standard cells from a complete cluster 25.4 um (_14140_), limit 30 um
   fix busy       setup at SS through the fix: before 126.3 ps, after 61.7 ps
   fix limit      setup at SS through the fix: before 146.1 ps, after 74.9 ps
   fix limit_out  setup at SS through the fix: before 143.8 ps, after 72.8 ps
   fix credit     setup at SS through the fix: before 402.0 ps, after 420.7 ps
   spare trial passed: three fixes, the limit compare in two mappings, each alone, with setup slack at SS

The trial's figures equal Z4's. The check added later adds no stimulus and
no random draw, so a mutant that the bench killed before it is killed with
it too; the four mutants of the mend, the other eleven reset mutants and
the ten busy mutants were not run again on the new bench.

On the new bench, in a copy of the build with the same databases
(byte-identical ``6_final.odb``):

.. code-block:: text

   j_access_start_in_reset: killed                 (1 of 1, with the bench's baseline and the survey)
   test=workload ... test=regport_core_reset        pass   (the eighteen runs, four-state)
   test=fill,start=1 to 3                           pass
   sim-netlist-random-start: 16 passed, 0 failed
   survey of 64 random starts of test=core_reset: 64 pass
   SIGNOFF PASS knifefish_hrt_1_7: 30 passed; not applicable: antenna, rebuilt, faults, record
   make handoff-1.7: 30 files, each read back; 572 pins equal those of release 1.3's top

The top's second sign-off gave the same figures as the first, so
``runs/signoff.csv`` is the same after both. Its first try in the copied
build failed ``levels`` (``no run of its own has judged this GDS``) and
counted 23.6 mW, because the copy left out the partition's sign-off
folder, which the top reads; with that folder copied it passed. CI of
63578b2 passed in 1,604 s beside these runs. ``signoff run --release`` was
not run.

The census counts 745 instances more than Z3's top (spares, fillers and
taps aside). The layout differs from Z3's only in the added constraint, so
the difference is the repair that it called for; the cells were not traced
one by one. The sign-off's draw of
mutants at the top left survivors 2 and 8, of kinds answered in runs X7 and
R5.
