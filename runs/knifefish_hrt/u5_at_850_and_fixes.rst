U5 and U6: release 1.4 at 850 MHz, and the worked fixes on its top
==================================================================

Both runs read the routed databases of run U4, which run U rebuilt byte
for byte.

U5: the 850 MHz constraints
---------------------------

``make timing-1.4-at-850`` times release 1.4's routed levels with the
released 850 MHz constraints (``constraints/hrt_tracker.sdc`` and
``constraints/knifefish_hrt.sdc``), each level alone at SS with its own
parasitics, and then both levels flat in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz constraints
     - 950 MHz constraints
   * - partition alone, setup at SS
     - +105.2 ps
     - +54.2 ps (``make paths-1.4``)
   * - top alone, setup at SS
     - +194.6 ps
     - +76.5 ps
   * - flat setup at SS, ``func``
     - +187.5 ps
     - +63.5 ps
   * - flat hold, worst of SS and FF, both modes
     - +1.1 ps
     - +1.1 ps
   * - registers timed, every run
     - 30,925 of 30,925
     - 30,925 of 30,925

Hold does not depend on the period, and the input and output budgets at
850 MHz are the longer ones, so the 950 MHz layout meets the 850 MHz
constraints with more setup slack at every level. The sign-off itself was
not run with the 850 MHz limits on release 1.4, since those limits belong
to the released configurations and their own databases.

U6: the worked fixes made on the routed top
-------------------------------------------

``make trial-spares`` makes each of the specification's three worked fixes
in memory on release 1.4's routed top, one at a time on the database as
read, with the nearest free spare of each cell within 30 um of the fix's
own pins, and times the result at SS in ``func`` (setup) and at FF (hold)
on placement estimates. It writes no database. A fix that cannot find its
cells within reach, or that leaves negative slack on its own paths, fails
the run; with the reach set to 1 um every fix failed to find its cells, and
with a scratch copy of the constraints at 980 ps the limit compare failed
at -11.8 ps, so both failures are seen.

.. code-block:: text

   design before the fixes: setup WNS 87.3 ps, hold WNS at FF -2.3 ps, 388 free spares
   fix busy
     setup at SS through the fix: before 238.8 ps, after 176.6 ps
     hold at FF through the fix: before 40.1 ps, after 58.6 ps
   fix limit
     setup at SS through the fix: before 91.8 ps, after 60.2 ps
     hold at FF through the fix: before 231.5 ps, after 253.2 ps
   fix credit
     setup at SS through the fix: before 389.8 ps, after 381.3 ps
     hold at FF through the fix: before 59.4 ps, after 30.0 ps
   spare trial passed

The limit compare takes its 16 OR gates from the clusters at (242, 67),
(258, 67), (226, 72), (275, 72) and (250, 43): ten OR2x2, three OR4x1 and
three AO21x1, from 0.5 to 28.5 um from their gates. Its worst range drops
from +91.8 to +60.2 ps. The OR4x1 and AO21x1 with joined inputs cost their
ranges 52 to 70 ps against 32 to 51 ps for an OR2x2, so the trial takes the
named cell first. Taking each range's nearest spare alone gave +42.4 ps. On
the trial layout before the two clusters beside the compares (run U3's
sites), nearest-first gave -20.6 ps, which confirms review row R4-2.

The busy bit takes its seven gates from five clusters: no single cluster is
within 30 um of all its pins, which reach from ``read_hold[1]`` at (226, 63)
to ``in_valid`` at (271, 69). Its g5 and g6 join only other spares and sit
31.7 and 32.2 um from them. The delayed credit's flop is 4.0 um from the
credit register, and its new short path into the flop keeps +30.0 ps of
hold at FF.

The design's hold of -2.3 ps at FF comes from the placement estimate that
the trial uses for every net, before and after each fix alike; on the
extracted parasitics the top holds +4.0 ps (flow) and +2.4 ps (sign-off).

The trial also checked each fix's logic. The busy bit's equations agree
with the RTL condition over all 2^17 input states. For the limit compare,
random vectors through the ``in_local`` logic of the final netlist agree
with ``<=`` before the fix and with ``<`` after it, 2,000 each. Range 4, like
ranges 11 and 15, carries its bit-0 term on three pins, and moving only two
of them left 33 vectors wrong; the specification now names range 4 too.

What was not done: the fixes were not routed, extracted or signed off, and
they were made on the top only, since no worked fix falls in the partition.
