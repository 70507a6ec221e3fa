R6 and T6: SIGNOFF PASS at both levels from a clean checkout
============================================================

We cloned commit ed501ff into an empty folder and ran ``make signoff``
there. It synthesized and laid out the partition, ran its whole sign-off
with ``--record``, wrote the partition's views, laid out the top, ran the
top's whole sign-off with ``--record``, and then the project's own checks. It
took 28 minutes on 15 cores and ended with exit 0::

   SIGNOFF PASS hrt_tracker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat timing func SS: setup 40.1 ps, hold 28.5 ps: PASS
   flat timing func FF: setup 335.4 ps, hold 11.5 ps: PASS
   flat timing shift SS: setup 4347.2 ps, hold 28.5 ps: PASS
   flat timing shift FF: setup 5151.6 ps, hold 12.1 ps: PASS
   netlist targets: passed
   test-withdrawn-macro: synthesis and linking refuse fakeregfile_128x64
   scan shift: 8 passed, 0 failed
   scan shift: 40 passed, 0 failed

The lock check was not applicable in that folder, since the clone has no
locked limits beside it. The recorded figures are in ``runs/signoff.csv``,
copied from the clone.

Release runs
------------

On the same build we then ran ``signoff run --release`` at each level, with
the locked limits beside the clone, so the lock check ran too. At a release
the partition's unit testbench does not count, and the partition's mutant
check still passed on the top-level testbench alone (29 of 30 and 19 of 20,
survivors 24 and 90)::

   SIGNOFF PASS hrt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS knifefish_hrt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build wrote the 20 hand-off files in 42 s, each
read back::

   handoff: 20 files in build/handoff, each read back, listed in build/handoff/manifest.csv

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition (R6)
     - top (T6)
   * - setup slack, SS
     - +127.1 ps
     - +54.0 ps
   * - hold slack, FF
     - +10.9 ps
     - +12.7 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.69%, 0.65%
     - 0.86%, 1.62%
   * - power, sustained workload at TT (estimate)
     - 16.3 mW
     - 87.3 mW
   * - DRC classes beyond a stock block's
     - none
     - none (94 of 468 windows)
   * - router markers, opens, shorts
     - 0
     - 0
   * - mutants caught, all and control
     - 30 of 30, 20 of 20 (29 and 19 at the release)
     - 29 of 30, 20 of 20
   * - die area
     - 8,190 um2
     - 44,315 um2

Not checked: the DRC deck ran on a sample of windows. The memories' timing
and power are typical-only estimates. Antennas have no rules in the kit.
