P1 and P2: first synthesis of the partition and its size
========================================================

The first synthesis of the whole partition RTL, with 128 entries, gave
27,931 cells (6,227 registers, 132 clock gates). The plan estimates 22,000.
Two groups made up most of the excess:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - cause
   * - inverters
     - 6,903
     - ASAP7's plain and scan flops have only QN, and synthesis keeps every
       register at the RTL's polarity, so each flop drives an inverter
   * - hold multiplexers
     - about 4,000
     - one clock gate per entry opened for any update (link, wake, issue,
       release), so the 32 tag flops needed a multiplexer to hold their value

We kept the inverters, since the sign-off's RTL check pairs registers by
value. We gave the tag of each entry a clock gate of its own, opened only on
allocation and reset, and the multiplexers went away. The placed layout of P1
(die 119.8 x 75.6 um) met timing with +96.6 ps, so the change was made for
area alone.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells at synthesis
     - registers
   * - P1
     - one gate per entry (not kept)
     - 27,931
     - 6,227
   * - P2
     - tag gate per entry (commit 75f19b1)
     - 20,998
     - 6,227

Sizing
------

The plan allows 96 to 128 entries per bank and asks for the count nearest
22,000 cells. We synthesized the P2 RTL at three sizes, with the same script
and constraints:

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - cells
     - registers
   * - 96
     - 16,075
     - 4,787
   * - 112
     - 18,541
     - 5,507
   * - 128
     - 20,998
     - 6,227

128 is nearest to 22,000 (5% under), so ``TRACKER_ENTRIES`` stays 128 and
outstanding capacity stays 512 requests. The RTL was generalized on the way,
so that an upper half with fewer than 64 entries also builds.
