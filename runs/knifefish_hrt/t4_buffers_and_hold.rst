T4: repair and hold buffers at the top
======================================

Run T3's route stage added 4,111 buffers on 3,936 nets, and about 2,300 hold
buffers went in over the clock tree, route and ECO stages. We counted every
instance of the top by kind with ``scripts/layout_census.tcl``, which sorts
the cells by the names that the layout steps give them and follows each hold
buffer through its run of buffers to the pins at both ends.

Crosstalk repair
----------------

The router's repair buffers nets over and into the partitions against
crosstalk::

   [INFO RSZ-9972] Found 4819 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 5874 buffers in 5488 nets.

No limit asks for it, since the sign-off times without crosstalk. The layout
tool's hook file (in ``tools/``) now turns that cure off for the top's
stages, and the route stage's electrical repair inserted 1 buffer in T4.

The one real slew miss
----------------------

With the cure off, the sign-off of run T4a failed on slew::

   fail slew/func/SS: 9 pins over; worst rebuffer539/A 0.4362 ns (at most 0.32)

The net is part of the ``scan_en`` tree: one INVx1 drove eight loads over
70 um. The constraints hold ``scan_en`` and ``test_mode`` by case analysis
in both modes, so the flow's timer gives their trees no slew and the repair
left them as they were, while the sign-off judges their slew. Each stage's
electrical repair now runs with the two controls let go, and the constraints
are read again after it. Slew, capacitance and fanout passed in run T4c
(13 of 13 items), and setup and hold passed with them.

Hold buffers
------------

.. list-table:: hold buffers of the routed top by the path they sit on
   :header-rows: 1

   * - path
     - T3 flow (rebuilt with T4's constraints)
     - T4, FF-balanced partitions
     - T4, 4 ps margins
     - T4, final
   * - scan (into a scan input)
     - 2,162
     - 1,490
     - 1,465
     - 1,379
   * - inside the top
     - 28
     - 202
     - 172
     - 200
   * - partition to top
     - 118
     - 161
     - 15
     - 57
   * - top to partition
     - 269
     - 89
     - 83
     - 155
   * - port to top
     - 347
     - 320
     - 326
     - 311
   * - top to port
     - 219
     - 0
     - 0
     - 0
   * - total
     - 3,143
     - 2,262
     - 2,061
     - 2,102

The paths across the partitions' edges are about a tenth of the count. After
extraction the partitions stood between -0.2 and +9.3 ps from the registers
that face them at SS, and +4.9 to +7.8 ps at FF (``reports/6_final.balance.rpt``).
Choosing each partition's delay chain on the FF gap alone (the hold corner)
brought FF to within 6 ps but left SS up to 21 ps early, and it moved hold
buffers from one side of the boundary to the other (161 and 89 against 97
and 96), so the chain choice stays on the worse corner.

Most hold buffers sit on the scan chains. The shift-mode ECO adds about 670
of them, since the functional timing does not check the scan inputs as the
shift mode does. These are real shift-mode holds between neighbouring flops.

The hold margins were the rest. With 12 ps at the clock tree and 10 ps on
global routes, on top of the constraints' own 8 ps uncertainty, every hold
slack at the end stood just over 12 ps at FF, so the margin alone set the
count. The margins are now 4 ps at both stages. Hold at FF still ends at
+12.9 ps, on a port path that has no hold buffer.

Instances by kind
-----------------

.. list-table::
   :header-rows: 1

   * - kind
     - T3 flow, after the shift ECO
     - T4, final
   * - logic (synthesized cells, flops included)
     - 13,939
     - 13,404
   * - clock (tree buffers)
     - 732
     - 780
   * - hold
     - 3,143
     - 2,102
   * - repair (port, slew, wire and timing buffers)
     - 9,833
     - 2,646
   * - tap
     - 4,311
     - 4,299
   * - macro
     - 7
     - 7

Fillers are left out (153,359 in T4). The T3 flow's figures come from
rebuilding T3's scripts with the new constraints, since T3's own database was
not kept; T3's record gives 11,349 buffers in all, 4,111 of them repair for
crosstalk.
