T4: the top's power grid, DRC and IR drop
=========================================

Run T3 left the top's grid with two faults. The DRC deck found 14,129
markers (V6.S.1-2-3 13,914 and M6.W.2 215), all at the 1,287 via stacks that
joined the partitions' M5 pins and the middle region's M5 straps straight to
M8. The stacks' V6 cuts stood 34 nm apart against 45 nm, and their M6 pads
were 1.6 um tall against a 0.64 um limit. The IR drop was 3.31% on VDD and
5.43% on VSS against the top's 2%, and the middle region had no path from M5
to M8 on VSS at all::

   fail drop/VDD: 3.308 % (at most 2), 23.2 mV at u_bank3 (463.112, 42.93)
   fail drop/VSS: 5.4349 % (at most 2), 38 mV at u_egress.u_queue.u_low.u_macro (274.5, 13.92)

The feed is the package's bump array of T3 (Knifefish-HRT integration
notes, Supply feed), and every run below uses it.

Strap to strap
--------------

The grid now joins two neighbouring layers only where their straps cross,
so every via is an array between two straps and no stack remains. Over the
partitions, M6 straps cross the partitions' M5 pins and M7 straps take them
up to M8, in a macro grid of their own. The channels and the ends get an M5
and an M7 pair each, and M6 runs over the whole strip. V6 keeps the
0.34 x 0.08 um cut pitch and V8 0.114 um. The first whole sign-off of this
grid (run T4a) passed its DRC with no class beyond a stock block's, in 94 of
the 468 windows that the deck draws::

   PASS  drc          3 of 4 items passed, 932 s
           note: 74133 markers lie in 13 rules that stock blocks break too, and are not judged

Its IR drop was still over the limit, with M8 and M9 of 1.6 um every 7.2 um
(22% of each layer for each rail)::

   fail drop/VDD: 4.0111 % (at most 2), 28.1 mV at clkbuf_3_3__f_clk (351.27, 1.35)
   fail drop/VSS: 3.9827 % (at most 2), 27.9 mV at u_egress.u_queue.u_low.u_macro (274.5, 13.92)

Reading the drop
----------------

The median cell stood 2.9 mV down in T4a, so the mesh itself was sound. The
misses were local, and each had its own cause.

* The worst VDD cell was a clock buffer in the south margin under
  ``u_bank2``. The margin rails there meet an M5 strap only in the channels,
  up to 50 um away. The halo of the partitions now covers the margins, so no
  row runs along a partition.
* The sign-off draws a partition's current at the middle of each of its 19
  pins (1.2 mA a pin), and the nearest M6 strap stood 1.3 to 1.7 um away
  with two V5 cuts. A wide M6 pair now crosses the pins at their middle, with
  16 cuts at each crossing, and the M7 straps over the partitions stand every
  5.4 um. The partitions' pins went from 18.0 mV (VDD) to 7.2 mV.
* A memory's current is drawn at the middle of its M4 bars, which drop
  5 ohm/um. Wide M5 straps now cross the bars every 1.08 um, M6 pairs cross
  them every 5.4 um and an M7 pair stands over the middle.
* On VSS the cells around the queue macros stood 10.8 mV down where VDD
  stood 2.9 mV. The VDD bump at x = 266.4 um is right above them, and the
  nearest VSS bumps are 35 to 50 um away. M8 and M9 went to 2.0 um (the
  layers' widest) every 6 um, 33% for each rail.

We tried each change on the placed layout with the sign-off's own IR
scripts, since the full power and IR checks take five minutes a run. These
are estimates on placement, and the routed figures follow below.

.. list-table:: IR drop on the placed layout (mV)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - T4c grid
     - 10.1
     - 19.6
   * - dense M5 over the memories
     - 9.4
     - 18.9
   * - M8 and M9 2.0 um every 6 um
     - 9.0
     - 13.7
   * - both
     - 8.2
     - 13.0
   * - both, with M5 0.6 um wide over the memories
     - 8.0
     - 13.5
   * - both, with M6 pairs every 5.4 um over the memories
     - 6.4
     - 10.9
   * - both, with M7 pairs every 2.16 um over the memories
     - stopped
     - stopped

The last try put memory M7 straps at the south edge among the link pins,
and the pin check after the grid stopped it::

   link_req_flit[17] on M7 lies within 0.25 um of a supply strap
   FLOW CHECK FAILED: 4 pins crowd the supply straps

Pins after the grid
-------------------

The floorplan now knows the straps before it places the pins. It works out
the places of the M6 straps that reach the west and east edges and of the M7
straps that reach the north and south edges, and keeps the pins off them
with the pin placer's exclusions. A bus then no longer fits in one ordered
group between two straps, so the pins follow their loads. The grid stage
checks every pin against the supply metal on its layer, and the route
stage no longer moves pins. The check was seen to fail on the first
exclusions, which did not allow for the pin's own width::

   cfg_addr[1] on M6 lies within 0.25 um of a supply strap
   FLOW CHECK FAILED: 3 pins crowd the supply straps

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - DRC (classes beyond a stock block's)
     - IR VDD
     - IR VSS
   * - T3
     - V6.S.1-2-3, M6.W.2 (14,129 markers)
     - 3.31%
     - 5.43%
   * - T4a
     - none
     - 4.01%
     - 3.98%
   * - T4b
     - not run
     - 2.26%
     - 3.03%
   * - T4c
     - not run
     - 1.44%
     - 2.84%
   * - T5, final grid
     - none
     - 0.87%
     - 1.62%
   * - T6, clean checkout
     - none
     - 0.86%
     - 1.62%

The grid is derived in the Knifefish-HRT specification, section Power. The
pictures ``pictures/knifefish_hrt_grid_channel.png`` (the channel between
``u_bank0`` and ``u_bank1``, M5 to M7, supply nets alone) and
``pictures/knifefish_hrt_grid_middle.png`` (the middle region up to M8) show
it.

Not checked: the DRC deck runs on a sample of windows (94 of 468 in T4a), so
markers in the others are not counted. The memories' power is the
specification's figure and their bars the LEF's, so the memories' drop is an
estimate.
