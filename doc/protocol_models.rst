Knifefish-HRT protocol models
=============================

The tracker's ordering and replay rules are checked on two small Murphi
models of one tracker bank. The message model follows requests, link
requests, completions and responses as whole messages, with the bank's entry
state behind them. The pipeline model steps one bank clock by clock, with its
entry table and every stage that reads or writes it. Both are explored
exhaustively by rumur at the smallest sizes at which requests collide. The
models were written ahead of the RTL, and what they found is given below as
rules that the specification adopts.

Running the models
------------------

``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with four threads, in ``build/model``. It fails
if rumur is missing, if a model reports an error, a deadlock or a liveness
violation, or if a run takes longer than five minutes. ``make model-faults``
runs the variants in which one design rule is switched off. It passes only if
every variant fails with the error it is meant to show. Neither target is
part of CI. Rumur comes from the Debian package ``rumur``.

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
     - 4 entries in 2 SRAM halves, 2 tags, 1 issue credit, wait limit 2
     - 113,320
     - 2,948,960
     - 59 s

The message model declares requesters, transactions, lines and entries as
scalarsets, so rumur keeps one state for each class of states that differ
only by renaming. Without that reduction it has 4,803 states. Most of the
pipeline model's run time goes into the liveness check. Every faulty variant
fails within 5 s.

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
       successor and is freed; for any other entry the completion is dropped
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
a credit), which completion reaches T1 (an issued entry, a waiting or free
entry, an index that does not exist, or none), and whether an issue credit
comes back. It also chooses which free entry the chooser registers and which
readable pending entry the issue arbiter picks, so that the checks hold for
every chooser and arbiter policy. The bank's state is as follows.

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
   * - starvation guard
     - the timed entry, its wait counter and the guard pointer

Within a cycle the stages act on the state at the start of the cycle.

#. T1 checks the completion (the entry exists, is valid and is issued). A
   good completion releases its entry. The entry is cleared, its successor is
   marked pending and the bank credit goes back to the top.
#. A1 compares the new request's tag with the live tails, leaving out the
   entry released in this cycle. A request in A2 with the same tag is taken
   as the predecessor instead, because it is newer.
#. A2 writes the chosen entry. With a predecessor that is not released in
   this cycle it links behind it. Otherwise it is a head, and it issues at
   once if the output register is not reserved, an issue credit is free and
   the guard allows it. A head that cannot issue is marked pending.
#. The arbiter picks a pending entry whose half carries no completion read
   in this cycle, if an issue credit is left after A2's direct issue and the
   guard allows it.
#. The chooser registers a free entry, leaving out the one A2 writes in this
   cycle.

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
     - a pending entry is read within 3 cycles that the bank could have used
       for it
   * - progress
     - from every state the bank can drain to all entries free with A1 and
       A2 empty, and rumur's deadlock check

The bounded wait counts only cycles that begin with a free issue credit and
carry no dropped completion, because in the others the link layer holds the
bank up. It follows the pending entry of tag 0, and since the model treats
both tags alike this covers tag 1 as well.

Sizes are cut down from the RTL. The model has 4 entries in place of 128,
halves of 2 in place of 64, 2 tags and 1 issue credit, the smallest number at
which a direct issue and an issue read compete. The guard's wait limit is 2
in place of the specification's 16. The model leaves out the header and
response data (the read-port check stands in for the data paths), the
response pipeline after T1, the egress queue and the link handshake (an
issue credit can come back in any cycle), the completion input register, the
core reset and the register port. It lets a completion for an issued entry
arrive from the next cycle on and lets the top reuse a bank credit in the
cycle after the release, both earlier than the RTL can, so it checks more
orders than occur.

What the models found
---------------------

Starvation with a bank-wide guard
  The guard as first written counted cycles with a pending entry and no
  issue read, and blocked direct issue until any issue read was picked. The
  pipeline model found a pending entry that is never read. Heads of another
  tag keep issuing directly and take the issue credit, and their completions
  fall on the waiting entry's half in the cycles in which the credit is free.
  When the guard finally blocks direct issue, the arbiter reads another
  pending entry, and that read resets the guard. We also tried a round-robin
  arbiter, a per-entry timer that blocks only direct issue, and giving issue
  reads priority over direct issue for the credit. The model still found a
  starving entry with each of them. The rule adopted below holds in the model
  with a longest wait of 3 counted cycles.

Chooser and A2
  With the chooser allowed to pick the entry that A2 writes in the same
  cycle, two requests in consecutive cycles are written to one entry. The
  model finds this with two requests.

Issue read and completion read
  If the arbiter ignores the completion read, a pending entry in the same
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

Rules adopted by the specification
----------------------------------

#. A request whose tag matches a live tail in its bank chains behind the
   newest one. The request in A2 counts as a live tail and as the newest. An
   entry released in the same cycle does not count.
#. A request in A2 whose predecessor is released in the same cycle becomes a
   head and is issued or marked pending like any other head. The release
   finds no successor to mark, so the request is issued exactly once.
#. The chooser may use any policy, provided it never registers the entry
   that A2 writes in the same cycle. An entry freed in cycle c is registered
   at the earliest in cycle c+1.
#. Every completion whose index exists reads its SRAM half in T1, whether it
   is then taken or dropped. No issue read is made in that half in that
   cycle.
#. A head issues from A2 only if no issue read was picked in the previous
   cycle and an issue credit is free. For the last free issue credit a direct
   issue from A2 comes before an issue read.
#. The issue arbiter may use any policy among the pending entries it may
   read.
#. The starvation guard times one pending entry at a time. When it times
   none, it takes the first pending entry at or after its pointer, in index
   order. Its counter counts every cycle in which the timed entry is not
   read. Once the counter reaches ``ISSUE_WAIT_LIMIT``, no head issues from
   A2 and only the timed entry may be read. When the timed entry is read,
   the counter clears and the pointer moves to the next index.
#. After a core reset, software sets ``INGRESS_ENABLE`` only once the link
   layer has reported that every request sent before the reset has
   completed. This covers both the late completion and ownership of the line
   on the link.
#. The top spends a bank credit returned by a release no earlier than the
   cycle after the release.

Rule 7 replaces the bank-wide guard, and its pointer and timed index are new
state in each bank. The model takes a new timed entry in the cycle in which
the previous one is read. An RTL that does this a cycle later must be checked
again in the model.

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
     - ``GUARD_HOLDS_TIMED_ENTRY``
     - pending entry starved

The first message variant also switches off the ownership check across a
reset, because that check would otherwise fail first on a shorter trace.
