Integration notes
=================

These notes are for the team that places Knifefish-HRT in the chip. The port
behaviour is in the Knifefish-HRT interface document and the design in the
Knifefish-HRT specification.

Placement in the chip
---------------------

The block is a strip of about 475 x 79 um. Its north long edge faces the mesh
stop and its south long edge faces the link layer. The mesh pins are on M7 in
the middle third of the north edge, the link pins on M7 in the middle third
of the south edge, the register port on M6 on the west edge and the test pins
on M6 on the east edge. ``clk`` and ``rst_n`` enter at the centre of the north
edge. The block uses M1 to M7 for signals. M8 and M9 carry its power mesh, and
the chip's grid must feed that mesh from above.

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``cfg_clk`` at 100 MHz, with no phase relation.
Both resets are asynchronous at the pins and are synchronized inside. Each
must be held low for at least 4 edges of its own clock. After a core reset,
software must:

#. wait until the link layer has reported every request sent before the
   reset as completed or cancelled,
#. write the range registers, ``RANGE_ENABLE``, the home map (if it is not
   already valid) and ``CONTROL.PORT_ID``,
#. set ``CONTROL.INGRESS_ENABLE``.

Until the last step the block grants no ingress credit, so the mesh stop
cannot send requests. Step 1 is needed because a completion tag carries no
generation: a late completion could otherwise complete a new request that
took the same tracker entry.

Credits the mesh must grant
---------------------------

The mesh stop must grant at least 10 return credits and 4 bounce credits, and
at most 63 of each. It must grant them again after every core reset, counting
from the second ``clk`` edge after the block's synchronizer sees ``rst_n``
high (edge E2 in the interface document). Fewer credits still work, at a lower
rate.

Constraints at the chip level
-----------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``mesh_*``
     - 470 ps, input and output
   * - ``link_*``
     - 590 ps, input and output
   * - ``cfg_*``
     - 4 ns of the 10 ns ``cfg_clk``
   * - ``scan_*``, ``test_mode``
     - 4 ns in scan shift, 470 ps otherwise

The budgets count from the mean clock arrival at the block's registers. Each
port is driven by, or drives, a flip-flop right inside the block, so the
block's own share is a buffer and a wire. The register port's request and
acknowledge cross between the clocks through two-flop synchronizers, and its
address and data are held by the handshake, so the chip needs no timing
between ``clk`` and ``cfg_clk`` beyond the block's own.

Hand-off views
--------------

The Makefile builds, for each level: the GDS, the LEF abstract, Liberty
timing views at the slow, typical and fast corners, the gate netlist, the
SPEF of each corner and the SDC of each mode. The tracker partition is
delivered as its own hardened views as well, since the top instantiates four
copies of it.

The SRAM macros have typical-only timing views. Every figure that rests on
them is an estimate, and the constraints derate them by 10%.
