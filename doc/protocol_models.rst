Knifefish-HRT protocol models
=============================

The tracker's ordering and replay rules are checked on two small Murphi
models of one tracker bank. The message model follows requests, link
requests, completions and responses as whole messages, with the bank's entry
state behind them. The pipeline model steps one bank clock by clock, with its
entry table and every stage that reads or writes it. It follows the RTL as
built, with the same issue read picker and wait counter and only the stalls
and bypasses that the RTL has. Both are explored exhaustively by rumur at the
smallest sizes at which requests collide. What they found is given below,
together with the rules that the specification should carry.

Running the models
------------------

``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with four threads, in ``build/model``. It fails
if rumur is missing, if a model reports an error, a deadlock or a liveness
violation, or if a run takes longer than five minutes. ``make model-faults``
runs the variants in which one design rule or one assumption on the link
layer is switched off. It passes only if every variant fails with the error
it is meant to show. Neither target is part of CI. Rumur comes from the
Debian package ``rumur``.

``make model`` gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - model
     - size
     - states
     - rules fired
     - run time
   * - message (``hrt_message.m``)
     - 2 requesters with 2 transactions each, 2 lines, 3 entries, 1 core reset
     - 203
     - 723
     - under 1 s
   * - pipeline (``hrt_pipeline.m``)
     - 4 entries in 2 SRAM halves, 2 tags, 2 issue credits, wait limit 2
     - 232,708
     - 4,177,000
     - 85 s

The message model declares requesters, transactions, lines and entries as
scalarsets, so rumur keeps one state for each class of states that differ
only by renaming. Without that reduction it has 4,803 states. About a
quarter of the pipeline model's run time is the search and the rest is the
liveness check. Every faulty variant fails within 10 s.

Message model
-------------

Each entry is free, waiting behind a predecessor, a head that has not been
sent, or issued. A live entry has a tail bit and a next pointer. A request
whose line matches a live tail chains behind that tail, otherwise it becomes
a head. The model's events are listed below. Each fires in any order that its
condition allows.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - event
     - condition
     - effect
   * - mesh request (requester, transaction, line)
     - ingress enabled, a free entry, the transaction not already open
     - takes any free entry and chains behind the line's tail or becomes a
       head
   * - link request (entry, line)
     - the entry is a head
     - the entry is issued and the link layer holds the request
   * - link completion (entry)
     - the link layer holds a request for the entry
     - an issued entry answers its requester, hands the head to its
       successor and is freed. For any other entry the completion is
       dropped.
   * - core reset
     - at most once in a run
     - every entry is freed, ingress is disabled, the mesh stop forgets its
       open requests, and the requests the link layer holds become late ones
   * - ingress enable
     - ingress disabled, and no late request left at the link layer
     - ingress enabled

The mesh response is sent in the same step as the completion, and the
requester checks it on arrival. The model keeps a reference of its own next
to the bank (the open transactions and, for each line, the open requests in
arrival order), and every link request and completion carries the requester
and transaction it was sent for. The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - ownership
     - at most one request per line is held by the link layer, and after a
       reset no new request to a line is sent while a late request to that
       line is held
   * - data
     - a completion that is taken belongs to the request in its entry (same
       requester and transaction, not a late one), and the response goes to
       that requester and transaction
   * - order
     - a link request and a response are each for the oldest open request of
       their line
   * - drops
     - a completion is dropped only if it is a late one
   * - credits
     - the ingress's count of free entries equals the number of free
       entries, so free and used entries add up to 3
   * - chains
     - one live tail per line, a tail has no successor, every waiting entry
       has a live predecessor of its line
   * - deadlock
     - rumur's deadlock check
   * - progress
     - from every state after the reset, a state with no open request can be
       reached

The progress check is made after the reset only. Before it, the reset itself
would clear every open request. Once the late completions have drained, the
states after the reset repeat those before it, so nothing is lost.

The model leaves out timing and the pipeline, false matches (a line is its
own match class), the response code (the block copies it from the
completion, so a message model cannot get it wrong), requests that the link
layer cancels instead of completing, bounces, the ingress buffer, the
register port, a second reset and a second bank. Banks share nothing that the
protocol depends on.

Pipeline model
--------------

The model takes one step per clock cycle. In each cycle the environment
chooses whether a request arrives and with which tag (only while the bank has
a credit), which completion reaches T1 (any entry, or none), and whether an
issue credit comes back. Everything else is the bank's own logic. The bank's
state is as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - state
     - contents
   * - entry table
     - valid, tail, tag, next, pending and issued for each entry
   * - A1 and A2
     - the request and its tag, and in A2 the predecessor found in A1
   * - chooser
     - the free entry that A2 allocates in the next cycle
   * - issue reservation
     - a read picked in the previous cycle, which fills the issue output
       register at the end of this cycle
   * - credits
     - the bank credits held by the top, and the issue credits
   * - pickers
     - for each half, the mask of positions above the last pick and the
       pick of the previous cycle, which loads the mask
   * - half turn
     - which half goes first when both want a read
   * - wait counters
     - for each half, the count of cycles with an entry of that half pending
       and no issue read in that half

Within a cycle the stages act on the state at the start of the cycle.

#. T1 checks the completion (the entry is valid and issued). A good
   completion releases its entry. The entry is cleared, its successor is
   marked pending and the bank credit goes back to the top. Every
   completion, good or dropped, takes its half's read port.
#. A1 compares the new request's tag with the live tails, leaving out the
   entry released in this cycle. A request in A2 with the same tag is taken
   as the predecessor instead, because it is newer.
#. A half wants an issue read if it has a pending entry, its read port
   carries no completion and an issue credit is free. If both want, the half
   turn decides, and the half that did not take the last read goes first.
   Within the half the picker takes the lowest pending entry above its last
   pick, else the lowest pending entry. The mask behind "above the last
   pick" is loaded in the cycle after the pick, as in the RTL.
#. A2 writes the chosen entry. With a predecessor that is not released in
   this cycle it links behind it. Otherwise it is a head, and it issues at
   once if no read was picked in the previous cycle, both wait counters are
   below their limit and an issue credit is left after this cycle's read. A
   head that cannot issue is marked pending.
#. Each half's wait counter clears when a read is picked in that half or no
   entry of that half is pending, and otherwise counts up to its limit.
#. The chooser registers the lowest free entry, leaving out the one A2
   writes in this cycle.

The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - allocation
     - A2 always has a chosen entry and it is free
   * - chains
     - one live tail per tag, a tail has no successor, every waiting entry
       has a live predecessor of its tag, and a successor is always waiting
   * - order
     - an entry issues only as the oldest live entry of its tag, and entries
       are released in that order. At most one entry per tag is pending or
       issued.
   * - read ports
     - at most one read per SRAM half in a cycle
   * - credits
     - bank credits, valid entries and the requests in A1 and A2 add up to 4
   * - bounded wait
     - a pending entry is passed over in at most 5 cycles that begin with a
       free issue credit, and is read in the sixth at the latest
   * - progress
     - from every state the bank can drain to all entries free with A1 and
       A2 empty, and rumur's deadlock check

The bounded wait counts only cycles that begin with a free issue credit.
Without one no entry can be read, and it is the link layer that decides when
credits come back. A dropped completion starts the count again. A link layer
that completes only requests it holds sends none, so for it the count covers
the whole wait, while every other check still sees dropped completions in
any cycle. As long as issue credits keep coming back, such cycles keep
coming, so every pending entry is read. The check follows the pending entry
of tag 0, and since the model treats both tags alike this covers tag 1 as
well. The bound is tight, because with a limit of 4 the check fails.

The longest wait has five such cycles. A completion takes the entry's read
port, the other half has the turn, the round robin takes another entry of
the same half first, a second completion takes the port, and the other half
has the turn again.

Sizes are cut down from the RTL. The model has 4 entries in place of 128,
halves of 2 in place of 64, 2 tags, and 2 issue credits in place of 8, the
smallest number with which a direct issue can go beside an issue read. The
wait limit is 2 in place of 16. Every index names an entry, as in the RTL,
whose 7-bit index covers all 128. The model leaves out the header and
response data (the read-port check stands in for the data paths), the
response pipeline after T1, the egress queue and the link handshake (an issue
credit can come back in any cycle), the completion input register, the read
suppression of a completion that meets the write of its entry (its port is
still taken), the core reset and the register port. It lets a completion for
an issued entry arrive from the next cycle on and lets the top reuse a bank
credit in the cycle after the release, both earlier than the RTL can, so it
checks more orders than occur. The chooser is the RTL's, so other chooser
policies are not checked.

What the models found
---------------------

Free choice among pending entries
  With the wait counter as built and an arbiter free to pick any readable
  entry, the model finds a pending entry P that is never read. Requests of
  another tag chain through the other entry of P's half and both entries of
  the other half. Each becomes pending in turn, the arbiter reads it ahead of
  P, and every such read clears the wait counter, so the counter never
  blocks. In the cycles between, the completion of the entry in P's half
  takes P's read port. With the bound raised to 12 the trace returns to an
  earlier state with P still pending, so the wait has no end. The round
  robin within the half and the half turn read P within the bound above.

The wait counter at this size
  The first RTL kept one wait counter for the whole bank. At the model's
  size, with the counter's block switched off, the model gave the same
  bound (231,196 states in place of 232,708), so the round robin and the half
  turn bounded the wait on their own. At full size, reads in the other half
  would clear a bank-wide counter while completions keep one half busy, so
  the counter could never block. The RTL now keeps one counter per half,
  cleared only by a read in its own half, and the model follows it
  (263,416 states, 103 s).

Dropped completions hold back issue reads
  A dropped completion still takes its half's read port. A link layer that
  sends a completion for an entry it does not hold to one half in every
  cycle keeps a pending entry of that half from being read, and the model's
  trace repeats one state for as long as it does so. No arbiter or counter
  can help, because completions always win the read port. The bound
  therefore holds only for a link layer that completes only requests it
  holds.

Chooser and A2
  With the chooser taking the lowest free entry from the valid bits alone,
  two requests in consecutive cycles are written to one entry. The model
  finds this with two requests.

Issue read and completion read
  If the picker ignores the completion read, a pending entry in the same
  half as a completion is read in the same cycle, and the two reads meet in
  one read register.

Late completions after a core reset
  Without the software rule on ``INGRESS_ENABLE``, a completion of a request
  sent before the reset completes a new request that holds the same entry.
  The same rule also keeps a new request to a line off the link while the
  link layer still holds a request to that line from before the reset, which
  the model shows as a second counterexample.

The mask of the released entry in A1, the A2 bypass and the head rule for a
predecessor released in the same cycle gave no counterexample, and the
message model found no fault in the chaining protocol. Each counterexample is
a directed case in "Knifefish-HRT directed cases from the protocol models".

Rules for the specification
---------------------------

#. A request whose tag matches a live tail in its bank chains behind the
   newest one. The request in A2 counts as a live tail and as the newest. An
   entry released in the same cycle does not count.
#. A request in A2 whose predecessor is released in the same cycle becomes a
   head and is issued or marked pending like any other head. The release
   finds no successor to mark, so the request is issued exactly once.
#. The chooser takes the lowest free entry and never registers the entry
   that A2 writes in the same cycle. An entry freed in cycle c is chosen at
   the earliest in cycle c+1 and written by A2 at the earliest in cycle c+2.
#. Every completion takes its SRAM half's read port in T1 on its valid bit
   alone, whether it is then taken or dropped. No issue read is made in that
   half in that cycle.
#. At most one issue read is picked per cycle. A half may be picked if it
   has a pending entry, its read port carries no completion and an issue
   credit is free. If both halves may be picked, the half that did not take
   the last issue read goes first.
#. Within a half the issue read takes the lowest pending entry above the
   last entry picked in that half, else the lowest pending entry. The mask
   of entries above the last pick may follow the pick one cycle late.
#. A head issues from A2 only if no issue read was picked in the previous
   cycle, both wait counters are below ``ISSUE_WAIT_LIMIT`` and an issue credit
   is free. An issue read picked in the same cycle takes a credit first, so
   a direct issue beside it needs two.
#. Each half's wait counter counts consecutive cycles in which some entry of
   that half is pending and no issue read is picked in that half. An issue
   read in that half clears it, and so does a cycle with no entry of that
   half pending. Once it reaches ``ISSUE_WAIT_LIMIT`` it holds, and direct
   issue stays blocked until an issue read is picked in that half.
#. The bound on the wait of a pending entry holds only for a link layer that
   completes only requests it holds. A link layer that keeps sending
   completions to one half for entries it does not hold keeps a pending
   entry of that half from being read for as long as it does so.
#. After a core reset, software sets ``INGRESS_ENABLE`` only once the link
   layer has reported that every request sent before the reset has
   completed. This covers both the late completion and ownership of the line
   on the link.
#. The top spends a bank credit returned by a release no earlier than the
   cycle after the release.

Faulty variants
---------------

``make model-faults`` builds each variant from its model by setting the named
constants to false.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - model
     - constants set to false
     - error it must report
   * - message
     - ``SOFTWARE_WAITS``, ``OWNERSHIP_ACROSS_RESET``
     - late completion completed a new request
   * - message
     - ``SOFTWARE_WAITS``
     - at most one request per line on the link across a reset
   * - pipeline
     - ``CHOOSER_SKIPS_ALLOCATION``
     - entry allocated twice
   * - pipeline
     - ``ISSUE_READ_AVOIDS_COMPLETION``
     - issue read and completion read on one read register
   * - pipeline
     - ``PICKER_ROUND_ROBIN``
     - pending entry starved
   * - pipeline
     - ``LINK_COMPLETES_HELD_ONLY``
     - pending entry starved

The first message variant also switches off the ownership check across a
reset, because that check would otherwise fail first on a shorter trace.
Without ``PICKER_ROUND_ROBIN`` the picker may take any readable entry, but
takes one whenever a half wants a read. Without ``LINK_COMPLETES_HELD_ONLY``
a dropped completion no longer restarts the count of the bounded wait.
