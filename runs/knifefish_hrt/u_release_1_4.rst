U: the release run of release 1.4
=================================

Run U is one ``make signoff`` of a clean checkout of commit a62d0e1 with an
empty build folder. Release 1.4's commit, 703c241, differs from it only in
the recipe of ``make handoff-1.4``, which ``make signoff`` does not run, and in
documents. It rebuilt all eight configurations from their sources
(releases 1.0 to 1.3 and release 1.4's two levels), ran the sign-off of each
with ``--record``, one at a time, and the project's own checks of every top.
It took 147 minutes on 15 cores. The databases of release 1.4 came out the
same, byte for byte, as those of run U4 in the main build.

.. code-block:: text

   SIGNOFF PASS hrt_tracker: 28 passed
   SIGNOFF PASS knifefish_hrt: 29 passed
   SIGNOFF PASS knifefish_hrt_eco1: 30 passed
   SIGNOFF PASS knifefish_hrt_impl2: 30 passed
   SIGNOFF PASS hrt_tracker_950: 29 passed
   SIGNOFF PASS knifefish_hrt_950: 30 passed
   SIGNOFF OPEN hrt_tracker_950_spares (not signed off): 28 passed; open: gatesim
   SIGNOFF OPEN knifefish_hrt_950_spares (not signed off): 29 passed; open: levels
   flat timing func SS: registers 30925 of 30925 timed, setup 63.5 ps (at least 0), hold 1.6 ps: PASS
   spare check FAILED: 99 standard cells are farther than 30 um from a complete cluster, the worst input16 at 124.8 um

The partition's open item is its gate-level runs from the random start of
seed 3 (review row R4-11, run U2), and the top is open because the sign-off
counts the partition's verdict. Every own check of every top passed but the
top's spare check, which fails on the margins' clusters without flops
(review row R4-1); it runs last, so ``make signoff`` ends with that failure.
``signoff run --release`` of the two new configurations, on the main build's
same databases, failed on the same items (29 and 30 checks passed).

Release 1.3 against release 1.4
-------------------------------

Sign-off figures unless marked; release 1.3's are run S.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (S)
     - release 1.4 (U)
   * - partition setup, hold (sign-off)
     - +68.6 ps, +10.3 ps
     - +55.8 ps, +10.2 ps
   * - top setup, hold (sign-off)
     - +57.7 ps, +1.8 ps
     - +89.4 ps, +2.4 ps
   * - flat setup at SS ``func``; hold, worst of SS and FF in both modes
     - +47.1 ps; +4.2 ps
     - +63.5 ps; +1.1 ps
   * - registers timed by flat timing in shift mode
     - 2,665 of 30,761 (the script then); 30,761 with the new script
     - 30,925 of 30,925
   * - top instances by kind (census), without fill and taps
     - 13,634 logic, 746 clock, 181 hold (28 on scan), 2,234 repair,
       7 macros: 16,802
     - 13,607 logic, 874 clock, 330 hold (47 on scan), 2,227 repair,
       7 macros: 17,045; and 454 spares
   * - partition instances (final netlist)
     - 24,103
     - 24,398, of them 336 spares
   * - SLVT share, partition and top, spares counted
     - 1.3%, 7.6%
     - 1.2%, 9.2%
   * - power of the sustained workload at TT
     - 92.39 mW (top 23.25, partition 17.29)
     - 93.24 mW (top 23.52, partition 17.43); the spares 0.19 mW
   * - static IR drop, top VDD and VSS; partition VDD and VSS
     - 0.94%, 1.76%; 0.75%
     - 0.91%, 1.76%; 0.75%, 0.70%
   * - wire, top and partition
     - 276,095 um, 160,800 um
     - 278,036 um, 162,008 um
   * - clock skew of the top's registers, port skew at SS; partition's skew
     - 61.5 ps, 25.8 ps; 20.0 ps
     - 99.3 ps, 31.8 ps (limit 52.6 ps); 21.8 ps
   * - top clock latency, mean at SS
     - 345.4 ps
     - 381.9 ps

The spares' power, 37 uW in a partition and 42 uW in the top at TT, is
almost all the clock pins of their flops, which take the clock in every
cycle with their data tied; their leakage is under 1 uW in all. Their own
share of the block's 93.24 mW is 0.19 mW (0.2%), from the sign-off's power
of each instance.

Classes of path
---------------

Flat timing at SS in ``func`` by class against run S, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - S
     - U
     - change
   * - inside each partition (worst endpoint)
     - +74.2 (a store's read address)
     - +63.5 (``alloc_index[6]``, the allocation loop)
     - -10.7
   * - the top's own logic
     - +47.1 (the home map's address)
     - +81.4 (the range compare into the ingress buffer)
     - +34.3
   * - into the partitions, worst of the four
     - +420.6
     - +448.9
     - +28.3
   * - out of the partitions, worst of the four
     - +243.8 (``u_bank3``)
     - +257.5 (``u_bank0``)
     - +13.7
   * - hold of the top's own logic at SS
     - +20.9
     - +1.6 (``u_return.credits[0]``)
     - -19.3

Two classes lose more than 10 ps. Inside the partition the worst path moved
from the store's read address to the allocation loop. The spares are added
after global placement, so legalizing each cluster moved the cells around
it (0.2 um on average, 2.3 um at most), and the tree and repairs then ran
on another placement. The sign-off's partition setup fell from +68.6 to
+55.8 ps; the partition's port budgets are unchanged and every class passes.
We did not trace which moved cells cost the time. The top's hold at SS fell
on the return credits, which the ECO's hold floor (4 ps at FF on its own
extraction) does not pad at SS; hold at FF, the binding corner, is +1.1 ps
flat against +4.2 ps. Out of ``u_bank0`` the worst path lost 19.6 ps
(+257.5 against +277.1 ps), still far from binding.

The top's clock skew rose from 61.5 to 99.3 ps. At SS the spare flops
arrive at 374 to 426 ps, inside the spread of the design's own registers
(338 to 416 ps from the 1st to the 99th percentile, 429 ps at the latest,
``u_decode.dispatch_credits[12]``), so the spares do not set it; the tree
builder's different tree on the new placement does.

Pictures
--------

Release 1.4's routed partition and top, without the power nets, each spare
cluster framed (``make pictures-1.4``):

.. image:: ../pictures/hrt_tracker_950_spares.png
   :alt: routed partition with its 16 spare clusters framed

.. image:: ../pictures/knifefish_hrt_950_spares_u.png
   :alt: routed top with its 22 spare clusters framed

What was not run
----------------

The sign-off ran no check with the 850 MHz limits on release 1.4 (run U5
timed it with the 850 MHz constraints instead). The worked fixes were not
routed (run U6). The DRC deck ran on a sample of windows, as the sign-off
does for every level.
