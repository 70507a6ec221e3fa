Knifefish-HRT interface
=======================

Knifefish-HRT sits between one mesh stop and the link layer of one coherent link
port. It takes requests from the mesh, sends requests for local lines straight
back to the mesh, and sends every remote request to the link layer. It keeps
each remote request in a tracker entry until the link layer completes it, then
answers the requester on the mesh return channel. Requests to one line are
sent on the link one at a time, in arrival order.

This document gives what is seen at the ports and registers. It is written so
that a testbench can be built from it alone. The internal structure is in the
specification (Knifefish-HRT specification).

Conventions
-----------

Every core-side signal is sampled at rising edges of ``clk``. "Edge t" is one
rising edge of ``clk`` and "the cycle after edge t" is the time between edge t
and edge t+1. A transfer "at edge t" means that its qualifying signals were
sampled high at edge t. Outputs of the block change only just after an edge.
Register-port signals are sampled at rising edges of ``cfg_clk`` in the same
way.

A line address is bits 45:0 of a request header. Two requests are "to the
same line" when their line addresses are equal.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``mesh_req_valid``
     - in
     - 1
     - request flit from the mesh stop
   * - ``mesh_req_flit``
     - in
     - 96
     - request flit
   * - ``mesh_req_credit``
     - out
     - 1
     - one ingress credit granted to the mesh stop per cycle high
   * - ``mesh_bnc_valid``
     - out
     - 1
     - bounce of a local request back to the mesh
   * - ``mesh_bnc_flit``
     - out
     - 96
     - the request flit, unchanged
   * - ``mesh_bnc_credit``
     - in
     - 1
     - one bounce credit granted by the mesh stop per cycle high
   * - ``mesh_rsp_valid``
     - out
     - 1
     - response to a completed remote request
   * - ``mesh_rsp_data``
     - out
     - 64
     - response data
   * - ``mesh_rsp_credit``
     - in
     - 1
     - one return credit granted by the mesh stop per cycle high
   * - ``link_req_valid``
     - out
     - 1
     - request flit to the link layer
   * - ``link_req_flit``
     - out
     - 128
     - link request flit
   * - ``link_req_ready``
     - in
     - 1
     - the link layer takes the flit
   * - ``link_cpl_valid``
     - in
     - 1
     - completion from the link layer
   * - ``link_cpl_tag``
     - in
     - 9
     - tracker index of the completed request, {bank, entry}
   * - ``link_cpl_resp``
     - in
     - 4
     - response code
   * - ``link_cpl_ready``
     - out
     - 1
     - the block takes the completion
   * - ``cfg_clk``
     - in
     - 1
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous at the pin
   * - ``cfg_req``
     - in
     - 1
     - access request (four-phase)
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 10
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - access done (four-phase)
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` are 0. ``scan_in`` is then
not read and ``scan_out`` is not specified.

Flit formats
------------

Mesh request flit and bounce flit (96 bits):

============  =======  ====================================================
bits          field    meaning
============  =======  ====================================================
45:0          line     line address
49:46         opcode   request opcode, carried but not interpreted
56:50         reqid    requester ID
63:57         txnid    transaction ID
95:64         route    the mesh's own route word, returned unchanged
============  =======  ====================================================

Bits 63:0 are the request header. The block does not interpret the opcode,
requester ID, transaction ID or route word.

Link request flit (128 bits):

============  ==========  =================================================
bits          field       meaning
============  ==========  =================================================
63:0          header      the request header
72:64         index       tracker index {bank[1:0], entry[6:0]}
104:73        home        home-map entry at ``home_hash(line)``
107:105       type        3'b001 (tracked request)
111:108       port        ``CONTROL.PORT_ID``
127:112       zero        0
============  ==========  =================================================

The home-map entry and the port number are read when the request leaves its
bank for the egress queue. A register write that lands before that moment is
seen, one that lands after is not.

Mesh response data (64 bits): the request header with bits 49:46 (opcode)
replaced by the completion's ``link_cpl_resp``.

Hashes
------

The bank, the partial tag and the home-map index are functions of the line
address ``L`` alone:

* ``bank = L[1:0] ^ L[3:2] ^ ... ^ L[45:44]`` (the XOR of the 23 two-bit
  slices).
* ``tag = L[31:0] ^ {18'b0, L[45:32]}`` (32 bits).
* ``home_hash = L[7:0] ^ L[15:8] ^ L[23:16] ^ L[31:24] ^ L[39:32] ^ {2'b0, L[45:40]}``.

Two requests "match" when they have the same bank and the same tag. Requests
to the same line always match. Requests to different lines can also match (a
false match), and are then ordered as if they were to the same line.

Normal operation
----------------

Request path
~~~~~~~~~~~~

The block grants ingress credits on ``mesh_req_credit``, one per cycle in
which it is high. The mesh stop may send one flit (``mesh_req_valid`` high
with ``mesh_req_flit``) for each credit it holds. The block has an 8-flit
ingress buffer, so it never holds more than 8 credits out. After a core reset
the block grants nothing until software sets ``CONTROL.INGRESS_ENABLE``. It
then grants its 8 credits, one per cycle, the first sampled by the mesh stop
at edge A+2, where A is the edge at which the write of ``INGRESS_ENABLE`` is
made (Timing of a read), and after that one credit for each flit that
leaves the ingress buffer. Clearing ``INGRESS_ENABLE`` stops new grants;
flits sent on credits already granted are still accepted. Credits owed for
flits that left the buffer while ``INGRESS_ENABLE`` was 0 are granted, one
per cycle, once it is set again. Sending a
flit without a credit is a protocol error and its outcome is not specified.

Requests are taken from the ingress buffer in arrival order. Each is compared
with the sixteen address ranges. A request whose line address ``L`` meets
``RANGE_ENABLE[i] = 1`` and ``BASE[i] <= L <= LIMIT[i]`` for any ``i`` is
local. A local request is bounced: its flit is sent back unchanged on
``mesh_bnc_valid`` and ``mesh_bnc_flit``, in arrival order among bounces. Every
other request is remote and goes to the tracker bank named by its bank hash.

Each bank has ``TRACKER_ENTRIES`` entries (128). A remote request takes a free
entry. If it matches a request that is still tracked in its bank, it is chained
behind the newest such request and waits. Otherwise it is a head and is sent on
the link. A request whose bank has no free entry stops the ingress, and every
request behind it waits too, bounces included. A bounce that finds no bounce
credit also stops the ingress.

Link request
~~~~~~~~~~~~

The block sends tracked requests on ``link_req_valid`` and ``link_req_flit``.
Once ``link_req_valid`` is high it stays high, with the flit unchanged, until
the edge at which ``link_req_ready`` is also high. The flit's index field is
the tracker index that the completion must return. For matching requests the
order is the arrival order, and a request is sent only after the completion of
the request ahead of it has been taken. So at most one request of each match
class (bank and tag) is outstanding on the link at any time.

The order of link requests for different lines is free, but for one rule
within each bank. A bank's requests reach the link in the order in which the
bank issues them. Its entries form two halves, entries 0 to 63 and 64 to 127
(link flit bit 70), and a request that waits in a half is issued in round-robin
order of the entries of that half. A released request always waits. Every
completion holds the read port of its half for one cycle, a fixed number of
cycles after it is taken, and no waiting request of that half is issued in
that cycle. While no request joins the waiting requests of a half, the bank
issues them in ascending entry order from the first one above the last
request that it issued from waiting in that half, and wraps round once to the
lowest. An example: with entries 67, 80 and 70 waiting and entry 75 the last
issued from waiting, the order is 80, 67, 70.

Completion and response
~~~~~~~~~~~~~~~~~~~~~~~

The link layer offers a completion with ``link_cpl_valid``, ``link_cpl_tag``
and ``link_cpl_resp``. It is taken at an edge at which ``link_cpl_ready`` is
also high. ``link_cpl_ready`` is high whenever the block holds a return credit
that no earlier completion has reserved, and the core is out of reset. The
block takes at most one completion per cycle and never stalls a completion
after taking it.

A completion taken at edge t whose tag names a tracked request that has been
issued is answered by ``mesh_rsp_valid`` and ``mesh_rsp_data`` in
the cycle after edge t+6. A monitor that samples both at rising edges sees the
response at edge t+7. Responses therefore leave in the order in which their
completions were taken. The block's completion latency, from its completion
input register to its return output register, is 6 cycles (the edge count
t+7 minus t, less the one edge of the input register). The specification's
limit is 7.

The completion frees the entry. If a matching request was chained behind it,
that request becomes the head of its chain and is sent on the link.

A completion is dropped when its tag names an entry that does not exist (entry
``>= TRACKER_ENTRIES``), is free, or holds a request that has not yet been
issued. A dropped completion gives no response, frees nothing, releases
nothing, returns its reserved return credit and adds one to ``DROP_COUNT``.
For a completion taken at edge t, the return-credit counter and
``DROP_COUNT`` count the drop at edge t+6: ``link_cpl_ready`` can then take
a completion on that credit at t+7, and a register read made at t+7 or
later sees the count.

A request is issued when it leaves its bank for the egress queue, which is
some cycles before ``link_req_valid`` shows it and before the link layer takes
it. So a completion for a request that is still waiting in its bank, chained or
pending, is dropped, and one for a request that is in the egress queue is
answered as its completion. The testbench can tell the two apart only where
the request has been taken by the link (issued, answered) or has not yet been
allocated (the entry is free, dropped). Between those points the outcome of a
stray completion is not specified. A link layer that follows the protocol
never sends one, since it completes only requests it has taken.

Credit channels towards the mesh
--------------------------------

``mesh_bnc`` and ``mesh_rsp`` are credit channels driven by the block. The
mesh stop grants credits on ``mesh_bnc_credit`` and ``mesh_rsp_credit``, one
per cycle high. The block sends one flit per credit. The block holds at most
63 credits of each kind, and the mesh must not grant more than that.

Credit loops and the minimum credits
------------------------------------

The figures below assume a mesh stop that takes every flit at once and grants
the credit back in the cycle after it takes the flit (for a flit sampled at
edge e, the credit is high in the cycle after edge e and sampled at edge e+1).
A channel sustains one flit per cycle only if the credits in circulation are
at least the loop length.

.. list-table::
   :header-rows: 1

   * - channel
     - loop (cycles)
     - how the loop is counted
     - minimum
   * - ``mesh_rsp``
     - 10
     - completion taken at edge t (credit reserved), response at edge t+7,
       credit sampled at t+8, counted at t+9, ``link_cpl_ready`` high again
       for edge t+10
     - 10 return credits
   * - ``mesh_bnc``
     - 4
     - credit sampled at edge e, counted at e+1, bounce driven after e+2 and
       taken at e+3, credit sampled again at e+4
     - 4 bounce credits
   * - ``mesh_req``
     - 5
     - flit taken at edge e, buffered at e+1, leaves the buffer at e+2, credit
       driven after e+3, next flit sampled at e+5
     - granted by the block: 8

The mesh stop must grant at least 10 return credits and 4 bounce credits.
With fewer, the block still works but cannot sustain one completion (or one
bounce) per cycle.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two matching requests (same line, or a false match) in consecutive
       cycles or further apart
     - both are taken at one per cycle. The second is sent on the link only
       after the first's completion has been taken. Responses follow
       completion order.
   * - a request arrives in the cycle in which the completion of the request
       it would chain behind is taken, or shortly after
     - the new request is either chained and then released, or is a head at
       once. Either way it is sent after that completion has been taken, and
       it is sent exactly once.
   * - a completion frees entry n, and a new request is allocated
     - entry n can be reused by a request at the earliest one cycle after the
       completion's release. The link flit of the new request carries index n
       again. A second completion for the old request is then taken as the new
       request's completion if the new request has been issued, which is why
       the link layer must send exactly one completion per request.
   * - two completions for one request
     - the first is answered. The second is dropped and counted if the entry
       is then free or holds a request that has not been issued (see above).
       The first frees the entry for every completion taken from the next
       edge on, so a second one taken one edge later or after is dropped,
       unless a new request has taken the entry and been issued meanwhile.
   * - a completion for a request that is tracked but not yet issued
     - dropped and counted. The request stays tracked and is sent later.
   * - completions and released requests competing in one bank
     - completions are never delayed. A released request waits for a cycle in
       which its half's read port carries no completion. Once a request in one
       half has waited 16 cycles with no issue read in that half, the bank
       stops sending new heads directly until an issue read is made there,
       and waiting requests are read in round-robin order, so every released request is eventually sent. This
       holds for a link layer that completes only requests it holds: every
       completion reads its half, a dropped one too, so a stream of
       completions for free entries delays the waiting requests for as long
       as it lasts.
   * - local and remote requests
     - bounces leave in arrival order among bounces. The order of bounces
       against link requests and responses is free.
   * - requests in different banks, or to non-matching lines in one bank
     - the order on the link is free, except that the requests waiting in one
       half of a bank leave in round-robin order (Link request).
   * - a register write and traffic
     - each request uses, for each register, either its value before or after
       the write. A home-map entry is read as a whole 32-bit word. The home map
       is read once per request, when the request leaves its bank.
   * - a register-port access to the home map and request lookups
     - they never share a cycle. A read returns the value of the last write to
       that entry that completed.

Register port
-------------

Protocol
~~~~~~~~

The port is a four-phase handshake on ``cfg_clk``. The requester drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, then raises ``cfg_req``, and holds
all four until it sees ``cfg_ack`` high. The block makes the access once, then
raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the data while ``cfg_ack``
is high. For a write, ``cfg_rdata`` is 0 while ``cfg_ack`` is high. The
requester then drops ``cfg_req``, and the block drops ``cfg_ack``. A new
request may start once ``cfg_ack`` has been seen low. An access takes about
eight ``cfg_clk`` cycles from ``cfg_req`` to ``cfg_ack``, since the request
and the acknowledge each cross two synchronizers. An access that meets a
core reset is made again once the core has left reset, and ``cfg_ack``
waits for it (Resets, Core reset).

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``cfg_addr``. Unlisted addresses read as 0
and ignore writes. Unlisted bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - address
     - register
     - reset
     - fields
   * - 0x000 + n, n = 0 to 255
     - ``HOME_MAP[n]``
     - none
     - 31:0 home-map entry n, sent in link flit bits 104:73
   * - 0x100 + 4i, i = 0 to 15
     - ``RANGE_BASE_LO[i]``
     - 0
     - 31:0 base line address bits 31:0
   * - 0x101 + 4i
     - ``RANGE_BASE_HI[i]``
     - 0
     - 13:0 base line address bits 45:32
   * - 0x102 + 4i
     - ``RANGE_LIMIT_LO[i]``
     - 0
     - 31:0 limit line address bits 31:0
   * - 0x103 + 4i
     - ``RANGE_LIMIT_HI[i]``
     - 0
     - 13:0 limit line address bits 45:32
   * - 0x140
     - ``RANGE_ENABLE``
     - 0
     - 15:0 enable of range i
   * - 0x141
     - ``CONTROL``
     - 0
     - 0 ``INGRESS_ENABLE``; 7:4 ``PORT_ID``
   * - 0x142
     - ``STATUS``
     - see below
     - 0 ``CORE_RESET``, sticky, write 1 to clear; 1 ``INGRESS_BUSY``, read
       only, writes are ignored (release 1.6)
   * - 0x143
     - ``DROP_COUNT``
     - 0
     - 15:0 completions dropped, saturating at 0xFFFF; any write clears it
   * - 0x144
     - ``TRACKER_OCCUPANCY``
     - 0
     - 8b+7:8b entries taken in bank b, for b = 0 to 3 (0 to 128); read
       only, writes are ignored (release 1.1)

The home map is not reset and reads as unknown until written. The range
registers, ``RANGE_ENABLE``, ``CONTROL`` and ``DROP_COUNT`` are cleared by the
core reset. ``STATUS.CORE_RESET`` is set in every cycle in which the core reset
is active, and this takes priority over a clear. It is cleared by writing 1 to
it, or by a register-port reset, at the third ``clk`` edge after ``cfg_rst_n``
falls (the first in test mode), unless the core reset is active at that
edge. After a power-up with both resets
it reads 1, whichever reset ends first.

Ingress busy
~~~~~~~~~~~~

``STATUS.INGRESS_BUSY`` was added in release 1.6. It reads 1 while a request
that the block has taken from the mesh is neither counted in
``TRACKER_OCCUPANCY`` nor taken back by the mesh stop as a bounce. That is a
request in any of these places:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - stage
     - place
   * - I0
     - the mesh input register, from the edge at which the flit is sampled on
       ``mesh_req``
   * - I1
     - the ingress buffer
   * - I2
     - the decoder's register, where a local request waits for a bounce
       credit and a remote one for a free entry in its bank
   * - I3
     - the bounce register, for the one cycle in which ``mesh_bnc_valid`` is
       high, up to the edge at which the mesh stop samples the bounce

A remote request leaves I2 at the edge at which its bank's field of
``TRACKER_OCCUPANCY`` counts it, so at every edge it is seen by one of the two
registers. A request in the dispatch register is already counted, and a local
request leaves the bit at the edge at which the mesh stop samples its bounce.

A read of ``STATUS`` follows the rule of edge A (Timing of a read): it returns
the bit as it stood after edge A-1. With a flit sampled on ``mesh_req`` at
edge e into an empty block, a read at edge e returns 0 and a read at e+1
returns 1, and the bit stays 1 until the request is counted or its bounce is
sampled. A remote request with a free entry in its bank is counted at e+3,
so reads at e+1 to e+3 return 1 and a read at e+4 returns 0 (and
``TRACKER_OCCUPANCY`` then shows it). In general a remote request counted at
edge d is in a read of ``STATUS`` made at edge d and in a read of
``TRACKER_OCCUPANCY`` made at edge d+1 or later. A local request whose bounce
is driven after edge b is sampled by the mesh stop at edge b+1, and a read at
edge b+2 or later no longer shows it (with a bounce credit already counted,
b is e+3, so reads at e+1 to e+4 return 1).

Writes to bit 1 are ignored, and a write to ``STATUS`` acts on bit 0 alone.
The core reset empties all four places at edge F (Resets). A read whose
edge A is F or later is made after the reset, so it returns 0, and so does
every read until the mesh stop sends a flit again, which it can do only
after software has set ``INGRESS_ENABLE``. The register-port reset
does not change the bit. After a scan shift the bit shows whatever the shift
left in those registers, like ``TRACKER_OCCUPANCY``.

Tracker occupancy
~~~~~~~~~~~~~~~~~

``TRACKER_OCCUPANCY`` was added in release 1.1. Field b holds the number of
bank b's entries that the block has handed out and not yet taken back:
``TRACKER_ENTRIES`` (128) minus the dispatch credits that the decoder holds
for that bank. All four fields of one read are taken at the same edge. The
core reset sets every field to 0.

A remote request is counted from the edge at which it leaves the decoder for
its bank until its bank's credit is back in the decoder after its
completion. The count therefore includes a request on its way into the bank,
one chained or waiting to be issued, one in the issue buffers or the link
queue or on the link, and one whose completion has been taken but whose
credit has not yet come back. It does not include flits in the ingress
buffer or requests in the decoder (stages I0 to I2), bounces, which never
take an entry, or completions that are dropped, which free nothing.

Timing of a read
^^^^^^^^^^^^^^^^

The ``clk`` half makes each register access at one ``clk`` edge, called A
here. A read returns the fields as they stood after edge A-1, so a change
made at edge A or later is not in it. With ``cfg_req`` sampled high at
``cfg_clk`` edge c, and no ``clk`` edge at the same time as c, edge A is the
fourth ``clk`` edge after c (it is one edge later when the first
synchronizer stage settles late, which a simulation never shows).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event (edges of ``clk``)
     - the count changes at
     - a read made at edge A sees it when
   * - remote request sampled on ``mesh_req`` at edge e, with the ingress
       buffer and decoder empty and a free entry in its bank
     - e+3 (one up)
     - A >= e+4
   * - completion of an issued request taken on ``link_cpl`` at edge t
     - t+4 (one down)
     - A >= t+5

The response to that completion is sampled by the mesh at edge t+7, so a
request leaves the count two edges before its response leaves the block.
A request leaves the ingress buffer into I2 at edge e+2 in the case of the
table. In general a remote request is counted at the edge at which it moves
from I2 to the dispatch register: the edge after it leaves the buffer when
its bank has a free entry, or the edge after its bank's dispatch credit has
come back when it has to wait in I2. A local request that leaves the buffer
at edge b is driven on ``mesh_bnc_valid`` after edge b+1 when a bounce
credit is counted, and otherwise waits in I2 for one.

Where a read meets a change in the same cycle, that is where the count
changes at edge A itself, the read does not see the change. A read made at
the edge that counts a new request of bank b returns the count without it,
and a read made at the edge that takes a returned credit of bank b back
returns the count with that request still in it. When both fall on edge A
in one bank, the read returns the count as it stood before both, so the
field is correct for edge A-1.

The rule of edge A holds across a core reset too. With F and E4 as in
Resets, the core reset sets every field to 0 at edge F and holds it there
until E4 (at edge F+4 in releases 1.0 to 1.4, which never count the requests
taken at edges F+1 to F+3). So a read made at edge A up to F-1 returns the
count after edge A-1. A read whose edge A is F or later is made again after
the reset, at edge E7, and returns 0 until traffic counts again. The core
reset does not
touch the read data once it is taken, so ``cfg_rdata`` stays steady while
``cfg_ack`` is high. A write to 0x144 changes no register, and its
``cfg_rdata`` is 0 like that of every write. The register-port reset does not
change the count.

After a scan shift the dispatch credits, like the rest of the core state,
hold whatever the shift left, and a field can then read any value up to 255.
Functional use after scan starts with a core reset.

Draining the block before a planned core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset forgets every tracked request (see Resets). Before a planned
core reset, software makes sure that the block holds none:

#. Write ``CONTROL`` with ``INGRESS_ENABLE`` = 0, keeping ``PORT_ID``. The
   block grants no ingress credit that the mesh stop samples later than one
   edge after the write is made.
#. Have the mesh stop give up, or use, every ingress credit that it still
   holds. The block accepts a flit for each credit already granted, so up to
   8 more requests can arrive after step 1.
#. Read ``STATUS`` until ``INGRESS_BUSY`` is 0. With no ingress credit left
   outside the block, no flit can arrive any more, so the bit stays 0 once it
   has read 0. A local request holds the bit at 1 until the mesh stop has
   granted a bounce credit and taken the bounce, and a remote request until
   its bank has a free entry, however long that takes.
#. Then read ``TRACKER_OCCUPANCY`` until every field is 0. That needs the
   link layer to complete every request that the block has sent. With the
   functional clocks (or any pair in which the ``clk`` period is no longer
   than the ``cfg_clk`` period), every response has left on ``mesh_rsp`` by
   the time software sees the read's ``cfg_ack``, since the response leaves
   two edges after its request leaves the count and ``cfg_ack`` rises at
   least two ``cfg_clk`` cycles after the access edge.

The order of steps 3 and 4 matters. A remote request moves from I2 into the
count at one edge, so when ``STATUS`` reads 0 at edge A every request taken
so far is counted or bounced by edge A-1, and every later read of
``TRACKER_OCCUPANCY`` includes the counted ones until they complete. In the
other order, a request still in I2 when ``TRACKER_OCCUPANCY`` is read can be
counted at that very edge and leave I2 before the ``STATUS`` read, so both
read 0 while the request is in its bank. Software that reads both registers
in a loop must therefore take a 0 of ``TRACKER_OCCUPANCY`` only from a read
made after a read of ``STATUS`` that returned 0.

The core reset can then be applied. Since every request that the block sent
has been completed, the rule on setting ``INGRESS_ENABLE`` after the reset is
met too.

In releases 1.0 to 1.5 ``STATUS`` bit 1 reads 0 and step 3 is a wait instead.
With nothing ahead of it, a flit taken at edge e leaves the buffer at e+2, and
with 7 flits ahead of it at e+9. With at least 4 bounce credits, each granted
again within D cycles after the mesh stop takes its bounce, the last flit is
counted or bounced by edge e+12+2D, so software waits at least 16 + 2D ``clk``
cycles after the mesh stop has sent its last request flit. A mesh stop that
grants fewer than 4 bounce credits, or holds them back for longer, can keep a
remote request in the ingress path while every field reads 0 (review row
E1-1).

Resets
------

Both resets are active low and may be asserted at any time. The core reset
takes effect as soon as ``rst_n`` falls, between ``clk`` edges too, and ends a
few edges after the pin rises. The register-port reset is synchronized
inside the block at both ends. This section describes releases 1.5 to 1.7.
Releases 1.0 to 1.6 differ in the core reset's assertion and in the
register accesses that meet it (Earlier releases, below).

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 4 rising edges of ``clk``.

Let F be the first ``clk`` edge after ``rst_n`` falls. Every register of the
top is cleared at edge F, and every register of the tracker partitions,
which register their reset once more, at edge F+1. No header store or
link-queue macro is read or written at any edge from F until the core leaves
reset. ``link_cpl_ready`` falls as ``rst_n`` falls, so no completion is taken
at F or later. It is the one output that changes between edges: the link
layer must treat it as asynchronous while ``rst_n`` is low, or share the
block's reset. Every other output changes only just after an edge. If ``rst_n``
falls within about a register's setup time before F, the block's state after
F is not specified, every register is cleared at F+1 instead, and the rules
below hold from F+1: nothing that the block takes at F outlives the reset,
and a register access made at F is either made before the reset or made
again after it. Let E0 be the
first ``clk`` edge that samples ``rst_n`` high again. The core leaves reset at
edge E4: edge E4 is the first at which the core can take a transfer. The
counters of mesh-granted credits leave reset earlier: a pulse on
``mesh_rsp_credit`` or ``mesh_bnc_credit`` is counted if it is sampled at edge
E2 or later. Pulses sampled before E2 are lost.

The core reset clears every tracker entry, every buffer, the egress queue, all
credits, the range registers, ``RANGE_ENABLE``, ``CONTROL`` and
``DROP_COUNT``. The decoder's dispatch credits are set to 128 for each bank
(every entry free), so every field of ``TRACKER_OCCUPANCY`` reads 0. It does
not clear the home map.

What each port shows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - from the fall of ``rst_n`` to edge E4
   * - ``link_cpl_ready``
     - low from the fall, so no completion is taken at edge F or later
   * - ``mesh_req_credit``, ``mesh_bnc_valid``, ``mesh_rsp_valid``,
       ``link_req_valid``
     - hold the value of the last edge before the fall until edge F, then
       low. A credit, bounce, response or link flit that the block presented
       before the fall may still be taken at edge F, and the block then
       forgets it.
   * - ``mesh_req_valid`` with its flit
     - a flit sampled at edge F or later is dropped, and counts against no
       credit
   * - ``mesh_rsp_credit``, ``mesh_bnc_credit``
     - pulses sampled before edge E2 are lost
   * - register port
     - unchanged by the core reset (below)

The mesh stop and the link layer must therefore treat the falling ``rst_n`` as
the end of every transfer and credit: the mesh stop drops the ingress
credits it holds, and grants its return and bounce credits again from edge
E2.

Requests that were outstanding on the link when the core reset began are
forgotten by the block. Their completions may still arrive. While
``INGRESS_ENABLE`` is 0 after the reset, every entry is free, so each such
completion is dropped and counted. Software must set ``INGRESS_ENABLE`` only
after the link layer has reported that every request sent before the reset
has completed or been cancelled. Otherwise a late completion that arrives
after new requests have been sent could complete a new request in the same
entry, and a new request to a line could go on the link while a request to
that line from before the reset is still outstanding.

The core reset does not reset the register port's handshake, and no
register access made while the core is in reset stands. With A the access
edge of Timing of a read (for the home map, the edge after the macro's own
access):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - access
     - what happens
   * - A at F-1 or earlier
     - made before the reset. A write to a register that the core reset
       clears is then cleared at F like the rest of the register, and a read
       returns the value after edge A-1.
   * - A at F or later, and a request that arrives while the core is in
       reset
     - made once the core has left reset, at edge E7 (a home-map access at
       E8, with the macro's access at E7), and only then does ``cfg_ack``
       rise. A write lands after the reset, and a read returns the state
       after the reset.

An access whose edge A falls in the reset is still carried out at A, but
the block then sees that the core reset was active at A, withholds
``cfg_ack`` and makes the access again after the reset. Writing again is
harmless in every register: the core reset clears what the first write
changed, and the home map, which the reset does not touch, takes the same
word twice.

A write of ``CONTROL`` with ``INGRESS_ENABLE`` = 1 that meets the start of a
core reset is therefore made after it: with A at F+1 the bit is set at E7
and the mesh stop samples the first ingress credit at E9, before software
has seen ``cfg_ack`` or ``STATUS.CORE_RESET``. The block then takes new
requests while completions of the requests that the reset forgot may still
arrive (the rule on ``INGRESS_ENABLE`` above). Software that can write
``CONTROL`` while an unplanned core reset may begin must check
``STATUS.CORE_RESET`` after each such write and, if it is set, clear
``INGRESS_ENABLE`` and wait for the link layer as after any core reset
(review row E3-1).

Register-port reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` must be held low for at least 4 rising edges of ``cfg_clk``.
It resets both halves of the register-port handshake and clears
``STATUS.CORE_RESET`` (Register map). No other register, no traffic and no
credit is affected. The ``cfg_clk`` half takes the reset through its own
synchronizer, two ``cfg_clk`` edges after the pin, so ``cfg_ack`` can still
rise, or stay high, at the first two ``cfg_clk`` edges after ``cfg_rst_n``
falls. It is low from the third such edge (from the first in test mode)
until three ``cfg_clk`` edges after ``cfg_rst_n`` rises. An access in
progress when it falls is abandoned. Its write may still be made up to three
``clk`` edges after ``cfg_rst_n`` falls, because the ``clk`` half sees the
reset through its own synchronizer, and a write made before that stays made.
A request first presented while ``cfg_rst_n`` is low is never made during
the reset. ``cfg_req`` may stay high through the reset. It is then sampled
at the third ``cfg_clk`` edge after ``cfg_rst_n`` rises (the first in test
mode) and made once.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each behaves as above. After both have ended, the core needs ``INGRESS_ENABLE``
set again and the registers written again.

Earlier releases
~~~~~~~~~~~~~~~~

In releases 1.0 to 1.4 the core reset is synchronized at both ends. With F
as above, the block is in core reset from edge F+4 on, transfers between
edges F+1 and F+3 may be taken and are then lost, and ``link_cpl_ready``
falls at F+4. Before F+4 the header stores' enables come from registers
that the reset has not yet cleared, so from a random power-up state a store
can be read and written at one address at one of the first edges, and the
block's first state is then not defined. A chip-level simulation of those
releases from a random start must hold ``rst_n`` low from time 0 and judge
no memory check before F+4. In those releases a register access whose edge
A is F+4, the first edge of the core reset there, is made in the reset and
acknowledged, and its write to a register that the reset clears is lost.
A register access that the core reset holds off is made at edge E5 there
(a home-map access at E6, with the macro's access at E5), and at E3 in test
mode. Release timing and the register-port reset are the same in every
release, and the test-mode edges differ only as the Test ports section
states.

In releases 1.5 and 1.6 the start of a register access sees the core reset
two edges late. A register access whose edge A is F, F+1 or F+2 is then
made during the reset and acknowledged: its write to a register that the
core reset clears is lost, and its read returns the state after edge A-1,
which is the state before the reset for A at F and the reset state for F+1
and F+2. A home-map access whose macro access is at F+2 or earlier is
acknowledged too (its write lands, since the home map is not reset). Later
accesses are held off and made after the reset at edge E7, as in release
1.7.

Test ports
----------

In scan shift mode ``test_mode`` is 1, ``scan_en`` is 1 and both clocks run at
10 ns. Every register is then on one of the 40 scan chains, except in release
1.5 the four registers of the core reset's synchronizer and pipeline
(``u_reset.u_core_sync.meta``, ``u_reset.u_core_sync.q``,
``u_reset.rst_partition`` and ``u_reset.rst_core``), which have no scan twin.
The tester must hold ``rst_n`` and ``cfg_rst_n`` at one level through every
shift. The chains and
their lengths are given in the specification.

While ``test_mode`` is 1 each reset comes straight from its pin, past the
synchronizers, so that a tester controls it. With ``scan_en`` at 0 the block
then works as in functional mode, except for the reset edges: the pin sets
the core reset at once (in releases 1.0 to 1.4 the core is in reset from
edge F+2), the core leaves reset at edge E2, mesh credits are counted from
edge E0, a register access that meets the core reset is made at edge E5 (E3
in releases 1.0 to 1.4), and the register port's halves follow
``cfg_rst_n`` at the first edge of their own clock that samples it. A
register write whose edge A is the first ``clk`` edge to sample
``cfg_rst_n`` low is still made.

Figures of the sustained workload
---------------------------------

The testbench's sustained workload prints three figures, each on a line of
its own:

* ``FIGURE requests_per_cycle X``: requests taken on ``mesh_req`` per cycle,
  over the measured window. Must be at least 0.99.
* ``FIGURE completions_per_cycle X``: completions taken on ``link_cpl`` per
  cycle, over the same window. Must be at least 0.99.
* ``FIGURE completion_latency_cycles N``: the largest completion latency seen,
  counted as above (6 for this design). Must be at most 7.
