P3: partition floorplan from the P2 netlist
===========================================

The partition was resized from the P2 netlist. After the scan swap the cells
take 3,881 um2 and the taps 32 um2, so 52% utilization of the core less the
macros needs 7,993 um2. The plan's height of 75 um would make the partition
107 um wide and the strip 543 x 79 um (6.9:1). A core of 80.46 um (298 rows)
and 99.36 um keeps the strip near 6:1 with the top's margins and channels.

The ports were regrouped at the same time. Dispatch and return now face the
top's north half, where the mesh logic sits, and completion and issue its
south half, where the link logic sits.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - utilization at floorplan
     - after placement
     - setup WNS
     - hold WNS
   * - P1
     - 118.75 x 74.52
     - 52.0%
     - 57.3%
     - +96.6 ps
     - +19.0 ps
   * - P3
     - 99.36 x 80.46
     - 52.0%
     - 57.7%
     - +148.2 ps
     - +17.5 ps

Timing is at SS with 5% OCV, 35 ps setup uncertainty and ideal clocks. The
utilization after placement includes about 6,300 tie cells on the scan
inputs, which go once the chains are stitched. Hold is checked at SS only at
this stage.
