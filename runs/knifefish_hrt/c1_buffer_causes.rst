C1: why release 1.1's top holds so many buffers
===============================================

Release 1.1's routed top (run E1) holds 20,129 instances without fillers and
taps, against an estimate of about 14,000. Before a second implementation was
written we measured where each hold and repair buffer sits and why, on that
database with its extracted SPEF, one mode and one corner a session as the
sign-off times them (``make causes-knifefish_hrt_eco1``, which runs
``scripts/buffer_causes.tcl`` and the census). The figures of the run record
T4 (2,102 hold buffers, 1,379 of them on scan paths) were T4's; the released
database has more, since runs T5 and T6 came after it.

.. list-table:: instances of release 1.1's top by kind (census)
   :header-rows: 1

   * - kind
     - count
   * - logic (synthesized cells, flops included)
     - 13,547
   * - clock tree buffers
     - 803
   * - hold buffers
     - 3,176
   * - repair buffers (port, slew, wire, timing)
     - 2,596
   * - macros
     - 7
   * - instances without fillers and taps
     - 20,129

Hold buffers come from the repair's padding
-------------------------------------------

The hold buffers of the top went in at three steps. The clock tree stage
inserted 1,205 (37 more in its setup round), the route stage 1,029 and the
shift-mode ECO 902. The route stage's log shows the cause most plainly (the
router's lines are among the log excerpts in ``tools/``). No
end missed hold at the start of that round (worst +0.5 ps), yet 1,029
buffers went in and lifted the worst slack to +10.3 ps. The shift ECO did the
same for one end that missed (-15.6 ps on the core reset synchronizer) and
inserted 902. The router's hold repair by default keeps slack in hand at
every end that meets its margin narrowly, not only at ends that miss it, and
each of the three stages did so on its own wire model.

We then took every hold buffer out of the database and timed it again on
placement estimates. At FF 85 scan ends and 149 other ends miss hold, the
worst by -30.9 ps. Those are what the buffers had to mend in this placement;
the rest (about 90% of the 3,176) is padding.

Scan links
----------

The 5,800 links of the top's eight chains, in shift mode at FF. Skew is the
capture flop's clock arrival less the launch flop's; "slack without" is the
hold slack less the cell delays of the link's hold buffers (an estimate,
since the wire would change too).

.. list-table::
   :header-rows: 1

   * - clock branches of the two flops
     - links
     - with hold buffers
     - buffers
     - mean / largest skew (ps)
     - mean slack without (ps)
     - missing hold without
   * - one leaf net
     - 1,135
     - 0
     - 0
     - 0.0 / 1.0
     - 29.9
     - 0
   * - two leaf nets of one clock gate
     - 307
     - 18
     - 21
     - -0.1 / 8.8
     - 24.8
     - 0
   * - free branch to gated branch
     - 171
     - 94
     - 129
     - 0.7 / 7.2
     - 16.7
     - 8
   * - gated branch to free branch
     - 176
     - 83
     - 111
     - -0.8 / 11.0
     - 16.8
     - 17
   * - two different clock gates
     - 4,011
     - 1,656
     - 1,947
     - 0.0 / 10.8
     - 18.1
     - 93

A few links (``reports: scan_links_shift_FF.rpt``)::

   launch -> capture                                        branches            skew   um  bufs  slack  without
   u_ingress...g_entry[5].data[92] -> ...g_entry[5].data[86] one leaf            1.0  2.4   0    26.0   26.0
   u_regport.read_hold[14] -> g_range[2].base_low_word[21]  free to gated       0.5  1.6   1    21.9    6.4
   g_range[3].base_low_word[1] -> g_range[4].base_low_word[1] two gates        10.8  0.6   2    38.4    7.6
   u_ingress...g_entry[6].data[56] -> u_decode.i2_flit[82]  two gates           9.2  0.8   3    34.1  -10.2

The chains were cut from a serpentine walk by place after global placement,
before the tree was built, so a walk crosses from one clock branch to the
next at nearly every step: 4,665 of the 5,800 links join flops on different
leaf nets, and 4,011 join flops behind two different clock gates. The tree
balances every branch within its 25 ps bound, and neighbours at under 3 um
apart see from -10 to +11 ps of skew at FF (2,934 links between -10 and 0 ps,
2,856 between 0 and +10 ps, 10 beyond). The SI hold time (8.6 ps at FF), the
8 ps uncertainty and what is left of the 5% OCV after common-path credit eat
most of the 36 to 40 ps of clock-to-QN, so a link across branches with more
than about +8 ps of skew needs a buffer. About 120 links do. The other 1,731
buffered links meet hold without their buffers.

In shift mode at SS every link meets hold without its buffers (the mean
slack without them is 52 to 79 ps).

Hold buffers off the chains
---------------------------

Each run of hold buffers off the chains, at FF in functional mode, against
the mean clock arrival of the top's registers (191.6 ps at FF)
(``reports: hold_paths_func_FF.rpt``):

.. list-table::
   :header-rows: 1

   * - path
     - buffers (census)
     - runs
     - capture against the mean (ps)
     - mean slack without (ps)
     - runs missing hold without
   * - input port to a top register
     - 369
     - 117
     - +0.7
     - -23.1
     - 117
   * - inside the top
     - 371
     - 214
     - +1.6
     - +7.1
     - 61
   * - top register to a memory input
     - 106
     - 58
     - -5.5
     - -4.8
     - 46
   * - partition output to a top register
     - 122
     - 107
     - +0.6
     - +32.3
     - 0
   * - top register to a partition input
     - 0
     -
     -
     -
     -

Input ports follow from the locked constraints. The minimum input delay is 0
at the mean clock arrival, so a port register near the mean, behind its port
buffer and a short wire, misses hold by about 23 ps at FF. A BUFx2 gives 8 to
15 ps there, so each port took three or four buffers::

   link_cpl_resp[1] -> u_return.cpl_resp[1]$_DFF_P_/D   capture +1.5  4 buffers 60.7 ps  slack 34.6  without -26.1

The memories' data and address inputs need 50 ps of hold in their view at
every corner, so a top register that writes the link queue from a few um away
needs about 15 ps more. The partitions' outputs meet hold by 32 ps without
their buffers (the partition's own output register and port buffer stand in
front), so those 122 buffers are padding alone. No top-to-partition path has
a hold buffer.

Repair buffers
--------------

.. list-table:: repair buffers by step and the net they serve (``reports: repair_buffers.rpt``)
   :header-rows: 1

   * - step
     - net
     - buffers
   * - port buffers
     - every switching port (the sign-off asks for one)
     - 483
   * - timing repair
     - top logic (range compare, ingress and egress)
     - 1,163
   * - timing repair
     - dispatch bus (232 in the middle region)
     - 235
   * - timing repair
     - issue bus (150 in the channels)
     - 202
   * - timing repair
     - return bus (112 in the channels)
     - 121
   * - timing repair
     - completion bus, scan, ports, scan_en and test_mode trees
     - 225
   * - electrical repair
     - slew, capacitance and wire length
     - 167

Most of the timing buffers were not put in by a timing repair at all. The
timing-driven global placer buffered and sized the design in its passes at
overflow 0.3 and 0.18, while the cells were still spread out, and kept those
buffers: the placement's cell area grew 6.3% there
(log excerpts in ``tools/``).
The placed top held 2,311 such buffers. The clock tree stage's setup repair
took 761 of them out again and put 295 in. The bus repeaters sit where the
buses leave the partitions (issue and return, in the channels) and where the
dispatch bus fans out to the four banks (middle region).

Not checked here
----------------

The "slack without" figures take out the buffers' cell delays but not the
change in wire and load; the removal trial times placement estimates, not
extracted wires. The clock tree's own 803 buffers were not examined. SS hold
in functional mode was read (all runs off the chains meet it without
buffers) but is not tabled.
