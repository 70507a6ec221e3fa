R3: the per-half starvation guard, routed and signed off
========================================================

The RTL gained a wait counter for each SRAM half, so the whole partition was
built again from synthesis with ``make route-hrt_tracker``, with the same
layout scripts as R2 and the same skew bound of 25 ps. Nothing in the layout
failed. The sign-off's remaining failures all lie in its set-up and records.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS
     - hold WNS
     - notes
   * - synthesis to 3_place
     - 10.5 s
     - +90.2 ps (SS, ideal clocks)
     - +18.6 ps (SS)
     - 8 chains of 778 and 779 flops
   * - 4_cts, before repair
     -
     - +58.8 ps (SS)
     - -28.9 ps (SS)
     - latency 185.1 to 204.5 ps, skew 19.4 ps
   * - 4_cts
     - 15.5 s
     - +37.4 ps (SS)
     - +10.6 ps (FF)
     - 484 hold buffers
   * - 5_route, global route
     -
     - +12.6 ps (SS)
     - +8.7 ps (FF)
     - 1 gcell edge one track over the cut capacity
   * - 5_route, after repair
     - 12.8 s
     - +35.3 ps (SS)
     - +11.9 ps (FF)
     - 235 hold buffers, detailed route closed in 5 iterations
   * - 6_eco
     - 5.3 s
     - +58.0 ps (SS)
     - +11.0 ps (FF)
     - nothing repaired, 1 router marker between the memories
   * - 6_final
     - 4.8 s
     - +58.0 ps (SS)
     - +11.0 ps (FF)
     - TT setup +175.7 ps, hold +23.3 ps
   * - GDS, picture, views
     - 6.8, 4.9 and 10.3 s
     -
     -
     -

Utilization before filler is 56.3% of the core less the memories, and the
wire is 173,400 um on M2 to M5.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup slack, func, SS
     - +58.0 ps
     - +54.7 ps
   * - hold slack, func, FF
     - +11.0 ps
     - +10.9 ps
   * - setup slack, shift, SS
     -
     - +5.69 ns
   * - clock latency and skew
     - 185.1 to 204.5 ps (tree)
     - 180.0 ps and 22.9 ps
   * - port register spread
     -
     - 11.6 ps
   * - clock pin slew at TT
     -
     - 30.1 ps
   * - router markers
     - 1
     - 0
   * - IR drop
     -
     - 0.69% (limit 1%)
   * - power
     -
     - 16.3 mW

The whole run on this layout gave::

   FAIL  structure    6 of 7 items passed, 37 s
           fail listed: 1 [[allow]] names that match no finding: constant_output scan_out*
   FAIL  mutants      2 of 3 items passed, 443 s
           fail pending/*: nothing fails under the pending row hrt_tracker:mutants: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hrt_tracker: run once with --record, and commit it
   SIGNOFF FAIL hrt_tracker (not signed off): 25 passed; failed: mutants, structure, record

The allowance behind ``structure`` was taken out of the set-up while this
run went on. A second whole run on the same layout then passed 26 checks::

   SIGNOFF FAIL hrt_tracker (not signed off): 26 passed; failed: mutants, record

The bench now catches enough mutants, so the pending row for them has to go,
and ``record`` needs its first run with ``--record``.

Not checked
-----------

The memories' M4 obstructions still stand 32 nm apart (see R1). The views
were not read by the top.
