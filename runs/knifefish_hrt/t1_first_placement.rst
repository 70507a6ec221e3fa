T1 and T2: first placements of the top
======================================

The top was floorplanned as a strip of 516.1 x 85.9 um (core, 6.0:1) from
the partition's LEF (100.44 x 81.54 um): four partitions with 10 um channels
and a 70 um middle region, the home map upright against the south edge at
the east side of the middle region and the two link-queue macros beside it.
Synthesis of the top's own logic gave 13,261 cells (5,822 registers), against
the plan's 14,000.

In T1 the flow stopped at the floorplan's constraint check. The partition's
scan outputs were still tied low, so its timing view had no arc to
``scan_out`` and the top's ``scan_out[8]`` to ``scan_out[39]`` were 32
unconstrained endpoints::

   check_setup found endpoints or ports without constraints

With a copy of the view patched by hand (not kept), the top placed with
setup +72.3 ps and hold +20.1 ps. The worst path ran from the mesh input
register through the 16-range compare into the ingress buffer, at +72 ps.

The fix was to stitch the scan chains by placement at both levels before the
partition's view is made (T2). The partition's view then times its scan
outputs from ``clk``, and the top's check passes without any patch.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - utilization
     - tie cells
   * - T1, patched view
     - +72.3 ps
     - +20.1 ps
     - 42.9%
     - 5,845
   * - T2
     - +70.2 ps
     - +20.1 ps
     - 39.8%
     - 151

Timing is with ideal clocks and the partitions timed by their views, which
were made from the partition's placed database. The top's own chains are 7
of 820 and 821 flops on ``clk`` and one of 81 on ``cfg_clk``; no chain ends on
a synchronizer's first stage. The scan chains cross the strip to the east
edge, so repair added 139 buffers on 44 scan nets.
