E1: functional ECO 1, the tracker occupancy register (release 1.1)
===================================================================

The change adds ``TRACKER_OCCUPANCY`` at register-port address 0x144
(Knifefish-HRT interface, Tracker occupancy). In the RTL it is an 8-bit
subtractor per bank on the decoder's dispatch credit counters and one more
case of the register port's read multiplexer, so only the next-state logic
of the 32 ``u_regport.read_hold`` flops changes and no register is added.
The ECO stage edits the released top's routed database (run T6) and leaves
the partitions, pins, outline, grid and clock tree as released.

Cause and fix, trial by trial
-----------------------------

The patched synthesis maps the whole read multiplexer afresh, so 962 of the
997 cells of the 32 cones have no twin in the released netlist, and about
890 released gates are swept. Trials E1a to E1g ran the ECO stage on the T6
database while the stage was written; each took 5 to 8 minutes.

E1a put each new cell at the mean of the pins it connects to. The
multiplexer tree collapsed into a few um around (257, 55), and the router
stopped with 15,783 markers, most of them "more nets than tracks".

E1b moved each cell to the nearest free place of a swept cell. The cells
then spread like the old multiplexer, but the tree's leaves sat away from
the register words they read: 5,980 markers at (240 to 255, 50 to 57).

E1c gave each cell that reads released nets the place of the swept cell
that read the most of the same nets (537 of 947 cells), which puts the
multiplexer's leaves where the old ones were. It routed clean, but the
extracted wires read -43.0 ps at SS, where the estimate before routing had
read +52 ps. The path starts at a released flop whose net took new loads::

   u_regport.command_addr[2]$_DFFE_PP_/QN (SDFHx2)  fanout 18, 28.4 fF, 183 ps slew
   eco1__15812_/Y (AND3x2) ... eco1__16217_/Y (OAI22x1)
   u_regport.read_hold[10]$_DFFE_PP_/D                           -43.0   slack (VIOLATED)

So the stage got a second round of repair on the extracted wires. E1d
widened the first round's setup margin to 60 ps as well: the repair then
swapped or rebuilt about 300 cells and the router left 1,892 markers. E1e
went back to 15 ps and gave each new cell one free site on each side:
1,515 markers. Both times the markers stood over the multiplexer's inner
cells, which had not won a vote. Their places came from means taken while
every new cell was still loose, so they sat near the middle of the tree
rather than between the leaves that they read, and we took that as the
cause.

E1f takes the means again after the vote, with the voted cells held, before
the other cells pick their swept places. It routed clean at the first pass,
at +10.8 ps setup and +12.7 ps hold, and a sign-off run of frozen, goals,
slack, electrical, clocks, placement and routing passed all but goals,
which had no bench figures in that run (setup +31.3 ps in the sign-off).
But the equivalence check of its netlist against the patched RTL failed::

   Found difference for PO: cfg_rdata[11] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The same job passed on the released top against the released RTL, and on
the patched synthesis against the patched RTL, so the fault was in the
patch. The script had reused 50 released nets as structural twins, judged
on the released synthesis alone. The released layout's repairs rebuild
cones and keep the gate names, and 3,362 released gates no longer compute
their synthesized structure. E1g takes a twin only where the routed netlist
still has the same structure there: 35 nets reused, 962 cells copied, and
the final netlist is equivalent. It routed clean at +13.1 ps setup and
+12.7 ps hold, and flat timing across both levels read +13.2 ps of setup at
SS and +11.5 ps of hold at FF in functional mode.

The first whole run of ``make signoff`` with E1g's stage then failed the
ECO's electrical check::

   fail slew/func/SS: 5 pins over; worst eco1__16090_/C2 0.3472 ns (at most 0.32), _16245_/B1 0.3463 ns (at most 0.32)

The stage had repaired slew only on the estimate before routing, and one of
the five pins is a released gate's, on a net that took a new load. The
second round on the extracted wires now repairs slew too (it found 10
violations there and mended them), and the stage stops on any slew
violation left. That run was stopped and ``make signoff`` started again
from a new clean checkout, which is run E1 with R7 and T7.

Change record
-------------

Run E1 is the ECO stage and sign-off of one ``make signoff`` from a clean
checkout of commit e592b79 (60 minutes for all three configurations and the
own checks). The counts are from the stage's change record
(``build/knifefish_hrt_eco1/reports/eco.changes.rpt``) and the sign-off's
frozen figures. The ECO stage itself took about 6 minutes::

   cells added 994, removed 893, resized 0, moved 0; nets routed again 2656
   SIGNOFF PASS knifefish_hrt_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells added (sign-off's cells_added), of which copied (``eco1_``) and
       repair buffers
     - 994: 936 of the 962 copied cells (the repairs rebuilt the other 26), and 58 cells of the repairs (34 buffers, 9 inverters and 15 gates of rebuilt cones)
   * - cells removed (the swept gates, each listed under ``[frozen]
       except``)
     - 893
   * - cells resized or moved among the released ones
     - 0 and 0 (cells_moved 0)
   * - nets routed again: the stage's count (nets whose pins changed) and
       the sign-off's nets_rerouted
     - 2,656; 4,997
   * - released fill cells put back under their names, taken by new cells,
       and new fill cells
     - 147,978; 2,514; 2,258

The bound on added cells in the ECO's configuration is 1,200 (Knifefish-HRT
specification, Release 1.1). The [frozen] table keeps ports, pins, pin order,
outline, clock tree and placement, and passed with 893 exceptions.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (T6)
     - after the ECO (E1)
   * - setup WNS at SS, top sign-off
     - +54.0 ps
     - +34.8 ps
   * - hold WNS at FF, top sign-off
     - +12.7 ps
     - +12.7 ps
   * - flat setup, func SS; flat hold, func FF
     - +40.1 ps; +11.5 ps
     - +13.3 ps; +11.5 ps
   * - flat setup and hold, shift SS and FF
     - +4347.2 ps, +28.5 ps; +5151.6 ps, +12.1 ps
     - +4343.5 ps, +28.5 ps; +5149.2 ps, +12.1 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.86%, 1.62%
     - 0.86%, 1.62%
   * - DRC classes beyond a stock block's; router markers
     - none; 0
     - none (94 of 468 windows); 0
   * - power, sustained workload at TT (estimate)
     - 87.3 mW
     - 86.9 mW
   * - cell area of the top
     - 3,602 um2
     - 3,613 um2

The picture shows the middle region after the ECO, with the new cells
highlighted and wires left out (``runs/pictures/knifefish_hrt_eco1_area.png``).
They fill the places of the old multiplexer, north of the link-queue macros
and the home map.

What failed or was not checked
------------------------------

The setup margin of the top fell from +54.0 to +34.8 ps in the sign-off
and from +40.1 to +13.3 ps flat. The worst flat path now runs from a
register-address flop through the new multiplexer into ``read_hold``; it
was not worked on further, since it meets the limit.

The released levels were rebuilt in the same run and gave their release 1.0
figures again (runs R7 and T7: SIGNOFF PASS for the partition with 28 checks
passed, and for the released top with 29, flat timing +40.1 ps and +11.5 ps
as in T6). Their ``runs/signoff.csv`` rows did not change.

``signoff run --release`` of the ECO's configuration then ran on the same
build (SIGNOFF PASS knifefish_hrt_eco1: 31 passed; not applicable: antenna, rebuilt, faults). ``make handoff`` wrote the 20 hand-off files of release
1.1, each read back.

Not checked or estimated: the DRC deck ran on 94 of the 468 windows; the
memories' timing and power are typical-only estimates, so the IR drop and
power are estimates too; the kit has no antenna rules. The mutants that the
sign-off draws for the ECO's configuration fall in the patched RTL as a
whole, none in the new logic (29 of 30 and 20 of 20, the survivor being
release 1.0's tag-gate clock inversion), so the new logic rests on the 16
hand-made mutants of the test patch. The picture was drawn by
``flow/knifefish_hrt_eco1/picture.tcl`` (``make route-knifefish_hrt_eco1``)
and reduced to 70% and 64 colours for the repository.
