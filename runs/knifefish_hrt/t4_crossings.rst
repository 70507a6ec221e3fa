T4: crossings by mode
=====================

In T3 the crossing check failed on ``rst_n``. The entry for the core reset
(scheme reset) wants the raw reset to reach only its synchronizer, yet the
search found ``rst_n`` at 17 more registers in functional mode::

   rst_n to u_decode.bounce_credit_in: stage 1 of 2 (u_decode.bounce_credit_in)
   must feed one flip-flop of its own clock and nothing else

Cause
-----

The reset controller bypasses its synchronizer in test mode
(``rst_early = test_mode ? !rst_n : synchronized reset``). Synthesis mapped
the mux to one OA222 gate and kept the mux's consensus term::

   Y = (!test_mode | !rst_n) & (test_mode | q) & (!rst_n | q)

With ``test_mode`` held at 0 the output is ``q`` alone, whatever ``rst_n``
does, but the third term still wires ``rst_n`` to the gate, and the search
follows the wire. The early reset feeds the partitions' reset pipeline
(``u_reset.rst_partition``) and the credit counters of the decoder and the
return path, which leave reset one cycle ahead of the rest of the top.

Entries
-------

The sign-off searches functional mode only (shift mode only shifts the
chains), so every entry now names ``func``, and none is a blanket entry. The
bypass stands in its own entry (scheme other) for the six registers that it
reaches, with its reason, ahead of the reset entry for the synchronizer. The
entry for the chain's end at ``scan_out[7]`` matched nothing once chain 7
was timed against ``cfg_clk`` (see the constraints record), and it failed
the check in run T4a until it was removed.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_n``
     - ``u_reset.rst_partition``, the credit counters of ``u_decode`` and
       ``u_return``, ``u_return.link_cpl_ready``
     - other (the test-mode bypass, functional mode)
   * - ``rst_n``
     - ``u_reset.u_core_sync.meta``
     - reset
   * - ``cfg_rst_n``
     - the two register-port reset synchronizers
     - reset
   * - request and done levels of the register port
     - their synchronizers
     - synchroniser
   * - held address, write flag, write data and read data
     - the registers of the other clock
     - qualified
   * - ``scan_in``
     - the partitions' scan inputs
     - other (read only in shift mode)

Run T4c and the whole run after it passed the crossing check (10 of 10
items). The check prints the entries of scheme other as not verified; the
bypass's logic in functional mode rests on the equivalence check, which
compares the layout with the RTL with ``scan_en`` at 0 and passed.
