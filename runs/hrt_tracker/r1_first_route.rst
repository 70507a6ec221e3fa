R1: first clock tree and route of the stitched placement
========================================================

This was the first pass from the stitched placement (8 chains of 778 to 779
flops) to a routed database. It decided three things: the memories stay on
the register tree, the filler comes in every threshold, and M4 and M5 get a
smaller global-route cut than the kit's.

Memory clock pins
-----------------

Following the usual advice for ASAP7 memories, we first took the four clock
pins of the two fakeregfile_64x64 instances off the clock net before the
tree was built, and hung them on it afterwards. Each memory got its own
buffer, fed by the net that drives the leaf buffer nearest to its pins (12
and 34 um away). With the buffer at the memory, the feed net was stretched
across that distance. With the buffer beside the leaf buffer, its own wire
was, and the extracted clock at the memory came late either way::

   186.5 ^ clkbuf_leaf_31_clk/Y (BUFx12f_ASAP7_75t_L)
   218.8 ^ u_store_half1.u_macro_clock2136/Y (BUFx12f_ASAP7_75t_L)
   253.8 ^ u_store_half1.u_macro/wclk (fakeregfile_64x64)      slew 89.2

The registers were clocked from 203 to 224 ps at SS, so the memories came
about 30 ps after the last of them. That costs hold on every memory input
(55 ps with the macro derate). We then built the tree with the memories left
on it. The tree builder clocked them at 207.5 and 222.7 ps, against registers
from 195.4 to 215.2 ps, which is within 8 ps of the registers' spread.

.. list-table::
   :header-rows: 1

   * - memory clock
     - arrival at SS
     - hold buffers (tree and route)
     - final setup WNS at SS
     - final hold WNS at FF
   * - hung on after the tree
     - 253.8 ps
     - 1,429
     - +56.5 ps
     - +9.1 ps
   * - left on the tree
     - 207.5 and 222.7 ps
     - 1,080
     - +63.0 ps
     - +9.9 ps

Both met timing, so we kept the simpler tree with a quarter fewer hold
buffers.

Filler
------

The first route stopped at filler placement::

   [ERROR DPL-0050] No fillers found for LVTN.

Gaps next to LVT and SLVT cells need fillers of the same threshold, so the
filler list now holds FILLER and FILLERxp5 of all three.

Global route
------------

With the kit's 25% cut on every layer, 39 gcell edges were one track over the
cut capacity, none over the real tracks. M4 was the busiest layer at 54%,
and the hot spots sat on the columns of the M5 supply straps (x near 44 and
49 um), whose via stacks from M2 take M3 and M4 tracks. Detailed routing
still closed in five iterations (1,537 markers, then 404, 176, 83, 35 and 0).
M2 and M3 keep 25% for pin access, and M4 and M5 now take 15%, after which 4
to 13 edges remain one track over the cut capacity and routing closes the
same way.

Left open
---------

The router's checker keeps one marker that no routing can clear::

   violation type: Metal Spacing
       srcs: inst:u_store_half0.u_macro inst:u_store_half1.u_macro
       bbox = (91.6400, 40.7200) - (99.8000, 40.7520) on Layer M4

The two memories are stacked 28.032 um apart, so their full-width M4
obstructions stand 32 nm apart, where wide M4 needs 72 nm. The sign-off's
routing check does not count it (router_violations = 0), but the floorplan
should step the memories by 28.080 um (585 M4 pitches) to remove it.
