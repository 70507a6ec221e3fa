T3: routed top and its first whole sign-off
===========================================

This run takes the top from placement through the clock tree, routing and
the ECO stage to a routed database and GDS, with ``make route-knifefish_hrt``,
and then runs its sign-off and the flat timing across both levels (``make
flat-timing``). The partitions are the routed partition of R4, merged into
the top's GDS. Layout, timing, LVS and the flat timing pass. The sign-off
fails on the power grid, on the constraints and set-up, and on items of the
bench, which are listed at the end.

Partition views
---------------

The top now takes its partition views from the routed database, made by the
partition's abstract script in one session per corner, from constraints
without the driving cells. The top was synthesized and placed again with
them: setup +75.4 ps and hold +19.9 ps at SS with ideal clocks (T2: +70.2 ps
and +20.1 ps).

Clock tree
----------

The tree is built of LVT buffers with a 55 ps slew aim and the project's skew
bound of 25 ps. The top's own registers came out between 341 and 360 ps at
SS (mean 350 ps) and between 199 and 212 ps at FF.

The memories' clock pins stay off the clock net while the tree is built.
Each memory then gets a BUFx6f beside its pins, fed from whichever register
tree net within 30 um lands the pins nearest the registers' mean at both
corners. A first try hung the pins straight on the nearest leaf net, and
the memories came 37 to 65 ps after the mean at SS: each clock pin loads the
net with 25 fF. With the buffer they are within 11 ps at SS and 4 ps at FF.

Each partition's mean arrival is taken as its clock pin's arrival plus the
mean of its view's shortest and longest clock tree path, read at the pin's
slew (172 to 174 ps at SS, 105 to 106 ps at FF). The tree builder left the
partitions 1 to 25 ps before the registers that face them at SS. The clock
stage tries a few short chains of BUFx2 in front of each partition's clock
pin and keeps the one with the smaller gap at the worse corner: one LVT
BUFx2 went in front of ``u_bank1`` and of ``u_bank2``. The flat timing reads
the partitions' own registers instead of their views, and agrees with the
final view-based figures within 1 ps.

.. list-table:: partition mean less the mean of the facing registers (ps)
   :header-rows: 1

   * - partition
     - tree, SS
     - tree, FF
     - with chains, SS
     - with chains, FF
     - flat, final, SS
     - flat, final, FF
   * - ``u_bank0``
     - -7.4
     - +3.5
     - -7.3
     - +3.6
     - -13.5
     - -2.2
   * - ``u_bank1``
     - -24.6
     - -9.1
     - -1.3
     - +3.5
     - -0.3
     - +2.6
   * - ``u_bank2``
     - -15.1
     - -6.4
     - +6.8
     - +5.7
     - +9.3
     - +6.4
   * - ``u_bank3``
     - -9.5
     - +1.0
     - -9.4
     - +1.1
     - -14.6
     - -4.4

The tree's figures are on placement estimates. After extraction the top's
registers came 12 ps earlier at SS, but the clock pins of the outer
partitions 18 ps earlier, which leaves ``u_bank0`` and ``u_bank3`` 14 ps
early at SS.

Routing
-------

With 15% cut on M4 to M7, global routing left 87 gcell edges one track over
the cut capacity, 44 of them on M6. They stood in the middle region, in the
columns of the M5 straps and at the queue macros' pin edge, where the buses
of all four partitions pass. M6 and M7 carry no cell pins, so they now take
5%. Ten edges then stand one track over (7 on M4, 2 on M2, 1 on M6), none
over the real tracks, and setup at global route was +100.9 ps.

The first detailed route ended with 20 markers that no iteration cleared::

   violation type: Short
       srcs: net:cfg_req net:VSS
       bbox = (0.0000, 33.2800) - (0.0830, 33.3120) on Layer M6
   [WARNING DRT-9910] 20 violations are left after 4 rounds; this layout does not close.

The floorplan places the ports before the grid, and 12 M6 pins of the
register port and the test ports lay under the M6 strap pair at y = 33.4 um,
on the west and east edges. The routing stage now moves each pin that
touches or crowds supply metal to the nearest free track on its edge (14
pins, 0.19 to 0.70 um). Detailed routing then went from 4,002 markers to 0
in six iterations.

Repair on global routes added 4,111 buffers on 3,936 nets, with one real
slew violation among them::

   [INFO RSZ-9972] Found 4519 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4111 buffers in 3936 nets.

This is the router's own cure for crosstalk on wires over the partitions,
which no limit asks for. It cost 1% of the core in cells, and routing still
closed, so we left it on.

ECO stage
---------

The first timing sign-off of this layout failed hold in shift mode alone::

   fail hold/shift/SS: -0.028365 ns (at least 0), rst_n to u_reset.u_core_sync.meta$_DFF_P_/D

In functional mode ``rst_n`` has no hold check, so the flow, which times
functional mode, never saw the path. The ECO stage now runs once in each
mode, shift first: the shift session added 242 hold buffers and routed them
incrementally, and the functional session found nothing to do.

A first version passed the mode to the shift session as a make variable
exported for its target. Make hands such variables to the prerequisites it
builds for that target too, so the clock and routing stages were rebuilt in
shift mode, and functional setup at SS came out at -612 ps. The settings
now go on the stage's command line.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS, SS
     - hold WNS, SS
     - hold WNS, FF
     - notes
   * - synthesis to 3_place
     - 13.3 s
     - +75.4 ps
     - +19.9 ps
     -
     - ideal clocks; views 3.5 to 4.2 s a corner
   * - 4_cts, tree
     -
     - +61.2 ps
     - -44.5 ps
     - -29.3 ps
     - 737 and 19 clock buffers
   * - 4_cts
     - 21.9 s
     - +101.0 ps
     - +30.1 ps
     - +11.3 ps
     - 1,243 hold buffers
   * - 5_route, global route
     -
     - +100.9 ps
     - +30.4 ps
     - +5.8 ps
     - 10 edges one track over the cut capacity
   * - 5_route
     - 33.4 s
     - +74.1 ps
     - +30.4 ps
     - +10.3 ps
     - 4,111 repair and 825 hold buffers, 0 markers
   * - 6_eco_shift
     - 10.0 s
     - +4,790 ps
     - +30.4 ps
     - +12.7 ps
     - shift mode; hold was -28.8 and -23.0 ps
   * - 6_eco
     - 5.9 s
     - +76.9 ps
     - +30.4 ps
     - +12.7 ps
     - extracted; nothing repaired, 0 markers
   * - 6_final
     - 8.1 s
     - +76.9 ps
     - +30.4 ps
     - +12.7 ps
     - TT: setup +230.3 ps, hold +19.0 ps
   * - GDS, merge, picture
     - 6.5, 4.8 and 5.7 s
     -
     -
     -
     -

TNS was 0 at every stage and corner but the tree before repair (hold TNS
-3,578 ps at SS). Before filler there are 29,142 instances, 11,349 of them
buffers, at 39.9% of the core less the macros. The wire is 281,000 um, of
which 99,000 um on M6 and 11,000 um on M7. Over the partitions there is
wire on M6 and M7 alone.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - worst hold inside a partition
   * - func, SS
     - +79.6 ps
     - +28.5 ps
     - +28.5 ps
   * - func, FF
     - +309.4 ps
     - +11.5 ps
     - +11.5 ps
   * - shift, SS
     - +4,792 ps
     - +28.5 ps
     - +28.5 ps
   * - shift, FF
     - +5,353 ps
     - +12.1 ps
     - +12.1 ps

All four pass. The sign-off, which times the partitions by their views, gave
+80.5 ps of setup at SS and +11.9 ps of hold at FF. The worst paths through
the partitions' ports keep at least 231 ps of setup and 46 ps of hold. We
checked once that a bad input fails the run: with the top's SPEF given as
the partition's, the run stopped with ``FLAT TIMING FAILED: 33580 loaded
drivers and 63540 partly annotated ones lack parasitics`` and make exited 2.

Sign-off
--------

The whole run used the set-up with two additions that are not yet in
``signoff/knifefish_hrt.toml``: the partition's GDS under its ``[[macro]]``
and the supply feed points below. It passed 22 checks, among them slack,
clocks (skew 21.5 ps, port registers 8.0 ps from the mean, clock pin slew
29.1 ps at TT), electrical, routing, placement, LVS, equivalence and
mutants.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - drc
     - 14,129 markers in 94 of 468 windows: V6.S.1-2-3 13,914, M6.W.2 215
     - the grid's 1,287 via stacks from M5 to M8 (``via6_7_120_1600_24_2_66_66``): V6 cuts 34 nm apart, and an M6 pad 1.6 um tall against a 0.64 um limit
   * - ir
     - VDD 3.31%, VSS 5.43% (limit 2%), from a layout-only run
     - worst at the partitions' pins (21 to 23 mV) and at the queue macros (VSS 38 mV); in the middle region VDD has 107 stacks from M5 to M8 and VSS none
   * - power, ir
     - error in the whole run
     - the bench does not build: ``model/hrt_model.sv:476`` names ``response_data``; the layout-only run gave 87.8 mW
   * - constrained
     - clk to cfg_clk unbounded into ``u_regport.cfg_rdata[1]/SI``
     - ``scan_in[7]`` is timed against clk but feeds the cfg_clk chain, and the functional false path from ``scan_in`` overrides the crossing bound
   * - crossings
     - 129 crossings with no entry
     - the top's set-up has no ``[[crossing]]`` entries yet
   * - gatesim
     - 0 of 13
     - the same bench build error, and on the synthesized netlist the assertion at ``hrt_tracker.sv:533`` from every random start
   * - levels
     - partition's report says FAIL
     - the partition's last whole run failed on its bench
   * - record
     - no row
     - needs a run with ``--record`` once the rest passes

Supply feed points
~~~~~~~~~~~~~~~~~~

We took the package's bumps as the feed: an array at 43.2 um in x and 43 um
in y over the strip (two rows, at y = 21.5 and 64.4 um), VDD and VSS in a
checkerboard, each bump a 16 um pad centred on one M9 strap of its rail and
feeding it at three points 6 um apart. That is 12 bumps a rail, each rail's
bumps 61 um apart. Fed over all of its M9 straps instead, as by default, the
grid would show little of its own resistance.

Not checked
-----------

The DRC deck ran on a fifth of the windows, so the grid's markers over the
partitions were not all counted. The IR figures come from the layout-only
run with the same feed, since the whole run could not build the bench. The
merged GDS carries time stamps, so two builds of the same DEF differ in
those bytes alone (``strmcmp`` finds them equal).
