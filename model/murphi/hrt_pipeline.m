-- Knifefish-HRT tracker bank, cycle by cycle

const
  ENTRIES: 4;
  HALF_ENTRIES: 2;
  TAGS: 2;

  -- ISSUE_BUFFER_DEPTH is 8 and ISSUE_WAIT_LIMIT 16 in the RTL. Two credits
  -- let a direct issue go beside an issue read, and a limit of 2 lets the
  -- counter block within a short trace.
  ISSUE_CREDITS: 2;
  WAIT_LIMIT: 2;

  -- Longest wait of a pending entry, in cycles that begin with a free issue
  -- credit. With 4 the check fails.
  AGE_LIMIT: 5;

  -- Design switches. Each must be true in the design, and each false
  -- variant must fail.
  CHOOSER_SKIPS_ALLOCATION: true;
  ISSUE_READ_AVOIDS_COMPLETION: true;
  PICKER_ROUND_ROBIN: true;

  -- The wait is bounded for a link layer that completes only requests it
  -- holds. Such a link layer sends no dropped completion, so one restarts the
  -- count. Set to false, the count runs on through dropped completions.
  LINK_COMPLETES_HELD_ONLY: true;

type
  Entry: 0..ENTRIES-1;
  Tag: 0..TAGS-1;
  Half: 0..1;
  Position: 0..HALF_ENTRIES-1;
  Count: 0..ENTRIES;
  Order: 0..ENTRIES-1;

  -- ENTRIES: no completion
  CompletionInput: 0..ENTRIES;
  -- TAGS: no request
  ArrivalInput: 0..TAGS;
  -- ENTRIES: none
  EntryChoice: 0..ENTRIES;
  -- HALF_ENTRIES: none
  PositionChoice: 0..HALF_ENTRIES;

  TrackerEntry: record
    valid: boolean;
    tail: boolean;
    tag: Tag;
    next: Entry;
    pending: boolean;
    issued: boolean;
  end;

  LookupStage: record
    valid: boolean;
    tag: Tag;
  end;

  AllocateStage: record
    valid: boolean;
    tag: Tag;
    predecessor: Entry;
  end;

  -- One picker per half. The mask marks the positions above the last pick,
  -- and follows the pick one cycle late through last_pick.
  Picker: record
    mask: array [Position] of boolean;
    last_pick: PositionChoice;
  end;

  ArrivalOrder: record
    count: Count;
    entry: array [Order] of Entry;
  end;

var
  entries: array [Entry] of TrackerEntry;
  a1: LookupStage;
  a2: AllocateStage;
  chosen: Entry;
  read_reserved: boolean;
  issue_credits: 0..ISSUE_CREDITS;
  bank_credits: Count;
  pickers: array [Half] of Picker;
  half_turn: boolean;
  wait_count: array [Half] of 0..WAIT_LIMIT;

  -- reference state, not in the bank
  order: array [Tag] of ArrivalOrder;
  age: 0..AGE_LIMIT;

-- functions

function HalfOf(e: Entry): Half;
begin
  return e / HALF_ENTRIES;
end;

function EntryAt(h: Half; p: Position): Entry;
begin
  return h * HALF_ENTRIES + p;
end;

function Releases(completion: CompletionInput): boolean;
begin
  return completion != ENTRIES
       & entries[completion].valid
       & entries[completion].issued;
end;

function A2IsHead(completion: CompletionInput): boolean;
begin
  return a2.valid
       & (isundefined(a2.predecessor)
          | (Releases(completion) & a2.predecessor = completion));
end;

function StarveBlock(): boolean;
begin
  return exists h: Half do wait_count[h] = WAIT_LIMIT end;
end;

function HalfPending(h: Half): boolean;
begin
  return exists p: Position do entries[EntryAt(h, p)].pending end;
end;

function AnyPending(): boolean;
begin
  return exists e: Entry do entries[e].pending end;
end;

-- A completion takes its half's read port on its valid bit alone, so a
-- dropped completion does too.
function PortBusy(h: Half; completion: CompletionInput): boolean;
begin
  return completion != ENTRIES & HalfOf(completion) = h;
end;

function Readable(e: Entry; completion: CompletionInput): boolean;
begin
  return entries[e].pending
       & !(ISSUE_READ_AVOIDS_COMPLETION & PortBusy(HalfOf(e), completion))
       & issue_credits > 0;
end;

function HalfWants(h: Half; completion: CompletionInput): boolean;
begin
  return exists p: Position do Readable(EntryAt(h, p), completion) end;
end;

-- lowest masked pending position, else lowest pending position
function Grant(h: Half): PositionChoice;
var grant: PositionChoice;
begin
  grant := HALF_ENTRIES;
  for p: Position do
    if grant = HALF_ENTRIES & pickers[h].mask[p] & entries[EntryAt(h, p)].pending then
      grant := p;
    end;
  end;
  for p: Position do
    if grant = HALF_ENTRIES & entries[EntryAt(h, p)].pending then
      grant := p;
    end;
  end;
  return grant;
end;

-- half_turn set means that half 1 goes first when both want
function RoundRobinPick(completion: CompletionInput): EntryChoice;
var
  want0: boolean;
  want1: boolean;
begin
  want0 := HalfWants(0, completion);
  want1 := HalfWants(1, completion);
  if want0 & (!want1 | !half_turn) then
    return EntryAt(0, Grant(0));
  end;
  if want1 then
    return EntryAt(1, Grant(1));
  end;
  return ENTRIES;
end;

-- Without the round robin, any readable entry may be picked, but one is
-- always picked when some half wants.
function PickAllowed(pick: EntryChoice; completion: CompletionInput): boolean;
begin
  if PICKER_ROUND_ROBIN then
    return pick = RoundRobinPick(completion);
  end;
  if pick = ENTRIES then
    return !exists e: Entry do Readable(e, completion) end;
  end;
  return Readable(pick, completion);
end;

-- An issue read picked in this cycle takes an issue credit first.
function DirectIssue(completion: CompletionInput; pick: EntryChoice): boolean;
begin
  return A2IsHead(completion)
       & !read_reserved
       & issue_credits > (pick = ENTRIES ? 0 : 1)
       & !StarveBlock();
end;

-- lowest free entry, leaving out the one A2 writes
function NextChoice(): EntryChoice;
var choice: EntryChoice;
begin
  choice := ENTRIES;
  for e: Entry do
    if choice = ENTRIES & !entries[e].valid
       & !(CHOOSER_SKIPS_ALLOCATION & a2.valid & chosen = e) then
      choice := e;
    end;
  end;
  return choice;
end;

function ValidEntries(): Count;
var count: Count;
begin
  count := 0;
  for e: Entry do
    if entries[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearEntry(e: Entry);
begin
  entries[e].valid := false;
  entries[e].tail := false;
  entries[e].pending := false;
  entries[e].issued := false;
  undefine entries[e].tag;
  undefine entries[e].next;
end;

procedure Issue(e: Entry);
begin
  assert !entries[e].issued "entry issued twice";
  assert order[entries[e].tag].count > 0 & order[entries[e].tag].entry[0] = e
    "entry issued ahead of an older matching request";
  entries[e].pending := false;
  entries[e].issued := true;
  issue_credits := issue_credits - 1;
end;

-- startup

startstate "reset"
begin
  for e: Entry do
    ClearEntry(e);
  end;
  a1.valid := false;
  undefine a1.tag;
  a2.valid := false;
  undefine a2.tag;
  undefine a2.predecessor;
  chosen := 0;
  read_reserved := false;
  issue_credits := ISSUE_CREDITS;
  bank_credits := ENTRIES;
  for h: Half do
    for p: Position do
      pickers[h].mask[p] := false;
    end;
    pickers[h].last_pick := HALF_ENTRIES;
  end;
  half_turn := false;
  for h: Half do
    wait_count[h] := 0;
  end;
  age := 0;
  for t: Tag do
    order[t].count := 0;
    undefine order[t].entry;
  end;
end;

-- one clock cycle

ruleset arrival: ArrivalInput;
        completion: CompletionInput;
        credit_back: boolean;
        pick: EntryChoice do
  rule "cycle"
    (arrival = TAGS | bank_credits > 0)
    & (!credit_back | issue_credits < ISSUE_CREDITS)
    & PickAllowed(pick, completion)
  ==>
  var
    released: boolean;
    dropped: boolean;
    direct: boolean;
    head: boolean;
    pending_before: array [Half] of boolean;
    credits_before: 0..ISSUE_CREDITS;
    watched_pending: boolean;
    watched_picked: boolean;
    choice: EntryChoice;
    slot: Entry;
    successor: Entry;
    match: Entry;
    tag: Tag;
  begin
    released := Releases(completion);
    dropped := completion != ENTRIES & !released;
    direct := DirectIssue(completion, pick);
    head := A2IsHead(completion);
    for h: Half do
      pending_before[h] := HalfPending(h);
    end;
    credits_before := issue_credits;
    choice := NextChoice();
    watched_pending := exists e: Entry do
      entries[e].pending & entries[e].tag = 0
    end;
    watched_picked := pick != ENTRIES & entries[pick].tag = 0;

    -- one read per half and cycle
    if pick != ENTRIES & completion != ENTRIES then
      assert HalfOf(pick) != HalfOf(completion)
        "issue read and completion read on one read register";
    end;

    -- A1 compare against live tails, A2 bypass wins
    undefine match;
    if a1.valid then
      if a2.valid & a2.tag = a1.tag then
        match := chosen;
      else
        for e: Entry do
          if entries[e].valid & entries[e].tail & entries[e].tag = a1.tag
             & !(released & e = completion) then
            assert isundefined(match) "two live tails for one tag";
            match := e;
          end;
        end;
      end;
    end;

    -- T1 release
    if released then
      tag := entries[completion].tag;
      assert order[tag].entry[0] = completion "completion released out of order";
      for k: Order do
        if k + 1 < order[tag].count then
          order[tag].entry[k] := order[tag].entry[k + 1];
        end;
      end;
      undefine order[tag].entry[order[tag].count - 1];
      order[tag].count := order[tag].count - 1;

      if !isundefined(entries[completion].next) then
        successor := entries[completion].next;
        assert entries[successor].valid & !entries[successor].pending
             & !entries[successor].issued
          "successor not waiting behind the released entry";
        entries[successor].pending := true;
      end;
      ClearEntry(completion);
      bank_credits := bank_credits + 1;
    end;

    -- A2 allocate
    if a2.valid then
      slot := chosen;
      assert !entries[slot].valid "entry allocated twice";
      entries[slot].valid := true;
      entries[slot].tail := true;
      entries[slot].tag := a2.tag;
      undefine entries[slot].next;
      entries[slot].pending := false;
      entries[slot].issued := false;
      order[a2.tag].entry[order[a2.tag].count] := slot;
      order[a2.tag].count := order[a2.tag].count + 1;

      if head then
        if direct then
          Issue(slot);
        else
          entries[slot].pending := true;
        end;
      else
        entries[a2.predecessor].next := slot;
        entries[a2.predecessor].tail := false;
      end;
    end;

    -- issue read
    if pick != ENTRIES then
      Issue(pick);
    end;
    read_reserved := pick != ENTRIES;

    -- pickers, mask one cycle behind the pick
    if PICKER_ROUND_ROBIN then
      for h: Half do
        if pickers[h].last_pick != HALF_ENTRIES then
          for p: Position do
            pickers[h].mask[p] := p > pickers[h].last_pick;
          end;
        end;
        if pick != ENTRIES & HalfOf(pick) = h then
          pickers[h].last_pick := pick - h * HALF_ENTRIES;
        else
          pickers[h].last_pick := HALF_ENTRIES;
        end;
      end;
      if pick != ENTRIES then
        half_turn := HalfOf(pick) = 0;
      end;
    end;

    -- wait counter of each half
    for h: Half do
      if (pick != ENTRIES & HalfOf(pick) = h) | !pending_before[h] then
        wait_count[h] := 0;
      elsif wait_count[h] < WAIT_LIMIT then
        wait_count[h] := wait_count[h] + 1;
      end;
    end;

    -- Wait of the tag 0 head. Tags are symmetric, so this covers tag 1.
    -- A cycle without an issue credit is held up by the link layer and is
    -- not counted.
    if !watched_pending | watched_picked | (LINK_COMPLETES_HELD_ONLY & dropped) then
      age := 0;
    elsif credits_before > 0 then
      assert age < AGE_LIMIT "pending entry starved";
      age := age + 1;
    end;

    -- credits
    if credit_back then
      issue_credits := issue_credits + 1;
    end;
    if arrival != TAGS then
      bank_credits := bank_credits - 1;
    end;

    -- free-entry chooser
    if choice != ENTRIES then
      chosen := choice;
    else
      undefine chosen;
    end;

    -- stage registers
    if a1.valid then
      a2.valid := true;
      a2.tag := a1.tag;
      if isundefined(match) then
        undefine a2.predecessor;
      else
        a2.predecessor := match;
      end;
    else
      a2.valid := false;
      undefine a2.tag;
      undefine a2.predecessor;
    end;
    if arrival != TAGS then
      a1.valid := true;
      a1.tag := arrival;
    else
      a1.valid := false;
      undefine a1.tag;
    end;
  end;
end;

-- properties

invariant "A2 has a free entry"
  a2.valid -> !isundefined(chosen);

invariant "credits conserved"
  bank_credits + ValidEntries()
    + (a1.valid ? 1 : 0) + (a2.valid ? 1 : 0) = ENTRIES;

invariant "pending only in a valid entry"
  forall e: Entry do
    entries[e].pending -> (entries[e].valid & !entries[e].issued)
  end;

invariant "at most one live tail per tag"
  forall e: Entry do
    forall f: Entry do
      (entries[e].valid & entries[e].tail & entries[f].valid & entries[f].tail
       & entries[e].tag = entries[f].tag) -> e = f
    end
  end;

invariant "a tail has no successor"
  forall e: Entry do
    entries[e].valid -> (entries[e].tail = isundefined(entries[e].next))
  end;

invariant "no successor lost"
  forall e: Entry do
    (entries[e].valid & !entries[e].pending & !entries[e].issued) ->
      exists f: Entry do
        entries[f].valid & !isundefined(entries[f].next) & entries[f].next = e
        & entries[f].tag = entries[e].tag
      end
  end;

invariant "a successor waits behind its predecessor"
  forall e: Entry do
    (entries[e].valid & !isundefined(entries[e].next)) ->
      (entries[entries[e].next].valid
       & !entries[entries[e].next].pending
       & !entries[entries[e].next].issued
       & entries[entries[e].next].tag = entries[e].tag)
  end;

invariant "one head per chain"
  forall e: Entry do
    forall f: Entry do
      (entries[e].valid & (entries[e].pending | entries[e].issued)
       & entries[f].valid & (entries[f].pending | entries[f].issued)
       & entries[e].tag = entries[f].tag) -> e = f
    end
  end;

liveness "the bank drains"
  !a1.valid & !a2.valid & forall e: Entry do !entries[e].valid end;
