S0: release 1.2 timed at 1,052 ps
==================================

Before the 950 MHz grade was planned we timed release 1.2's routed
databases with the new constraints (``make s0-release-1.2-at-950``): the
released partition alone with ``constraints/hrt_tracker_950.sdc``, the
second implementation of the top with ``constraints/knifefish_hrt_950.sdc``
and the released partition's SS view, and both levels together in flat
timing. Each run is at SS in functional mode with the extracted parasitics
of the release. Hold does not depend on the period, so it was not timed
again, and shift mode, which stays at 100 MHz, was not run.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - failing endpoints
   * - partition alone
     - +6.1 ps
     - 0
     - 0
   * - top with the partition's view
     - -56.5 ps
     - -411.4 ps
     - 8
   * - flat, both levels
     - -55.4 ps
     - -403.2 ps
     - 8

The worst slack by class, from ``scripts/worst_paths.tcl``:

.. list-table::
   :header-rows: 1

   * - class
     - partition
     - top
   * - from input ports
     - +74.3 (627 ps outside; ``scan_en`` into a clock gate's test enable)
     - +78.3 (421 and 528 ps outside)
   * - to output ports
     - +93.3
     - +226.4
   * - into memories and partitions
     - +6.1
     - +58.9
   * - out of memories and partitions
     - +560.7
     - +241.9
   * - between registers
     - +6.1
     - -56.5
   * - into the ingress buffer from the mesh input register
     -
     - -56.5
   * - into the ingress buffer from the range registers
     -
     - -56.0

In flat timing every path across a partition's boundary keeps at least
242.5 ps (out of ``u_bank3``; into the partitions at least 312.9 ps).

The ten worst paths
-------------------

``clock`` is what the clocks give the path: capture less launch arrival
plus the pessimism removal (CRPR). ``data`` runs from the launch clock pin to
the endpoint, clock to output included. Times in ps.

Top (second implementation of release 1.2):

.. code-block:: text

   rank   slack  launch capture  crpr  clock    data cells  start -> end
      1   -56.5   387.9   333.9  33.0  -21.0  1017.1    30  u_ingress.in_flit[0] -> u_ingress.u_buffer.g_entry[3].data[96]
      2   -54.7   387.9   335.8  33.0  -19.1  1017.1    30  u_ingress.in_flit[0] -> u_ingress.u_buffer.g_entry[6].data[96]
      3   -51.9   393.8   334.2  29.4  -30.2  1007.2    29  u_regport.g_range[14].limit_low_word[1] -> u_ingress.u_buffer.g_entry[7].data[96]
      4   -50.8   387.9   332.4  33.0  -22.5  1027.1    34  u_ingress.in_flit[0] -> u_ingress.u_buffer.g_entry[0].data[96]
      5   -50.5   387.9   338.7  33.0  -16.2  1017.1    30  u_ingress.in_flit[0] -> u_ingress.u_buffer.g_entry[2].data[96]
      6   -49.8   387.9   335.5  33.0  -19.4  1027.1    34  u_ingress.in_flit[0] -> u_ingress.u_buffer.g_entry[5].data[96]
      7   -49.1   387.9   337.5  33.0  -17.4  1017.1    30  u_ingress.in_flit[0] -> u_ingress.u_buffer.g_entry[1].data[96]
      8   -48.1   387.9   336.3  33.0  -18.6  1027.1    34  u_ingress.in_flit[0] -> u_ingress.u_buffer.g_entry[4].data[96]
      9   +44.5   387.9   331.4  29.4  -27.1   910.1    15  u_decode.i2_bank[1] -> u_decode.dispatch_credits[7]
     10   +47.7   383.3   332.0  51.3   -0.0   929.7    15  u_decode.dispatch_credits[16] -> u_decode.dispatch_credits[23]

Partition (released):

.. code-block:: text

   rank   slack  launch capture  crpr  clock    data cells  start -> end
      1    +6.1   195.0   172.5   8.3  -14.2   947.0    21  gen_entry[0].u_entry.pending -> u_store_half0.u_macro/raddr_in[3]
      2   +15.5   195.0   172.5   8.3  -14.2   937.0    21  gen_entry[0].u_entry.pending -> u_store_half0.u_macro/raddr_in[0]
      3   +18.7   195.0   172.5   8.3  -14.2   934.0    22  gen_entry[0].u_entry.pending -> u_store_half0.u_macro/raddr_in[4]
      4   +29.3   194.0   107.3   8.3  -78.4   854.0    19  gen_entry[68].u_entry.pending -> gen_entry[73].u_entry.u_gate.gen_x2.u_cell/ENA
      5   +33.3   182.6   159.2   8.3  -15.1   945.4    24  gen_entry[1].u_entry.valid -> alloc_index[1]
      6   +34.9   195.0   172.5   8.3  -14.2   918.0    22  gen_entry[0].u_entry.pending -> u_store_half0.u_macro/raddr_in[5]
      7   +37.5   194.0   168.5   8.3  -17.2   912.0    21  gen_entry[68].u_entry.pending -> u_store_half1.u_macro/raddr_in[4]
      8   +39.1   195.0   172.5   8.3  -14.2   914.0    19  gen_entry[0].u_entry.pending -> u_store_half0.u_macro/raddr_in[2]
      9   +50.8   194.0   172.5   8.3  -13.2   903.0    19  gen_entry[42].u_entry.pending -> u_store_half0.u_macro/raddr_in[1]
     10   +53.4   194.0   168.5   8.3  -17.2   896.0    20  gen_entry[68].u_entry.pending -> u_store_half1.u_macro/raddr_in[3]

Diagnosis
---------

Every failing path of the top is the range compare written into the
ingress buffer's local flag (``data[96]``), launched by the mesh input
register or a range register. Synthesis for 1.176 ns built the sixteen
compares and their OR as a chain of 27 cells, 11 of them OA332, 1,017 ps
from the launch clock pin with clock to output. The clocks take another 16 to
30 ps from it. Release 1.2's trial I2a had read this class as 58 ps of skew
(394.6 ps at the range register against 336.4 ps at the buffer), but those
are the late and the early arrival, each derated by 5%, and 29 to 33 ps of
the difference comes back as pessimism removal for the part of the tree
that launch and capture share. What is left is a few ps of skew between the
branches and the derate on the 120 to 150 ps of tree that they do not
share.

The partition's worst paths are the issue pick, from the entries' pending
flops behind their clock gates through the 128-way round-robin pick into
the header memories' read address, and the free-entry chooser. They meet
1,052 ps with 6 ps to spare in release 1.2's layout, which was synthesized
and repaired for 1,176 ps.

The ports meet the shorter budgets with at least 74 ps in both levels, and
the buses over the partitions leave every path across the boundary at
least 242 ps, so neither class needs a change.

What followed
-------------

The plan in the specification (Release 1.3) takes these classes one by one:
synthesis of both levels at 1,052 ps, the range registers' clock gates
moved ahead on the top's tree, and the budgets kept at the plain share of
the cycle. The trials are in ``s1_speed_grade_trials.rst``.
