-- Knifefish-HRT tracker bank, message level

const
  REQUESTERS: 2;
  TRANSACTIONS: 2;
  LINES: 2;
  ENTRIES: 3;
  RESET_LIMIT: 1;

  -- Software sets INGRESS_ENABLE after a core reset only once every request
  -- sent before the reset has completed. Set to false to see what the rule
  -- prevents.
  SOFTWARE_WAITS: true;

  -- Check ownership across a core reset too. Without SOFTWARE_WAITS this
  -- check fails first, so set it to false as well to reach the late
  -- completion.
  OWNERSHIP_ACROSS_RESET: true;

type
  Requester: scalarset(REQUESTERS);
  Transaction: scalarset(TRANSACTIONS);
  Line: scalarset(LINES);
  Entry: scalarset(ENTRIES);
  Position: 0..ENTRIES-1;
  Count: 0..ENTRIES;

  EntryState: enum { Free, Waiting, Head, Issued };

  TrackerEntry: record
    state: EntryState;
    tail: boolean;
    next: Entry;
    line: Line;
    requester: Requester;
    transaction: Transaction;
  end;

  Epoch: enum { Current, Stale };

  -- A link request held by the link layer, with the request it carries. A
  -- request sent before the last core reset is held under Stale.
  LinkRequest: record
    valid: boolean;
    line: Line;
    requester: Requester;
    transaction: Transaction;
  end;

  Ticket: record
    requester: Requester;
    transaction: Transaction;
  end;

  ArrivalQueue: record
    count: Count;
    order: array [Position] of Ticket;
  end;

var
  entries: array [Entry] of TrackerEntry;
  credits: Count;
  ingress_enabled: boolean;
  link: array [Entry] of array [Epoch] of LinkRequest;
  resets: 0..RESET_LIMIT;

  -- reference state, not in the block
  outstanding: array [Requester] of array [Transaction] of boolean;
  arrivals: array [Line] of ArrivalQueue;

-- helpers

procedure ClearEntry(e: Entry);
begin
  entries[e].state := Free;
  entries[e].tail := false;
  undefine entries[e].next;
  undefine entries[e].line;
  undefine entries[e].requester;
  undefine entries[e].transaction;
end;

procedure ClearLink(e: Entry; epoch: Epoch);
begin
  link[e][epoch].valid := false;
  undefine link[e][epoch].line;
  undefine link[e][epoch].requester;
  undefine link[e][epoch].transaction;
end;

procedure ClearArrivals(l: Line);
begin
  arrivals[l].count := 0;
  undefine arrivals[l].order;
end;

function IsOldest(l: Line; r: Requester; t: Transaction): boolean;
begin
  return arrivals[l].count > 0
       & arrivals[l].order[0].requester = r
       & arrivals[l].order[0].transaction = t;
end;

-- The requester takes the response. Its own records say which of its
-- requests are open and in which order they were taken.
procedure MeshResponse(r: Requester; t: Transaction; l: Line);
begin
  assert outstanding[r][t] "response to a transaction that is not open";
  assert IsOldest(l, r, t) "responses to one line out of arrival order";
  outstanding[r][t] := false;

  for p: Position do
    if p + 1 < arrivals[l].count then
      arrivals[l].order[p] := arrivals[l].order[p + 1];
    end;
  end;
  undefine arrivals[l].order[arrivals[l].count - 1];
  arrivals[l].count := arrivals[l].count - 1;
end;

-- startup

startstate "power up"
begin
  for e: Entry do
    ClearEntry(e);
    for epoch: Epoch do
      ClearLink(e, epoch);
    end;
  end;
  credits := ENTRIES;
  ingress_enabled := true;
  resets := 0;
  for r: Requester do
    for t: Transaction do
      outstanding[r][t] := false;
    end;
  end;
  for l: Line do
    ClearArrivals(l);
  end;
end;

-- mesh request taken into a free entry

ruleset r: Requester; t: Transaction; l: Line; e: Entry do
  rule "mesh request"
    ingress_enabled & credits > 0 & !outstanding[r][t] & entries[e].state = Free
  ==>
  var predecessor: Entry;
  begin
    undefine predecessor;
    for f: Entry do
      if entries[f].state != Free & entries[f].tail & entries[f].line = l then
        assert isundefined(predecessor) "two live tails for one line";
        predecessor := f;
      end;
    end;

    entries[e].tail := true;
    entries[e].line := l;
    entries[e].requester := r;
    entries[e].transaction := t;
    if isundefined(predecessor) then
      entries[e].state := Head;
    else
      entries[e].state := Waiting;
      entries[predecessor].tail := false;
      entries[predecessor].next := e;
    end;
    credits := credits - 1;

    outstanding[r][t] := true;
    arrivals[l].order[arrivals[l].count].requester := r;
    arrivals[l].order[arrivals[l].count].transaction := t;
    arrivals[l].count := arrivals[l].count + 1;
  end;
end;

-- head sent on the link

ruleset e: Entry do
  rule "link request"
    entries[e].state = Head
  ==>
  begin
    for f: Entry do
      assert !(link[f][Current].valid & link[f][Current].line = entries[e].line)
        "two requests to one line outstanding on the link";
    end;
    assert IsOldest(entries[e].line, entries[e].requester, entries[e].transaction)
      "link request sent ahead of an older request to its line";
    assert !link[e][Current].valid "entry sent twice";

    link[e][Current].valid := true;
    link[e][Current].line := entries[e].line;
    link[e][Current].requester := entries[e].requester;
    link[e][Current].transaction := entries[e].transaction;
    entries[e].state := Issued;
  end;
end;

-- link completion, in any order

ruleset e: Entry; epoch: Epoch do
  rule "link completion"
    link[e][epoch].valid
  ==>
  var successor: Entry;
  begin
    if entries[e].state = Issued then
      assert epoch = Current "late completion completed a new request";
      assert entries[e].requester = link[e][epoch].requester
           & entries[e].transaction = link[e][epoch].transaction
        "completion answered a request it was not sent for";
      MeshResponse(entries[e].requester, entries[e].transaction, entries[e].line);

      if !isundefined(entries[e].next) then
        successor := entries[e].next;
        assert entries[successor].state = Waiting & entries[successor].line = entries[e].line
          "successor not waiting behind the completed entry";
        entries[successor].state := Head;
      end;
      ClearEntry(e);
      credits := credits + 1;
    else
      -- dropped and counted
      assert epoch = Stale "completion dropped that the link layer did not cause";
    end;
    ClearLink(e, epoch);
  end;
end;

-- core reset

rule "core reset"
  resets < RESET_LIMIT
==>
begin
  for e: Entry do
    ClearEntry(e);
    assert !link[e][Stale].valid "model too small for a second stale request";
    link[e][Stale] := link[e][Current];
    ClearLink(e, Current);
  end;
  credits := ENTRIES;
  ingress_enabled := false;
  resets := resets + 1;

  -- the mesh stop forgets its open requests too
  for r: Requester do
    for t: Transaction do
      outstanding[r][t] := false;
    end;
  end;
  for l: Line do
    ClearArrivals(l);
  end;
end;

rule "ingress enable"
  !ingress_enabled
  & (!SOFTWARE_WAITS | forall e: Entry do !link[e][Stale].valid end)
==>
begin
  ingress_enabled := true;
end;

-- properties

function FreeEntries(): Count;
var count: Count;
begin
  count := 0;
  for e: Entry do
    if entries[e].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "free and used entries add up to the credits"
  credits = FreeEntries();

invariant "at most one live tail per line"
  forall l: Line do
    forall e: Entry do
      forall f: Entry do
        (entries[e].state != Free & entries[e].tail & entries[e].line = l
         & entries[f].state != Free & entries[f].tail & entries[f].line = l) -> e = f
      end
    end
  end;

invariant "every waiting entry has its predecessor"
  forall e: Entry do
    entries[e].state = Waiting ->
      exists f: Entry do
        entries[f].state != Free & !isundefined(entries[f].next)
        & entries[f].next = e & entries[f].line = entries[e].line
      end
  end;

invariant "a tail has no successor"
  forall e: Entry do
    entries[e].state != Free ->
      (entries[e].tail = isundefined(entries[e].next))
  end;

invariant "issued entries and link requests match"
  forall e: Entry do
    (entries[e].state = Issued) = link[e][Current].valid
  end;

invariant "at most one request per line on the link"
  forall e: Entry do
    forall f: Entry do
      (link[e][Current].valid & link[f][Current].valid
       & link[e][Current].line = link[f][Current].line) -> e = f
    end
  end;

invariant "at most one request per line on the link across a reset"
  OWNERSHIP_ACROSS_RESET ->
    forall e: Entry do
      forall f: Entry do
        (link[e][Stale].valid & link[f][Current].valid)
          -> link[e][Stale].line != link[f][Current].line
      end
    end;

-- Checked after the reset only, because before it a reset answers every open
-- request by forgetting it. Once the late completions have drained, the states
-- after the reset repeat those before it.
liveness "every open request is answered"
  resets < RESET_LIMIT
  | forall r: Requester do
      forall t: Transaction do
        !outstanding[r][t]
      end
    end;
