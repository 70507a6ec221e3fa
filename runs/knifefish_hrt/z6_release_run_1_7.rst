Z6: the release run of release 1.7
===================================

Run Z left two gaps in release 1.7's sign-off: its make stopped on reset
mutant j, so only the checks that read the bench were run again on the
bench of 63578b2, and no release run was made. Run Z6 closes both in one
build.

Z6 is one ``make -j3 signoff`` of a clean checkout of 24b8321, with an empty
``HOME`` and an empty build folder, started at 10:08 and ended with exit 0
at 13:21. 24b8321 differs from the release commit 63578b2 only in documents
and run records (``git diff --name-only`` lists ``README.rst``, five files
under ``doc/`` and four under ``runs/``), so every source, bench, patch,
constraint and script is the release's. Both final databases equal run Z's
byte for byte (``6_final.odb`` of each level), and ``runs/signoff.csv`` came
out unchanged.

.. code-block:: text

   SIGNOFF PASS hrt_tracker_950_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_1_7: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=93.385 period_ns=1.052 setup_slack_ns=0.042757 hold_slack_ns=0.00605 timed_endpoints=25454

Every own check of release 1.7 ran inside the make and passed, with run
Z's figures. The three sets of mutants are what run Z did not run on the
final bench (condensed lines):

.. code-block:: text

   flat timing func SS: registers 30941 of 30941 timed, setup 39.0 ps (at least 0), hold 31.5 ps: PASS
   flat timing func FF: registers 30941 of 30941 timed, setup 262.2 ps (at least 0), hold 8.1 ps: PASS
   flat timing func SS (850 MHz constraints): setup 101.0 ps, hold 31.5 ps: PASS
   census: scan 37, hold 316, instances 17335, unscanned 4: every limit met
   shift FF removal  u_reset.rst_core$_DFF_PP1_/SETN   37.4 ps  from rst_n   (least of the reset timing)
   scan shift: 8 passed, 0 failed (partition); 40 passed, 0 failed (top)
   Verdict: EQUIVALENT (exit 0)                        (each level's final netlist)
   the eighteen runs in four states and test=fill,start=1 to 3: pass
   sim-netlist-random-start: 16 passed, 0 failed
   survey of 64 random starts of test=core_reset: 64 pass
   4 of 4 mutants killed; must be killed and survived: none        (the mend's)
   12 of 12 mutants killed; must be killed and survived: none      (release 1.5's reset set, j among them)
   10 of 10 mutants killed; must be killed and survived: none      (release 1.6's busy set)
   spare check: partition 1.39% of 24227 instances, farthest cell 20.7 um; top 2.79% of 17335, 25.4 um
   test-spare-check: the check fails on a layout without cluster 00
   fix busy 61.7 ps, limit 74.9 ps, limit_out 72.8 ps, credit 420.7 ps (setup at SS through the fix)
   spare trial passed

Mutant j now fails every one of the 64 survey starts at the first ingress
credit (``first ingress credit after the core reset at edge 16061 (E0+7),
expected at edge 16063 (E0+9)``), as it failed the directed run in run Z.

Release runs
------------

Once the make's two sign-offs had passed, ``signoff run --release`` ran on
the same build, one configuration at a time, each with its own ``--out``
folder, at eight jobs beside the make's own checks:

.. code-block:: text

   SIGNOFF PASS hrt_tracker_950_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults   (12 min)
     note: survivor 25 (all): hrt_tracker_picker.sv:56: gen_picker[1].u_picker.last_index[0] inverted ...
     note: survivor 90 (control): hrt_tracker.sv:349: starve_half[1] stuck at 1
   SIGNOFF PASS knifefish_hrt_1_7: 31 passed; not applicable: antenna, rebuilt, faults               (45 min)
     note: survivor 2 (all): hrt_tracker_entry.sv:64: bit 0 of a constant inverted in 'if (rst_q) begin' ... issued
     note: survivor 8 (all): hrt_clock_gate.sv:20: ... u_gate.clk inverted at pin CLK of ... u_tag_gate ...
   PASS  record       18 of 18 items passed       (top; 17 of 17 at the partition)

Each survivor is one that release 1.5's release run also left, of the
kinds answered by runs R5 and X7.

.. list-table::
   :header-rows: 1

   * - item
     - run Z
     - run Z6
   * - commit of the make
     - 8be8915
     - 24b8321 (the sources of 63578b2)
   * - sign-off of both levels, recorded
     - SIGNOFF PASS
     - SIGNOFF PASS, same figures
   * - reset mutants
     - 11 of 12 killed (j survived)
     - 12 of 12
   * - mend's and busy mutants on the final bench
     - not run
     - 4 of 4 and 10 of 10
   * - ``signoff run --release``
     - not run
     - SIGNOFF PASS at both levels

Not run in Z6: ``make handoff-1.7`` (run Z built it on the same
databases), and the earlier releases' configurations, which ``make
signoff`` leaves out.
