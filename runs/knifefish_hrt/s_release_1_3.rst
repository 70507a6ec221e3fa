S: release 1.3, the 950 MHz grade, signed off
==============================================

One ``make signoff`` of a clean checkout of commit e609609 (release 1.3's
commit 6637914 but for a prerequisite of a CI target) rebuilt every
level of the six configurations from their sources, the released ones and
the two of the 950 MHz grade, and ran the sign-off of each (``--record``)
and the project's own checks (114 minutes on 15 cores). The 950 MHz levels are
the layouts of trial S7: the partition of S1 and the top with its gates
moved one at a time and its ECO holding every end to 4 ps.

.. code-block:: text

   SIGNOFF PASS hrt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS knifefish_hrt_impl2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hrt_tracker_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knifefish_hrt_950: 30 passed; not applicable: antenna, rebuilt, faults, record

On the same build ``signoff run --release`` gave SIGNOFF PASS for
``hrt_tracker_950`` (30 checks passed) and for ``knifefish_hrt_950`` (31
checks passed).
``make handoff-950`` built and read back release 1.3's 28 views, and ``make
handoff`` release 1.2's. Its figures equal those of the working build's
sign-off runs of trial S7, to the last digit of every timing, power and area
figure.

.. image:: ../pictures/knifefish_hrt_950_route.png
   :alt: routed 950 MHz top level with its partitions

Both grades
-----------

.. list-table:: sign-off figures unless marked; release 1.2 from run I2
   :header-rows: 1

   * - figure
     - release 1.2, 850 MHz
     - release 1.3, 950 MHz
   * - period of ``clk`` in ``func``
     - 1.176 ns
     - 1.052 ns
   * - partition setup, hold (worst mode and corner)
     - +127.1 ps, +10.9 ps
     - +68.6 ps, +10.3 ps
   * - top setup, hold (worst mode and corner)
     - +76.3 ps, +2.0 ps
     - +57.7 ps, +1.8 ps
   * - flat setup at SS in ``func``
     - +68.6 ps
     - +47.1 ps
   * - flat hold, worst of SS and FF in both modes
     - +3.0 ps (``func`` FF)
     - +4.2 ps (``func`` FF)
   * - top instances without fillers and taps (census)
     - 16,552
     - 16,802
   * - logic, clock, hold, repair, macros
     - 13,481; 632; 279; 2,153; 7
     - 13,634; 746; 181; 2,234; 7
   * - hold buffers on scan paths, from ports, into memories
     - 18, 185, 68
     - 28, 116, 32
   * - partition instances (final netlist)
     - 24,049
     - 24,103
   * - SLVT share, partition and top (final netlists)
     - 3.5%, 6.9%
     - 1.3%, 7.6%
   * - cell area, partition and top
     - 4,194 um2, 3,382 um2
     - 4,167 um2, 3,402 um2
   * - power of the sustained workload at TT (estimate)
     - 86.84 mW
     - 92.39 mW
   * - the top's own share, each partition
     - 21.52 mW, 16.33 mW
     - 23.25 mW, 17.29 mW
   * - static IR drop, top VDD and VSS, partition (estimate)
     - 0.98%, 1.62%, 0.69%
     - 0.94%, 1.76%, 0.75%
   * - ``clk`` at the top's registers at SS: mean, skew, port skew
     - 361 ps, 17.8 ps, 10.0 ps
     - 345 ps, 61.5 ps, 25.8 ps
   * - wire of the top
     - 272,998 um
     - 276,095 um
   * - chain wire on the top, ``clk`` chains
     - 2,791 to 3,582 um
     - 2,611 to 3,402 um

The partition's SLVT share fell at the faster clock: synthesis at 1.052 ns
chose faster structures in LVT and RVT, and repair needed fewer SLVT cells
(307 against 833). The top's own power rises by 8%, a little under the 12%
of the clock, and each partition's by 6%.

The project's own checks
------------------------

.. code-block:: text

   flat timing func SS: setup 47.1 ps (at least 0), hold 20.9 ps: PASS
   flat timing func FF: setup 285.8 ps (at least 0), hold 4.2 ps: PASS
   flat timing shift SS: setup 4772.9 ps (at least 0), hold 13.3 ps: PASS
   flat timing shift FF: setup 5330.0 ps (at least 0), hold 4.7 ps: PASS
   netlist targets: passed
   census: scan 28, at most 300, met
   census: hold 181, at most 900, met
   census: instances 16802, at most 18000, met
   census: every limit met
   scan shift of hrt_tracker_950: scan shift: 8 passed, 0 failed
   scan shift of knifefish_hrt_950: scan shift: 40 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)
   Verdict: EQUIVALENT (exit 0)
   floorplan check of build/hrt_tracker_950/3_place.def: passed
   floorplan check of build/knifefish_hrt_950/3_place.def: passed

The two equivalence verdicts are the top's final netlist against the
patched RTL and the partition's against the released RTL. The patched
testbench passed all twelve four-state runs at 1.052 ns and the three
random-start runs of ``test=fill``.

What stays open
---------------

* The chains' wire: about 3,000 um a chain against release 1.2's 3,400 and
  release 1.1's 1,800, bounded by the leaf groups (trials S4 and S5).
* The range registers' gates reach 4.5 ps ahead of the mean on average, not
  20 ps, and the top's clock skew rises to 61.5 ps by them. The range
  compare into the ingress buffer keeps +71.3 ps from the range registers
  and +75.8 ps from the mesh input register (``make paths-950``), and the
  top's worst path is the issue buffer's read pointer into the home map's
  address (+46.8 ps in the flow).
* Hold of the gated registers in shift mode is judged by the sign-off alone
  (review R3-3).
