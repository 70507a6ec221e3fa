Rebank note
===========

This tapeout's memory release withdrew the two-port 128x64 SRAM
(fakeregfile_128x64) on which each bank's header store was planned. Each bank
now holds its 128 headers in two two-port 64x64 macros (fakeregfile_64x64),
split in depth: entries 0 to 63 in one and 64 to 127 in the other. The
architecture and its latencies are unchanged. All figures here are estimates,
because they rest on the macros' abstract views, and both views are typical
only.

Shapes and counts
-----------------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - before
     - after
   * - fakeregfile_128x64 (withdrawn)
     - 8.36 x 33.6
     - 280.9
     - 4 (one per bank)
     - 0
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1
     - 2 (link queue)
     - 10 (two per bank, two in the link queue)
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - 1 (home map)
     - 1 (home map)

Areas are the LEF outlines.

Macro area
----------

.. list-table::
   :header-rows: 1

   * - where
     - before (um2)
     - after (um2)
     - change
   * - each bank
     - 280.9
     - 468.2
     - +187.3 (+67%)
   * - four banks
     - 1,123.6
     - 1,872.6
     - +749.0
   * - top (queue and home map)
     - 819.3
     - 819.3
     - none
   * - whole block
     - 1,942.9 in 7 macros
     - 2,691.9 in 11 macros
     - +749.0 (+38.5%)

What changes in a bank
----------------------

* The two macros stand one above the other against the partition's far edge,
  56 um tall together against 33.6 um for the single macro. They still fit
  the partition's 75 um core height.
* The read path gains a two-halves mux (the bank mux) after the macros. It
  sits in T3, inside the six-cycle completion latency, so the latency stays
  six cycles against the limit of seven.
* Each half has its own read port, so a completion read in one half and an
  issue read in the other can share a cycle. The issue path has its own mux
  for this.
* The write port writes one half per allocation (entry bit 6 picks it).

The build's library lists leave out the withdrawn shape's LEF and Liberty, so
an instance of it fails synthesis. A test in the flow checks this.
