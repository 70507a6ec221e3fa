T4: scan ports of the register port's chain, and the ECO's extraction faults
===========================================================================

Chain 7 holds the register port's ``cfg_clk`` flops, but T3's constraints
timed ``scan_in[7]`` and ``scan_out[7]`` against ``clk`` with the other
chains. The sign-off's constrained check saw a ``clk`` to ``cfg_clk``
crossing into the chain's first flop, whose functional false path from
``scan_in`` overrode the crossing's bound::

   clk to cfg_clk unbounded into u_regport.cfg_rdata[1]/SI

Fix
---

The constraints now build the list of scan ports by chain and give chain 7
its delays against ``cfg_clk`` in both modes, the others against ``clk``.
Run T4a passed the constrained check (20 of 20 items, the pending row gone),
and the crossing entry that T3 needed for the chain's end at ``scan_out[7]``
matched nothing any more and was removed.

The extraction faults
---------------------

The same change, tried at the end of the last session on T3's flow, made the
top's functional ECO stage stop on 18 extraction faults::

   [WARNING RCX-0572] Net net16524 touches metal of another net.
   [ERROR RCX-0577] 18 faults of the layout; no parasitics are kept.

We rebuilt that flow with the new constraints in a separate work tree and
read the stages. The route stage ended at +71.8 ps of setup at SS, yet the
functional ECO, on extracted wires, read -92.9 ps. The worst path was a port
path::

   Startpoint: link_req_ready (input port clocked by clk)
                         401.1  401.1   clock network delay (propagated)
                         590.0  991.1 v input external delay
   ...
                         368.3 1544.3   clock network delay (propagated)
                                -68.1   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers, which
the constraints read when they are sourced. The ECO stage sourced them before
it extracted the wires, so the mean stood at the estimated 401 ps while the
extracted registers arrived at 368 ps, and every input port lost 33 ps. The
ECO then repaired a miss that was not there: 238 buffers and 35 hold buffers,
and its incremental routing ended with 12 markers that no round cleared::

   [WARNING DRT-9910] 12 violations are left after 6 rounds; this call does not close the route.

The stage wrote the database anyway, and the extraction stopped on the
shorts.

The ECO and final stages now read the constraints again once the extracted
wires are in, and the ECO stage stops with a plain message when router
markers are left, rather than handing a shorted layout to the extraction.
With both, the functional ECO of the final T4 layout read +69.5 ps on its
extracted wires, against +60.6 ps at the route stage, and had nothing to
repair.

.. list-table::
   :header-rows: 1

   * - run
     - route stage setup, SS
     - ECO's first extracted setup, SS
     - ECO buffers
     - extraction
   * - T3 flow, new constraints
     - +71.8 ps
     - -92.9 ps (stale mean)
     - 238 and 35 hold
     - 18 faults
   * - T4, final layout
     - +60.6 ps
     - +69.5 ps
     - none
     - clean
