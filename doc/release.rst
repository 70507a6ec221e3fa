Knifefish-HRT release 1.0
=========================

Release 1.0 is commit ed501ff. It is the whole block, the top level
``knifefish_hrt`` with four hardened copies of the tracker partition
``hrt_tracker``, signed off at both levels in ASAP7 at 850 MHz.

From a clean checkout of that commit, ``make signoff`` rebuilt both levels to
GDS and ran the sign-off of each and the project's own checks (runs R6 and
T6), and ``signoff run --release`` then passed at both levels on the same
build.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``signoff run --release``
   * - ``hrt_tracker``
     - SIGNOFF PASS (27 checks passed)
     - SIGNOFF PASS (29 checks passed)
   * - ``knifefish_hrt``
     - SIGNOFF PASS (28 checks passed)
     - SIGNOFF PASS (30 checks passed)

The project's own checks passed in the same run: flat timing across both
levels in both modes at SS and FF, the scan shift through all 48 chains, the
netlist targets (SLVT share, no withdrawn macro), and the four-state and
random-start testbench runs.

The hand-off views of both levels come from ``make handoff`` on that build:
GDS (the top's with the partitions merged), LEF abstracts, Liberty at SS, TT
and FF, netlists with and without physical cells, SPEF and the SDC of each
mode, each read back and listed in a manifest (Knifefish-HRT integration
notes, Hand-off files).

Nothing is open in the sign-off. Figures through the memories, the power and
the IR drop are estimates, because the memories' views are typical only and
their power is the specification's figure. The DRC deck ran on a sample of
windows, and the kit has no antenna rules. The integration notes list what
was not checked.
