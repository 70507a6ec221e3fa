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

I2: the release run
-------------------

One ``make signoff`` of a clean checkout of commit a469c50 (73 minutes on 15
cores) rebuilt the partition, release 1.0's top, the ECO and the second
implementation, and gave::

   SIGNOFF PASS hrt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_impl2: 30 passed; not applicable: antenna, rebuilt, faults, record

The second implementation's database came out exactly as in trial I2b. Its
own checks passed in the same run::

   flat timing func SS: setup 68.6 ps (at least 40), hold 21.9 ps: PASS
   flat timing func FF: setup 328.7 ps (at least 40), hold 3.0 ps: PASS
   flat timing shift SS: setup 4847.3 ps (at least 40), hold 11.5 ps: PASS
   flat timing shift FF: setup 5386.7 ps (at least 40), hold 5.5 ps: PASS
   census: every limit met
   scan shift of the second implementation: scan shift: 40 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)

The sign-off's ``frozen`` check held ports, pin shapes, pin order and the
outline to release 1.1's routed top, and its ``goals`` held power under
release 1.1's 86.9 mW. Mutants were caught at 96.7% (29 of 30) and 100% of
the control set, on the same patched testbench as release 1.1.

Before and after
----------------

.. list-table:: instances of the top by kind (census)
   :header-rows: 1

   * - kind
     - release 1.1 (run E1)
     - release 1.2 (run I2)
   * - logic cells
     - 13,547
     - 13,481
   * - clock tree buffers
     - 803
     - 632
   * - hold buffers
     - 3,176
     - 279
   * - repair buffers
     - 2,596
     - 2,153
   * - macros
     - 7
     - 7
   * - instances without fillers and taps
     - 20,129
     - 16,552

.. list-table:: hold buffers by the path they sit on (census)
   :header-rows: 1

   * - path
     - release 1.1
     - release 1.2
   * - scan
     - 2,208
     - 18
   * - inside the top
     - 371
     - 8
   * - partition to top
     - 122
     - 0
   * - top to memory
     - 106
     - 68
   * - input port to top
     - 369
     - 185

.. list-table:: timing, power and IR (sign-off figures, flat timing by the project's script)
   :header-rows: 1

   * - figure
     - release 1.1 (run E1)
     - release 1.2 (run I2)
   * - setup, top, worst mode and corner
     - +34.8 ps
     - +76.3 ps
   * - hold, top, worst mode and corner
     - +12.7 ps
     - +2.0 ps (FF, both modes)
   * - flat setup at SS, ``func``
     - +13.3 ps
     - +68.6 ps
   * - flat hold, worst of both modes at SS and FF
     - +11.5 ps
     - +3.0 ps
   * - clock skew / latency at SS, top's registers
     - 36.6 / 333 ps
     - 17.8 / 361 ps
   * - port registers from the mean clock arrival
     - 21.5 ps
     - 10.0 ps
   * - power, sustained workload at TT (estimate)
     - 86.90 mW (top's own share 21.58 mW)
     - 86.84 mW (top's own share 21.52 mW)
   * - static IR drop VDD / VSS (estimate)
     - 0.86% / 1.62%
     - 0.98% / 1.62%
   * - signal wire
     - 290,453 um
     - 272,998 um
   * - cell area
     - 3,613 um2
     - 3,382 um2
   * - SLVT share of the top's final netlist
     - 1.3%
     - 6.9%

The top's own share of the power is the sign-off's figure with no partition
run present (21.584 mW for release 1.1 from a power-only run of its
configuration, 21.524 mW for trial I2b); each partition adds its own run's
16.329 mW. The share fell by only 0.3%: the hold buffers on the chains
toggle little in functional mode, and the new chain order about doubles the
scan wire that loads every flop's output. More SLVT cells came in with the
larger setup margins, still far under the 35% limit. VDD's drop rose by 0.1
points with the denser middle region, within the top's 2%.

.. image:: ../pictures/knifefish_hrt_impl2_route.png
   :alt: routed top of release 1.2

The routed top of release 1.2 (``make pictures-knifefish_hrt_impl2``),
without its M8 and M9 mesh.

Checks seen to fail
-------------------

The new checks were each run once on a bad input: the census with release
1.1's database and release 1.2's limits (``CENSUS FAILED``, scan 2,208 over
300), flat timing with a setup bound of 100 ps (``FAIL`` at 68.6 ps), the pin
table check with one pin moved by one unit, and the scan shift with the SI
pins of two flops on different chains swapped in a copy of the final
netlist (``38 passed, 2 failed``).

What did not go as planned, or was not checked
----------------------------------------------

* The scan chains' wire about doubled (about 3,400 um a chain against 1,800),
  since a group's serpentine does not follow the next group's.
* The first routed trial (I2a) missed the flat setup bound; the fix was a
  larger repair margin, not a change of the tree.
* The tree's own 632 buffers were not examined further.
