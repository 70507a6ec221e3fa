R4: partition signed off
========================

The two stacked memories now stand one M4 pitch further apart (28.080 um
instead of 28.032 um), which clears the last router marker that R1 to R3
left between their M4 obstructions. The bank invariants moved from the RTL to
the partition's unit testbench, because the sign-off's gate-level runs start
the design from random states, in which they fired before the reset acted.
The partition was rebuilt from synthesis with ``make route-hrt_tracker`` and
the whole sign-off ran with ``--record``::

   PASS  slack        36 of 36 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 612 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 715 s
   SIGNOFF PASS hrt_tracker: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - setup slack (sign-off, worst mode and corner)
     - +54.7 ps
     - +127.1 ps
   * - hold slack (sign-off)
     - +10.9 ps
     - +10.9 ps
   * - clock skew, latency
     - 22.9 ps
     - 24.0 ps, 178.2 ps
   * - port register spread
     - 11.6 ps
     - 12.2 ps
   * - clock-pin slew at TT
     - 30.1 ps
     - 29.2 ps
   * - router markers (flow's checker)
     - 1
     - 0
   * - IR drop
     - 0.69%
     - 0.69% (limit 1%)
   * - power
     - 16.3 mW
     - 16.3 mW
   * - cells (synthesis, placed)
     -
     - 21,062 and 24,047
   * - utilization (cells, taps and macros over the core)
     -
     - 58.7%
   * - mutants caught
     - 25 of 30
     - 27 of 30 and 18 of 20
   * - coverage
     -
     - 100% of lines, 100% of branches

The figures went into ``runs/signoff.csv``. The IR drop is fed over the
partition's own M5 pins, so it does not include the top's share. The macros'
timing views are typical only, so paths through them are estimates.
