I2: the second implementation of the top (release 1.2)
======================================================

Release 1.2 lays out release 1.1's top again from the patched synthesis, with
the fixes that run C1's causes called for: the placer keeps none of its early
buffers, the scan chains are stitched again by clock branch once the tree
stands, and hold repair mends only ends that miss a margin set from the hold
budget, with the kit's delay cells let go for it (Knifefish-HRT specification,
Release 1.2). The floorplan and power grid are the released scripts, with
release 1.1's pins put back from a table. Each trial below ran the whole flow
from the floorplan in about three minutes.

I2p: placement without the placer's buffers
-------------------------------------------

With ``-keep_resize_below_overflow 0`` the placed top held 1,706 repair
buffers, against 3,075 at release 1.1's placement (2,311 of them the
placer's). The electrical repair after placement now did the buffering that
the placer's passes had done: 354 slew and 121 capacitance misses, mended
with 1,167 buffers on 600 nets.

Setup on ideal clocks fell from +61.8 to +1.4 ps. The worst path was
``link_req_ready`` into the link queue's 128 output flops, a net of 104 loads
at 258 ps slew that the placer had buffered before and the slew repair now
left alone, since it stays under the 320 ps limit. The tree stage's setup
repair was left to mend it, and did (+40.7 ps after the tree).

I2a: first routed trial
-----------------------

After the tree the chains were stitched again (481 links between leaf nets,
23 buffers of the old links removed), and hold repair at a 2 ps margin put in
262 buffers where release 1.1's tree stage had put in 1,205. The routed top
had 16,559 instances and 279 hold buffers, 18 of them on scan paths, and met
hold everywhere. But setup came short of release 1.2's bound::

   flat timing func SS: setup 34.2 ps, hold 23.6 ps: PASS
     top  34.2  u_ingress.u_buffer.g_entry[6].data[96]$_DFF_P_/D

The path runs from a range register behind a clock gate, whose clock arrives
late (394.6 ps at SS), through the 16-range compare into the ingress buffer,
whose register arrives early (336.4 ps). The tree stage had repaired setup to
its 20 ps margin on placement estimates (+40.7 ps), and the extracted wires
took 14 ps of it.

I2b: setup margins of 40 and 30 ps
----------------------------------

The tree stage's setup margin went to 40 ps and the route stage's to 30 ps,
so that the loss from estimates to extracted wires stays above the bound.
The tree stage then sized 2,171 cells (2,086 in I2a) and inserted 497
buffers (507), and the routed top came to::

   flat timing func SS: setup 68.6 ps, hold 21.9 ps: PASS
   flat timing func FF: setup 328.7 ps, hold 3.0 ps: PASS
   flat timing shift SS: setup 4847.3 ps, hold 11.5 ps: PASS
   flat timing shift FF: setup 5386.7 ps, hold 5.5 ps: PASS

   census: scan 18, at most 300, met
   census: hold 279, at most 900, met
   census: instances 16552, at most 18000, met

The stages' slack at SS and FF (ps; SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - hold buffers added
   * - tree built, before repair
     - -42.0
     - -39.5
     -
   * - after the tree stage's repair
     - +81.8
     - +1.1
     - 270
   * - global routes, before repair
     - +55.8
     - -2.5
     -
   * - global routes, after repair
     - +63.3
     - +2.6
     - 7
   * - shift-mode ECO (-45.0 ps at SS and -26.6 ps at FF before it)
     - +4848.5
     - +3.0
     - 2
   * - final
     - +67.5
     - +3.0
     -

The global route moved hold by up to 4 ps from the tree stage's estimate,
which the route stage's own repair took up with 7 buffers. The shift ECO
mended the two paths that only shift mode times, from the ``rst_n`` pin into
the reset bypass, with two delay cells. Router markers stood at 0 after
detailed routing in every stage.

Scan links after the new order (shift mode, FF, ``make
causes-knifefish_hrt_impl2``):

.. list-table::
   :header-rows: 1

   * - clock branches of the two flops
     - links
     - with hold buffers
     - mean / largest skew (ps)
   * - one leaf net
     - 5,330
     - 0
     - 0.0 / 3.0
   * - two leaf nets of one clock gate
     - 47
     - 3
     - 0.1 / 6.4
   * - free branch to gated branch
     - 31
     - 0
     - 0.0 / 4.9
   * - gated branch to free branch
     - 31
     - 3
     - 0.0 / 10.8
   * - two different clock gates
     - 372
     - 12
     - 0.0 / 9.0

The other hold buffers sit where run C1 found real misses: 185 behind input
ports (the constraints' minimum input delay of 0 at the mean arrival; 111
runs, mostly one or two delay cells each, against 117 runs of three or four
buffers in release 1.1), 68 in front of the link queue's inputs (their 50 ps
hold time) and 8 inside the top. With all 279 taken out, 6 scan ends and 162
other ends miss hold at FF on placement estimates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run E1)
     - release 1.2 (run I2b)
   * - logic cells
     - 13,547
     - 13,481
   * - clock tree buffers
     - 803
     - 632
   * - hold buffers (scan)
     - 3,176 (2,208)
     - 279 (18)
   * - repair buffers
     - 2,596
     - 2,153
   * - instances without fillers and taps
     - 20,129
     - 16,552
   * - flow's setup at SS / hold at FF, top
     - +13.3 / +12.7 ps
     - +67.5 / +3.0 ps
   * - flat setup at SS, ``func``
     - +13.3 ps
     - +68.6 ps
   * - flat hold at FF, ``func`` / ``shift``
     - +11.5 ps
     - +3.0 / +5.5 ps

Hold at FF ends closer to 0 than before (+3.0 against +12.7 ps). That is the
point of the change: every end that met hold by more than the margin got no
buffer.

What did not go as planned, or was not checked
----------------------------------------------

* The scan chains' wire about doubled (about 3,400 um a chain against 1,800),
  since a group's serpentine does not follow the next group's.
* The first routed trial (I2a) missed the flat setup bound; the fix was a
  larger repair margin, not a change of the tree.
* The tree's own 632 buffers were not examined further.
