U1 to U4: trials of release 1.4's spare cells
=============================================

Each trial ran the flows of ``hrt_tracker_950_spares`` and
``knifefish_hrt_950_spares`` from release 1.3's netlists to the final
database, with the spare step on the global placement, and then the
sign-off of the level named. Timing at the flow's stages is the router's own
(SS for setup, FF for hold). The spare check is ``scripts/check_spares.py``
on the final DEF.

U1: first spare partition, tie nets named after their cells
------------------------------------------------------------

The partition took 16 clusters of 21 cells on the planned 4 by 4 grid, 336
spare cells, 1.40% of 24,062 instances. Every cell of the core was within
20.8 um of a cluster, every spare input was on a tie cell of its own
cluster, and each tie cell held at most 16 inputs within 4.1 um. The flow's
slack fell from +67.1 to +50.5 ps at SS, with hold unchanged at FF
(+10.1 ps against +10.3 ps).

The sign-off failed ten checks, all from one cause. Each tie net had the
name of its tie cell, and the sign-off's netlist reader refused the final
netlist::

    ERROR: Cannot add cell `\spare_c00_tie_0' because a signal with the same
    name was already created

so the gate-level runs, equivalence, structure, crossings, power and IR had
no netlist, and the parasitics check reported the 48 tie nets as having
none. The tie nets are now named ``spare_cNN_low_K``.

U2: partition with renamed tie nets
-----------------------------------

The same layout with the new names passed 28 checks. The gate-level runs of
the final netlist failed from one of their random starts:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed3: %Error:
         fakeregfile_64x64.v:34: Assertion failed in
         knifefish_hrt_tb.dut.u_bank1.u_u_store_half1.u_macro:
         fakeregfile_64x64: read and write of address 0 at one edge

Every test of the final netlist stops the same way from seed 3, at 1 ns,
the first clock edge, and passes from seeds 1 and 2 and from the all-ones
start; the synthesized netlist passes from all four. At the first edge the
core reset has not yet reached the tracker's registers, which hold the
random start. The store's read enable (a completion or an issue pick) and
its write enable (``a2_valid``) come from those registers, and the RTL does
not hold them off during the reset, so both ports can name one address. The
memory model stops on that at any edge. Release 1.3's partition passed seed
3 only because its flops draw other random values: the spare flops and the
changed buffering give every flop of the netlist another place in the
random sequence. The item stands in signoff/pending (review row R4-11). It
needs an RTL change, which release 1.4 does not make.

U3: first spare top, margin clusters with flops
-----------------------------------------------

The top took 21 clusters, two of them in each 2.16 um margin at the west
and east ends, in rows 2 um wide. Legalization moved each margin cluster's
two SDFHx1 (1.35 um) into the outer channel, 104 um away, since the margin
rows are 21 sites (1.134 um) wide with a tap cell at each end, and the spare
check failed on the tie nets that followed them::

    spare check FAILED: a spare tie cell reaches 104.4 um, over 10.0 um

A second try with DFFHQNx1 (1.08 um) as the spare flop moved the same way
(the free width between the end caps is 0.918 um), so no flop of the kit
fits the margins, and the spare flops went back to SDFHx1. The margin
clusters now hold the mix without its flops (review row R4-1).

U4: gate-only margin clusters, two clusters beside the compares
---------------------------------------------------------------

Review row R4-2 showed that the limit-compare fix fails setup with its OR
gates at the full reach, so the cluster at (250, 72) became two at
(242, 67) and (258, 67), within 10 um of the compares' bit-0 gates. The top
then held 22 clusters and 454 spare cells, 2.66% of 17,045 instances. Every
top cell outside the margins is within 24.8 um of a complete cluster and every
cell within 25.3 um of some cluster, but the margins' 99 cells are 105 to
125 um from a complete one::

    spare check: 22 clusters, 18 complete, 454 spare cells, 2.66% of 17045 instances
    spare check: farthest of 17038 standard cells from a complete cluster 124.8 um (input16), limit 30 um
    spare check: farthest of 17038 standard cells from any cluster, complete or not, 25.3 um
    spare check: 0 untied spare inputs, 0 spare outputs in use, tie cells hold at most 16 inputs and reach 3.7 um
    spare check FAILED: 99 standard cells are farther than 30 um from a complete cluster, the worst input16 at 124.8 um

This stands in signoff/pending. The top's flow slack rose from +46.8 to
+76.5 ps at SS (release 1.3's worst path, the home map's address from an
issue buffer, now keeps more), hold at FF is +4.0 ps, and the census found
330 hold buffers (47 on scan paths) and 17,045 instances without spares,
within release 1.2's limits.

.. list-table::
   :header-rows: 1

   * - figure
     - U1 and U2 partition
     - U3 top
     - U4 top
   * - clusters, spare cells, share
     - 16, 336, 1.40%
     - 21, 441, 2.60%
     - 22, 454, 2.66%
   * - farthest cell from a complete cluster
     - 20.8 um
     - 24.7 um (flops 104 um away in the margins' clusters)
     - 124.8 um (99 margin cells), 24.8 um elsewhere
   * - tie cells' farthest load
     - 4.1 um
     - 104.4 um
     - 3.7 um
   * - setup and hold at SS and FF, flow
     - +50.5 ps, +10.1 ps
     - +73.4 ps, +4.8 ps
     - +76.5 ps, +4.0 ps
   * - sign-off
     - U1: 10 checks failed (tie net names); U2: gatesim from seed 3
     - not run
     - see run U
