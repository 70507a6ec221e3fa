W1 to W3: the limit compare's margin, and random starts before reset
===================================================================

Studies on release 1.4 (commit 418adc3) after its release run V. None
changes a database, a netlist, a configuration or the hand-off: W1 adds a
second mapping to the trial of the worked fixes, W2 measures how often a
random start of the RTL trips the memory model's check that stands open in
signoff/pending (review row R4-11) and tries a candidate fix on a copy of
the sources, and W3 takes that candidate through the layout and sign-off of
both levels on a separate clone. W1 and W2 ran on the main build,
whose release 1.4 databases are run V's byte for byte.

W1: why the limit compare keeps only +2.8 ps
--------------------------------------------

Run V2 left the limit compare's worked fix with +2.8 ps of setup at SS on
placement estimates (+60.2 ps on the first cut, run U6), and did not trace
why each OR gate cost its range 34 to 113 ps. ``make trial-spares`` now
prints the load of the two nets that carry ``line[0]`` (the outputs of the
two INVx2 on the QN of ``u_ingress.in_flit[0]``) before and after each fix,
and makes the fix a second way.

The first mapping is the specification's: an OR gate on the limit's net and
on ``line[0]``'s, with the term's pins cut and joined to its output. Ten of
the 16 OR gates take ``line[0]`` from the inverter ``_17882_`` and six from
``_17765_``, and each OR sits in a cluster up to 29 um from the compares, so
the wires to the ORs load those nets:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - load before
     - first mapping
     - second mapping
   * - ``_10315_`` (``_17882_``, INVx2, 20 loads)
     - 13.6 fF
     - 29.1 fF
     - 28.8 fF
   * - ``_10198_`` (``_17765_``, INVx2, 22 loads)
     - 16.1 fF
     - 24.6 fF
     - 24.6 fF

On the worst path of the first mapping (range 2, its OR2x2 4.0 um from the
AO32 gate) the inverter's output slews 116.6 ps at SS, and the OR then takes
54.8 ps and the AO32 48.7 ps: the cost is the shared net's load and the slew
that it gives the gates behind it, not the OR's own distance.

The second mapping keeps the term on its gate and moves the OR behind it:
the term's pins on ``line[0]`` move to the limit's net, so the term gives
``!limit[0]`` alone, and an OR gate joins the gate's output with
``line[0]``, its loads cut from the gate and joined to the OR. The function
is the same (``other | !limit[0] | line[0]``), and ``line[0]`` passes the OR
alone instead of the OR and the AO32. The same spares, nearest first with
the ranges of least slack choosing first; setup at SS through each OR:

.. list-table::
   :header-rows: 1

   * - range
     - OR's distance, first / second mapping
     - slack before
     - first mapping
     - second mapping
   * - 1
     - 4.2 / 4.2 um (OR2x2)
     - +66.7 ps
     - +16.3 ps
     - +34.0 ps
   * - 2
     - 4.0 / 3.7 um (OR2x2)
     - +67.9 ps
     - +2.8 ps
     - +40.3 ps
   * - 7
     - 7.8 / 7.3 um (OR2x2)
     - +85.2 ps
     - +51.2 ps
     - +38.6 ps
   * - 10
     - 7.6 / 7.6 um (OR2x2)
     - +92.0 ps
     - +44.5 ps
     - +46.5 ps
   * - 8
     - 23.5 / 25.2 um (OR2x2)
     - +92.3 ps
     - +18.6 ps
     - +15.4 ps
   * - 9
     - 26.5 / 28.0 um (OR2x2)
     - +97.7 ps
     - +20.1 ps
     - +9.7 ps
   * - 11
     - 28.4 / 29.7 um (OR2x2)
     - +102.9 ps
     - +9.4 ps
     - +2.8 ps
   * - whole fix
     -
     - +66.7 ps
     - +2.8 ps
     - +2.8 ps

The other nine ranges keep at least +18.8 ps in both. With an OR2x2
within 8 um (ranges 1, 2, 7 and 10), the second mapping keeps +34.0 to
+46.5 ps where the first keeps +2.8 to +51.2 ps. Ranges 8, 9 and 11, which
take their OR2x2 from 23 to 30 um away, fall to +9.4 to +20.1 ps in the
first mapping and to +2.8 to +15.4 ps in the second. The second mapping's
worst path starts at the limit register of range 11
(SDFHx1, six loads), whose AO32x1 now drives 29.7 um of wire to the OR
(78.4 ps) before the OR's 52.6 ps.

What decided something: the margin of this fix on release 1.4's base is
set by how many OR-capable spares lie beside the 16 compares, not by the
mapping. The two clusters beside them hold eight (two OR2x2, the OR4x1 and
the AO21x1 each), so about half the ranges take an OR from 18 to 30 um
away. A
metal-only change of the compare on this base should use the second
mapping where the OR is near, and must be timed on its routed wires, as the
specification says. A later cut of the base (the layout that the fix of
R4-11 needs) can put a third cluster beside the compares, or more OR2x2 in
the two there. The trial's verdict and the other two fixes are run V2's:
busy bit +193.9 ps, delayed credit +394.8 ps (hold +41.1 ps at FF).

W2: random starts before the reset has acted
--------------------------------------------

The sign-off's gate-level runs of release 1.4's partition stop from its
third random start at the first clock edge, on the memory model's check
that a header store reads and writes one address at one edge (run U2, row
R4-11). The project's own random-start runs leave the assertions out,
because the design's invariants hold only from its first reset. ``make
survey-random-start`` runs the RTL testbench of releases 1.1 to 1.4 (``test=core_reset``, 1,052 ps) from
64 random starts in the four-state simulator with every assertion kept,
the memory models' included, and counts each start as a pass, a stop on the
store's check alone, or another failure::

   survey of 64 random starts of test=core_reset: 59 pass, 5 stop on the
   memory model's read-and-write check alone, 0 fail otherwise, 0 without a
   verdict

The five stops (starts 1, 18, 27, 30 and 36) fall at 0.526, 1.578 and
2.630 ns, the first three edges of ``clk``, in all four banks and both
store halves, and every one of those runs goes on to BENCH PASS. No other
assertion fired from any start. So about one random start in thirteen
makes a store read and write one address before the reset has acted, in the
RTL that every release since 1.1 shares (release 1.0's tracker RTL is the
same; the ECO's patch touches only the decoder, the register port and the
top). The sign-off's three random starts passed at every earlier release,
and at release 1.4's top, by their draw. The survey itself fails when a run
ends without a verdict: with a time-out of 0.05 s it stopped with
``survey failed: 2 runs without a verdict``.

Why holding the enables off in ``rst_q`` (the fix that row R4-11 first
proposed) cannot work: every register between ``rst_n`` and the store is
synchronous, the core reset's two-flop synchronizer, ``rst_partition`` in
the top and ``rst_q`` in the tracker, so each holds its random value until
the reset has walked through it, which is three to four edges. A candidate
fix therefore has two parts, each a patch that no configuration applies:

* ``eco/r4_11_reset_assert.patch``: the synchronizer and the top's two
  pipeline registers are asserted at once by ``rst_n`` (asynchronous
  assertion, release on ``clk`` as before), so the tracker's reset input is
  high from time 0;
* ``eco/r4_11_store_enables.patch``: the tracker holds both enables of each
  store off while that input is high.

``make survey-random-start-candidate`` applies them to a copy of the
sources and runs the survey and the twelve testbench runs in both
simulators:

.. list-table::
   :header-rows: 1

   * - patches applied
     - random starts that stop on the store's check
     - twelve runs, both simulators
   * - none (``make survey-random-start``)
     - 5 of 64
     - (the sign-off's bench and the own checks, run V)
   * - the enables alone
     - 3 of 64 (starts 1, 18 and 27, at the second and third edges)
     - pass
   * - the reset's assertion alone
     - 5 of 64
     - pass
   * - both
     - 0 of 64
     - pass

A patch that does not apply stops the target (shown with the stale patch
of the ECO's own test).

W3: the candidate through the layout and sign-off of both levels
----------------------------------------------------------------

On a separate clone of commit 6ac143a with its own empty build folder, both
patches were applied to ``rtl/`` (``patch -p1`` of each), and ``make
route-hrt_tracker_950_spares`` rebuilt the spare partition from synthesis to
GDS (53 s; the final stage's setup WNS +47.2 ps at SS and hold WNS
+11.2 ps at FF, against +50.5 and +10.1 ps for release 1.4's partition in
the same stage). ``make eco1-source`` then copied the patched RTL
into the testbench's sources, and ``signoff run
signoff/hrt_tracker_950_spares.toml --only gatesim`` with its own ``--out``
judged the gate-level runs, the top's RTL around the partition's netlists::

   FAIL  gatesim      24 of 25 items passed, 104 s
         fail pending/final/*: nothing fails under the pending row
         hrt_tracker_950_spares:gatesim:final/*: remove the row

Every gate-level run passed, the final netlist's from the third random start
included; the one failure is the pending row, which has nothing left under
it. The whole sign-off of that partition came later (below).

``make route-knifefish_hrt_950_spares`` on the same clone stopped in
synthesis, which found no flop with a set that it may use for
``u_reset.rst_core``. The platform's list of cells not to use keeps
out DFFASRHQN*, the kit's only flop with an asynchronous set or reset, so
the top cannot be built with the candidate as it stands. With that entry
taken out of the list on the clone alone, synthesis mapped the four reset
registers to DFFASRHQNx1 and the floorplan stage stopped at its own check:
``scan swap: 4 flops without a scan twin remain``.

To see what else the candidate needs, two one-line changes were made on
the clone alone: ``DFFASRHQN*`` left the platform's list of cells not to
use (``platform_dont_use`` in ``flow/platform.tcl``), and the scan swap's
count of flops left without a scan twin passed over ``DFFASRHQN*`` (in
``flow_swap_scan_flops``, ``flow/lib/scan.tcl``). The top was then laid out
to GDS in 4 minutes 13 seconds, and one whole sign-off of each level ran on
the clone, each with its own ``--out`` and without ``--record``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what failed, and why
     - setup / hold at the sign-off
   * - ``hrt_tracker_950_spares``
     - FAIL, 28 passed
     - ``lock`` (the two RTL files differ from the locked ones);
       ``gatesim``: every run passed, and the pending row has nothing left
       under it
     - +60.3 / +0.7 ps (release 1.4: +55.8 / +10.2 ps)
   * - ``knifefish_hrt_950_spares``
     - FAIL, 26 passed
     - ``lock``; ``crossings``: ``rst_n`` now reaches three of the asynchronous
       reset registers with no crossing entry, and the entry of the old
       synchronizer names an instance that is gone; ``levels``: the
       partition's FAIL; ``record``: the new layout's figures against run
       V's recorded ones; ``frozen`` could not run, since the clone had not
       built release 1.3's routed top
     - +68.0 / +1.4 ps (release 1.4: +66.3 / +1.1 ps)

Every other check passed at both levels, the top's ``gatesim`` (24 of 24)
and ``equiv`` among them. The partition's hold at the sign-off, +0.7 ps
against +11.2 ps in its flow's final stage, passes but is thin.

Before a later release takes the candidate: its RTL changes the locked
sources; the four reset registers need their cell allowed for them alone,
and the scan swap and chains must pass them by (it is not a scan flop); the
crossing entries of the core reset change to the new synchronizer; the
store enables gain the reset input in their cone; the specification's reset
section and the interface's reset text change; both levels are laid out
again; the pending row goes; and the sign-off then judges the fix at both
levels. It is a change of RTL, which release 1.4 may not make, so R4-11
stays open in signoff/pending.
