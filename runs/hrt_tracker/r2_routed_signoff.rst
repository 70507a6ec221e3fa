R2: routed partition and its first whole sign-off
=================================================

This run takes the stitched placement through the clock tree, routing, the
ECO stage and the final database to GDS and views, with ``make
route-hrt_tracker``. Layout, timing and both decks pass. The whole sign-off
fails on two items of the set-up that the layout can't change, and one item
of the bench stays open.

Changes from R1
---------------

The layout scripts now keep to OpenROAD's commands. The tree's slew aim comes
from ``set_max_transition -clock_path`` of 55 ps, set in the tree's session
alone, instead of an option of the router. The router aims at 4/5 of it, so
the leaves now aim at 42 ps at SS instead of 55 ps. The insertion delay came
out about 15 ps shorter, and hold repair took 751 buffers instead of 1,080.
The router's own bound on skew comes in through ``PNR_CLOCK_TREE_OPTIONS``,
which this run set on make's command line to a bound of 25 ps. The tree came
out the same without it (20.4 ps of skew), but the variable still has to be
defined in the tools' make include.

The ECO stage found nothing to repair and one router marker, the one between
the two memories that R1 describes. Its repair branch was run once on a copy
with a hold margin of 20 ps forced on it: it added 1,930 hold buffers,
routed them incrementally and raised hold at FF from 11.5 to 20.0 ps, with
setup unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS
     - hold WNS
     - notes
   * - 3_place (ideal clocks)
     - 5.0 s
     - +136.0 ps (SS)
     - +17.5 ps (SS)
     -
   * - 4_cts, before repair
     -
     - +93.9 ps (SS)
     - -22.7 ps (SS)
     - latency 180.6 to 201.0 ps, skew 20.4 ps
   * - 4_cts
     - 14.7 s
     - +17.8 ps (SS)
     - +11.6 ps (FF)
     - 505 hold buffers
   * - 5_route, global route
     -
     - -21.6 ps (SS), TNS -103 ps
     - +8.9 ps (FF)
     - 9 gcell edges one track over the cut capacity
   * - 5_route, after repair
     - 12.6 s
     - +44.5 ps (SS)
     - +11.1 ps (FF)
     - 246 hold buffers, detailed route closed in 5 iterations
   * - 6_eco
     - 4.7 s
     - +68.4 ps (SS)
     - +11.5 ps (FF)
     - nothing repaired, 1 router marker
   * - 6_final
     - 4.9 s
     - +68.4 ps (SS)
     - +11.5 ps (FF)
     - extracted, TT setup +180.7 ps and hold +22.0 ps
   * - GDS, picture, views
     - 5.1, 3.7 and 10.7 s
     -
     -
     -

The hold misses before repair are the input ports, whose hold budget is 0 ps
from the mean clock arrival. Utilization is 56.0% of the core less the
memories before filler (58.6% with them), and the wire is 162,700 um on M2
to M5.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup slack, func, SS
     - +68.4 ps
     - +81.2 ps
   * - hold slack, func, FF
     - +11.5 ps
     - +11.0 ps
   * - hold slack, func, SS
     - +38.2 ps
     - +36.0 ps
   * - setup slack, shift, SS
     -
     - +5.71 ns
   * - clock latency and skew
     - 180.6 to 201.0 ps (tree)
     - 178.6 ps and 23.3 ps
   * - port register spread
     -
     - 12.6 ps
   * - clock pin slew at TT
     -
     - 28.4 ps
   * - router markers
     - 1
     - 0
   * - IR drop
     -
     - 0.69% (limit 1%)

The verdict was ``SIGNOFF FAIL`` with 25 checks passed::

   FAIL  structure    6 of 7 items passed, 37 s
           fail listed: 1 [[allow]] names that match no finding: constant_output scan_out*
   OPEN  mutants      1 of 2 items passed, 550 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hrt_tracker: run once with --record, and commit it
   SIGNOFF FAIL hrt_tracker (not signed off): 25 passed; failed: structure, record; open: mutants

The ``structure`` failure is the allowance for constant scan outputs, which
no longer holds now that the chains are stitched: the entry has to go from
the sign-off set-up. ``record`` needs a first run with ``--record`` once the
rest passes. ``mutants`` is the bench's and is on the pending list.

Not checked
-----------

The router marker between the memories' M4 obstructions is real in the
database but not counted by the sign-off; it needs a floorplan change. The
views were made from this database but not yet read by the top. The ECO's
repair branch was not exercised on the committed flow, only on a copy.
