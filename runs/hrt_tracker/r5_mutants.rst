R5: the issue pickers' surviving mutants
========================================

The last whole runs left five mutants of the partition alive (27 of 30 and
18 of 20 in control logic) and two at the top (28 of 30). Four sat in the
round-robin mask of an issue picker, one in the starvation guard of a half,
and one inverted the clock of one entry's tag gate::

   survivor 4 (all): rtl/hrt_tracker_picker.sv:56: gen_picker[1].u_picker.last_index[2] stuck at 1
   survivor 90 (control): rtl/hrt_tracker.sv:349: starve_half[1] stuck at 1

The interface left the order of link requests for different lines free, so
no run could see a wrong mask. The order that the picker gives is now
stated: a read picked in cycle c follows the last read of its half picked
in cycle c-2 or earlier, so with no new waiters a half's reads go in
ascending order from the last one and wrap round once (Knifefish-HRT
specification, Issue path, and Knifefish-HRT interface, Link request). The
design is unchanged.

Two checks follow that rule. ``test=chains`` of the top-level testbench now
ends by releasing waiting requests in known halves and checking their order
at the link port, and the partition's unit testbench, now an extra bench of
the partition's sign-off, judges every issue read against the rule. The
unit testbench also checks direct issue, which the starvation-guard mutant
stops.

.. list-table::
   :header-rows: 1

   * - level
     - before, all
     - before, control
     - after, all
     - after, control
   * - partition
     - 27 of 30
     - 18 of 20
     - 30 of 30
     - 20 of 20
   * - top
     - 28 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20

The figures after come from ``signoff run ... --only design,bench,mutants``
at each level. At the partition the top-level testbench alone catches 29 of
30 and 19 of 20; survivors 24 and 90 need the unit testbench, which a
release run does not count. The one survivor left at the top, the inverted
tag-gate clock, changes nothing at the ports. The equivalence check of the
partition does not pass on it (it ends undecided, exit 2, where the
unchanged RTL passes), which the testbench notes (section Changes no run can
show) give with the runs and the failures that each check showed.
