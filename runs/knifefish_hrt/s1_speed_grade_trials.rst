S1 to S8: trials of the 950 MHz grade
=====================================

Each trial ran the whole flow of the 950 MHz top from its synthesis to the
final database, in a folder of its own below ``build/trials/``, on the
partition of run S1. Timing at the flow's stages is the router's own (SS
for setup, FF for hold). Flat timing is ``make flat-timing`` with both
levels' final netlists and parasitics, and the census is
``scripts/layout_census.tcl`` with release 1.2's limits.

S1: both levels synthesized again, release 1.2's scripts
---------------------------------------------------------

The partition was synthesized at 1,052 ps and laid out on the released
floorplan and grid, with the released scripts' stages and setup margins of
30, 20 and 5 ps (``flow/hrt_tracker_950/``). The top was synthesized at
1,052 ps over that partition's views and laid out with release 1.2's
scripts unchanged. Synthesis at the shorter period rebuilt the range
compare: the path that failed by 56.5 ps in run S0 now has 892 ps of data
path, against 1,017 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS at SS, flow
     - +67.1 ps
     - +56.2 ps
   * - hold WNS at FF, flow
     - +10.3 ps
     - +3.0 ps
   * - flat, both levels
     - setup +63.9 ps, hold +3.1 ps (func FF)
     -
   * - census
     -
     - 135 hold buffers, 2 on scan paths, 16,773 instances
   * - sign-off
     - 29 checks passed, record open (no row yet)
     - FAIL: equiv, rtl, gatesim, levels, record

The top's sign-off found two registers whose next state differed from the
synthesized netlist and from the RTL, ``u_regport.read_hold[7]`` and
``[12]``, and the gate-level run ``test=registers`` read 0x40ae4551 from
register 0x130 where 0x40ae45d1 was written. The placed netlist was
equivalent to the RTL. Netlists written between the steps of the clock stage
showed the break at the scan chains' re-stitch: the tree stage's netlist was
equivalent, the one after the re-stitch was not. At this period the repair
had put one buffer on a flop's output for its functional loads and the scan
output port together, and the walk back from ``scan_out`` through the port's
buffers went past that buffer and cut its input. The fix ends the walk at a
net with other loads (commit 629a235). Release 1.2's clock stage gives the
same database, byte for byte, with the fix, since no such buffer stands in
its layout; its own equivalence check had passed.

S2: the router's useful skew
----------------------------

S1 with the tree builder's own useful-skew option at 30 ps. The results
were S1's to the last ps: the builder keeps 51 ps of the skew bound back for
what legalizing and routing may add, so the 25 ps bound left it no room. We
did not raise the bound, which holds every other pair of registers.

S3: the range registers' gates moved at once
--------------------------------------------

The clock stage hangs each of the 64 clock gates of the range registers from
the tree net within 30 um whose arrival brings its registers 20 ps ahead of
the mean. In S3 every gate was placed from the standing tree's arrivals and
all were moved together. Twenty-four of them landed on one net, which then
drove 66 fF at a 148 ps slew and put the gates 44 ps behind the mean instead
of ahead of it. The range compare's clock cost went from -31.5 to -87.1 ps
and the top's setup from +56.2 to +53.6 ps. The gates now move one at a
time against the tree as the moves before left it, and a net takes at most
two.

S4: smaller leaf clusters
-------------------------

The chains of S3 measured 2,611 to 3,402 um (release 1.2: 2,791 to
3,582 um). With leaf clusters of at most 12 and 8 um across, in place of
25 um, they measured 2,393 to 3,148 um and 2,461 to 3,080 um, for 575 and
1,013 more buffers at the tree stage. The clusters stayed interleaved, and
the tree cost more than the chains gained, so the 25 um stays.

S5: chains in placement order
-----------------------------

The chains left as the placement stage stitched them, as in release 1.1:
1,827 to 2,470 um, but 290 hold buffers on scan paths at the tree stage
(S3: 19), against a census limit of 300 for the routed top.

Why the leaf groups cost wire: the registers behind one clock gate (an
ingress or issue buffer entry, a range register's word) are placed bit by
bit among those of the other gates, beside the multiplexer they feed. A
walk that stays on one leaf net crosses the same area once per leaf. A
nearest-neighbour walk through each leaf's flops alone adds up to
13,790 um on S3's tree, against 6,600 um for one such walk through all the
flops and 8,389 um for the links of release 1.1's chains. No order of the
groups gets the chains to release 1.1's length while links stay inside a
leaf. We keep the links inside a leaf, since S5's scan hold buffers would
take most of the census limit.

S6: the gates moved one at a time
---------------------------------

S3's flow with the gates moved one at a time. 47 of the 64 gates moved; the
report of the clock stage gives each gate's gap to the registers' mean
before and after.

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S6
   * - top setup WNS, flow
     - +56.2 ps (range compare)
     - +46.8 ps (issue read pointer into the home map's address)
   * - range compare into the ingress buffer
     - +56.2 ps, clocks -31.5 ps
     - +71.3 ps, clocks -13.5 to -28.6 ps
   * - flat setup, hold
     - +63.9 ps, +3.1 ps
     - +47.1 ps, +2.7 ps
   * - census: hold buffers, on scan, instances
     - 135, 2, 16,773
     - 171, 22, 16,792
   * - chain wire, clk chains
     - 2,890 to 3,642 um (release 1.2's walk)
     - 2,611 to 3,402 um, 2,987 um on average
   * - equivalence of the final netlist with the patched RTL
     - not equivalent (S1's fault)
     - EQUIVALENT

The range compare gained 15 ps, but the top's worst path is now the issue
buffer's read pointer into the home map's address at +46.8 ps, which was
+90.8 ps in S3: moving the gates changed the load of the tree nets near the
home map's clock buffer. It is met with the same margin as the rest.

The partition of S1 passed its whole sign-off (``hrt_tracker_950``, recorded):
setup +68.6 ps and hold +10.3 ps. The top's sign-off of S6 failed one check,
``slack``, by 0.6 ps of hold at FF in both modes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000574 ns (at least 0), u_regport.command_wdata[2]$_DFFE_PP_/QN
              to u_egress.u_home_map.u_macro/wd_in[2]; 1 of 12402 endpoints miss
         fail hold/shift/FF: -0.000574 ns (at least 0), the same path

The flow's own extraction had given that end +2.7 ps at FF, and its ECO
repairs only ends below 0. The sign-off's extraction reads 3.3 ps less on
this path into the home map, whose hold asks 50 ps and carries the 10%
derate. Release 1.2's sign-off had read 1 ps less than its flow.

S7: the ECO's hold floor
------------------------

S6 with the ECO sessions holding every end to 4 ps of hold on their own
extraction (``ECO_HOLD_FLOOR``, set for the 950 MHz top only; release 1.2's
flow takes 0 and gives the same database). The ECO's hold at FF went from
+2.7 to +4.1 ps in both modes, and setup stayed at +46.8 ps. This is the
layout of release 1.3 (run S).

S8: the gates in three rounds
-----------------------------

S7 with the range registers' gates taken in three rounds, each move made
only where it gains over 2 ps. The range registers came to 7.9 ps ahead of
the mean on average (S7: 4.5 ps), but the range compare's worst path came
out at +53.8 ps (S7: +71.3 ps) on a longer data path after repair, and the
top's worst at +53.8 ps. The difference lies within what the repairs move
from one layout to the next, so the simpler single round of S7 stays.

Not tried: moving the gates of the range registers with a buffer of their
own, and ordering the chains by leaf within a parent net.
