-- SIZES

const
  CORE_COUNT: 2;
  LINE_COUNT: 4;           -- one set of two ways, so misses evict
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;
  GUARANTEED: 1;           -- two in the slice, see the notes

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT - 1;
  Entry: scalarset(ENTRY_COUNT);
  EntryCount: 0..ENTRY_COUNT;
  OvertakeCount: 0..1;
  WaitCount: 0..2;

  Opcode: enum { ReadShared, ReadUnique, Evict };
  EntrySet: array [Entry] of boolean;
  WaySet: array [Way] of boolean;
  DirState: enum { Invalid, Shared, Owned };

  -- Dispatching: decided at E3, waiting for its E4 write and dispatch.
  -- InstallWriting: install decided at E3, frees after its E4 write.
  Phase: enum { Free, InPipe, Waiting, Ready, Dispatching, Active,
                InstallDue, InstallInPipe, InstallWriting, Done };

  DirEntry: record
    state: DirState;
    tag: Line;
    sharers: array [Core] of boolean;
  end;

  DirWays: array [Way] of DirEntry;
  WayHolders: array [Way] of Entry;

  ReadWord: record
    defined: boolean;      -- false when csb1 was held for a write on the same edge
    word: DirEntry;
  end;

  -- PIPELINE REGISTERS

  FrontSlot: record        -- E0 to E2
    valid: boolean;
    entry: Entry;
    install: boolean;
    busy: WaySet;
    holder: WayHolders;
    waiter: EntrySet;
    freed: EntrySet;
    data: array [Way] of ReadWord;
  end;

  BackSlot: record         -- E3 and later, also the bypass
    valid: boolean;
    entry: Entry;
    writes: boolean;
    claims: boolean;
    way: Way;
    value: DirEntry;
    waits: boolean;        -- entry is in the wait queue after this decision
    dequeued: boolean;     -- a waiter took its way
  end;

  -- TRACKER

  TrackerEntry: record
    phase: Phase;
    core: Core;
    line: Line;
    opcode: Opcode;
    holds_way: boolean;
    way: Way;
    queued: boolean;       -- in the wait queue of the set
    blocker: Entry;
    overtaken: OvertakeCount;
    waits_again: WaitCount;
    invalidate: array [Core] of boolean;
    invalidate_line: Line;
    gains_copy: boolean;
    install_due: boolean;
    install_value: DirEntry;
  end;

var
  tracker: array [Entry] of TrackerEntry;
  older: array [Entry] of array [Entry] of boolean;
  queue_order: array [Entry] of array [Entry] of boolean;   -- started waiting earlier
  ready_order: array [Entry] of array [Entry] of boolean;   -- same core, ready on an earlier edge
  macro: DirWays;
  directory: DirWays;    -- reference: every decided update applied in order
  round_robin: Way;
  issue_slot: FrontSlot;
  read_slot: FrontSlot;
  data_slot: FrontSlot;
  decide_slot: BackSlot;
  write_slot: BackSlot;
  history_slot: BackSlot;
  copy: array [Core] of array [Line] of boolean;

-- HELPERS

procedure ClearWord(var word: DirEntry);
begin
  word.state := Invalid;
  undefine word.tag;
  for d: Core do word.sharers[d] := false; end;
end;

procedure SetWord(var word: DirEntry; state: DirState; x: Line; c: Core);
begin
  word.state := state;
  word.tag := x;
  for d: Core do word.sharers[d] := (d = c); end;
end;

function SameWord(a: DirEntry; b: DirEntry): boolean;
begin
  if a.state != b.state then return false; end;
  if a.state = Invalid then return true; end;
  return a.tag = b.tag & forall d: Core do a.sharers[d] = b.sharers[d] end;
end;

procedure ClearFront(var slot: FrontSlot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure ClearBack(var slot: BackSlot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure ClearEntry(e: Entry);
begin
  undefine tracker[e];
  tracker[e].phase := Free;
  for a: Entry do
    undefine older[a][e];
    undefine older[e][a];
    undefine queue_order[a][e];
    undefine queue_order[e][a];
    undefine ready_order[a][e];
    undefine ready_order[e][a];
  end;
end;

function Live(e: Entry): boolean;
begin
  return tracker[e].phase != Free;
end;

function LineHeld(x: Line): boolean;
begin
  return exists e: Entry do Live(e) & tracker[e].line = x end;
end;

function HeldBy(e: Entry; w: Way): boolean;
begin
  return Live(e) & tracker[e].holds_way & tracker[e].way = w;
end;

function Queued(e: Entry): boolean;
begin
  return Live(e) & tracker[e].queued;
end;

-- READY ORDER

function IsReady(e: Entry): boolean;
begin
  return Live(e) & (tracker[e].phase = Ready | tracker[e].phase = InstallDue);
end;

function ReadyFirst(r: Entry): boolean;
begin
  return !exists a: Entry do
    a != r & IsReady(a) & tracker[a].core = tracker[r].core & ready_order[a][r]
  end;
end;

function CoreHasReady(c: Core): boolean;
begin
  return exists a: Entry do IsReady(a) & tracker[a].core = c end;
end;

-- Entries of one core that become ready on the same edge are left unordered.
-- The slice takes them by entry number, which a scalarset cannot express.
procedure BecomeReady(e: Entry; was_ready: EntrySet);
begin
  for a: Entry do
    if a != e & IsReady(a) & tracker[a].core = tracker[e].core then
      ready_order[a][e] := was_ready[a];
      ready_order[e][a] := false;
    end;
  end;
end;

procedure LeaveReady(e: Entry);
begin
  for a: Entry do
    undefine ready_order[a][e];
    undefine ready_order[e][a];
  end;
end;

-- WAIT QUEUE

procedure JoinQueue(e: Entry);
begin
  for a: Entry do
    if a != e & Queued(a) then
      queue_order[a][e] := true;
      queue_order[e][a] := false;
    end;
  end;
  tracker[e].queued := true;
  tracker[e].overtaken := 0;
  tracker[e].waits_again := 0;
end;

procedure LeaveQueue(e: Entry);
begin
  tracker[e].queued := false;
  undefine tracker[e].overtaken;
  undefine tracker[e].waits_again;
  for a: Entry do
    undefine queue_order[a][e];
    undefine queue_order[e][a];
  end;
end;

function Owed(c: Core): EntryCount;
var held: EntryCount;
begin
  held := 0;
  for e: Entry do
    if Live(e) & tracker[e].core = c then held := held + 1; end;
  end;
  if held >= GUARANTEED then return 0; end;
  return GUARANTEED - held;
end;

function MayAllocate(c: Core): boolean;
var free: EntryCount; owed: 0..CORE_COUNT * GUARANTEED;
begin
  free := 0;
  for e: Entry do
    if !Live(e) then free := free + 1; end;
  end;
  owed := 0;
  for d: Core do
    if d != c then owed := owed + Owed(d); end;
  end;
  return free > owed;
end;

-- E1: TRACKER SEARCH AND MACRO READ

-- The search sees the tracker as it was before this edge. A way written on
-- this edge reads as undefined, because its macro has csb1 held.
procedure Search(var slot: FrontSlot; freeing: EntrySet);
begin
  for w: Way do
    slot.busy[w] := false;
    undefine slot.holder[w];
    for b: Entry do
      if b != slot.entry & HeldBy(b, w) then
        slot.busy[w] := true;
        slot.holder[w] := b;
      end;
    end;
    slot.data[w].word := macro[w];
    slot.data[w].defined := !(decide_slot.valid & decide_slot.writes & decide_slot.way = w);
    if !slot.data[w].defined then
      undefine slot.data[w].word;
    end;
  end;
  for b: Entry do
    slot.waiter[b] := b != slot.entry & Queued(b);
    slot.freed[b] := freeing[b];
  end;
end;

-- E3: DECISION

-- A replay that waits again keeps its place in the queue.
procedure Wait(var result: BackSlot; e: Entry; blocker: Entry; freed: EntrySet;
               was_ready: EntrySet);
begin
  result.waits := true;
  if !tracker[e].queued then
    JoinQueue(e);
  elsif tracker[e].waits_again < 2 then
    tracker[e].waits_again := tracker[e].waits_again + 1;
  end;
  if freed[blocker] then
    -- The blocker freed after the search, so no wake will come for it.
    tracker[e].phase := Ready;
    BecomeReady(e, was_ready);
  else
    tracker[e].phase := Waiting;
    tracker[e].blocker := blocker;
  end;
end;

procedure Claim(var result: BackSlot; e: Entry; w: Way; busy: WaySet);
begin
  assert !busy[w] "claim of a way that the pipeline knows is busy";
  assert forall b: Entry do b = e | !HeldBy(b, w) end "busy way chosen";
  result.claims := true;
  result.way := w;
  tracker[e].holds_way := true;
  tracker[e].way := w;
  tracker[e].phase := Dispatching;
end;

-- A lookup takes a way. The tracker holds the true queue here, while the
-- decision worked from the search and the two decisions ahead.
procedure TakeWay(var result: BackSlot; e: Entry; w: Way; busy: WaySet);
begin
  assert !exists b: Entry do
    b != e & Queued(b) & (!tracker[e].queued | queue_order[b][e])
  end "later lookup took a way while an earlier waiter waits";
  for b: Entry do
    if b != e & Queued(b) & older[b][e] then
      tracker[b].overtaken := 1;
    end;
  end;
  if tracker[e].queued then
    LeaveQueue(e);
    result.dequeued := true;
  end;
  Claim(result, e, w, busy);
end;

procedure Update(var result: BackSlot; w: Way; value: DirEntry);
begin
  result.writes := true;
  result.way := w;
  result.value := value;
  directory[w] := value;
end;

procedure HitUpdate(var result: BackSlot; e: Entry; w: Way; view: DirEntry);
var c: Core; value: DirEntry;
begin
  c := tracker[e].core;
  value := view;
  switch tracker[e].opcode
  case ReadShared:
    if value.state = Owned then
      value.state := Shared;
    end;
    value.sharers[c] := true;
    tracker[e].gains_copy := true;

  case ReadUnique:
    for d: Core do
      tracker[e].invalidate[d] := d != c & value.sharers[d];
    end;
    tracker[e].invalidate_line := tracker[e].line;
    SetWord(value, Owned, tracker[e].line, c);
    tracker[e].gains_copy := true;

  case Evict:
    if value.sharers[c] then
      if value.state = Owned | forall d: Core do value.sharers[d] = (d = c) end then
        ClearWord(value);
      else
        value.sharers[c] := false;
      end;
    end;
  end;
  Update(result, w, value);
end;

procedure Decide(var result: BackSlot; slot: FrontSlot; freeing: EntrySet;
                 was_ready: EntrySet);
var
  e: Entry;
  view: DirWays;
  busy: WaySet;
  holder: WayHolders;
  freed: EntrySet;
  hit: boolean;
  hit_way: Way;
  victim: Way;
  found: boolean;
  value: DirEntry;
  waiting: EntrySet;
  ahead: Entry;
  has_ahead: boolean;
begin
  e := slot.entry;
  undefine result;
  result.valid := true;
  result.entry := e;
  result.writes := false;
  result.claims := false;
  result.waits := false;
  result.dequeued := false;

  for b: Entry do freed[b] := slot.freed[b] | freeing[b]; end;

  -- Install write: the way is already held, nothing to look up
  if slot.install then
    assert tracker[e].holds_way "install without a held way";
    Claim(result, e, tracker[e].way, slot.busy);
    Update(result, tracker[e].way, tracker[e].install_value);
    tracker[e].phase := InstallWriting;
    tracker[e].install_due := false;
    undefine tracker[e].install_value;
    return;
  end;

  -- Bypass, newest first
  for w: Way do
    if decide_slot.valid & decide_slot.writes & decide_slot.way = w then
      view[w] := decide_slot.value;
    elsif write_slot.valid & write_slot.writes & write_slot.way = w then
      view[w] := write_slot.value;
    elsif history_slot.valid & history_slot.writes & history_slot.way = w then
      view[w] := history_slot.value;
    else
      assert slot.data[w].defined "read during write reached the decision";
      view[w] := slot.data[w].word;
    end;
    assert SameWord(view[w], directory[w]) "lookup missed an earlier update of its set";
  end;

  -- Busy ways: the search plus the claims of the two lookups ahead
  for w: Way do
    busy[w] := slot.busy[w];
    undefine holder[w];
    if busy[w] then
      holder[w] := slot.holder[w];
    end;
    if decide_slot.valid & decide_slot.claims & decide_slot.way = w & decide_slot.entry != e then
      busy[w] := true;
      holder[w] := decide_slot.entry;
    end;
    if write_slot.valid & write_slot.claims & write_slot.way = w & write_slot.entry != e then
      busy[w] := true;
      holder[w] := write_slot.entry;
    end;
  end;

  -- Wait queue: the search, then the two decisions ahead, newest last
  for b: Entry do
    waiting[b] := slot.waiter[b];
    if write_slot.valid & write_slot.entry = b then
      waiting[b] := write_slot.waits;
    end;
    if decide_slot.valid & decide_slot.entry = b then
      waiting[b] := decide_slot.waits;
    end;
  end;

  -- Last waiter ahead of this lookup
  has_ahead := false;
  for b: Entry do
    if b != e & waiting[b] &
       (!tracker[e].queued | Queued(b) & queue_order[b][e]) then
      if !has_ahead then
        has_ahead := true;
        ahead := b;
      elsif queue_order[ahead][b] then
        ahead := b;
      end;
    end;
  end;

  hit := false;
  for w: Way do
    if view[w].state != Invalid & view[w].tag = tracker[e].line then
      hit := true;
      hit_way := w;
    end;
  end;

  -- Evicting miss takes no way and never waits
  if !hit & tracker[e].opcode = Evict then
    if tracker[e].queued then
      LeaveQueue(e);
    end;
    tracker[e].phase := Dispatching;
    return;
  end;

  -- Wait queue of the set
  if has_ahead then
    Wait(result, e, ahead, freed, was_ready);
    return;
  end;

  -- Hit
  if hit then
    if busy[hit_way] then
      Wait(result, e, holder[hit_way], freed, was_ready);
      return;
    end;
    TakeWay(result, e, hit_way, busy);
    HitUpdate(result, e, hit_way, view[hit_way]);
    return;
  end;

  -- Miss
  if forall w: Way do busy[w] end then
    Wait(result, e, holder[round_robin], freed, was_ready);
    return;
  end;

  found := false;
  for w: Way do
    if !found & !busy[w] & view[w].state = Invalid then
      found := true;
      victim := w;
    end;
  end;
  if !found then
    victim := round_robin;
    while busy[victim] do
      victim := (victim + 1) % WAY_COUNT;
    end;
  end;

  TakeWay(result, e, victim, busy);
  if tracker[e].opcode = ReadShared then
    SetWord(value, Shared, tracker[e].line, tracker[e].core);
  else
    SetWord(value, Owned, tracker[e].line, tracker[e].core);
  end;
  tracker[e].gains_copy := true;

  if view[victim].state = Invalid then
    Update(result, victim, value);
  else
    -- Valid victim: left in place, invalidated from this entry, installed later
    round_robin := (victim + 1) % WAY_COUNT;
    for d: Core do
      tracker[e].invalidate[d] := view[victim].sharers[d];
    end;
    tracker[e].invalidate_line := view[victim].tag;
    tracker[e].install_due := true;
    tracker[e].install_value := value;
  end;
end;

-- ONE CLOCK EDGE

procedure Cycle(var was_ready: EntrySet);
var
  freeing: EntrySet;
  next_read: FrontSlot;
  next_data: FrontSlot;
  next_decide: BackSlot;
  e: Entry;
begin
  for b: Entry do
    freeing[b] := tracker[b].phase = Done;
    was_ready[b] := IsReady(b);
  end;

  -- E1
  next_read := issue_slot;
  if next_read.valid then
    Search(next_read, freeing);
  end;

  -- E2
  next_data := read_slot;
  if next_data.valid then
    for b: Entry do next_data.freed[b] := next_data.freed[b] | freeing[b]; end;
  end;

  -- E3
  if data_slot.valid then
    Decide(next_decide, data_slot, freeing, was_ready);
  else
    ClearBack(next_decide);
  end;

  -- E4
  if decide_slot.valid then
    e := decide_slot.entry;
    if decide_slot.writes then
      assert forall b: Entry do b = e | !HeldBy(b, decide_slot.way) end "busy way overwritten";
      macro[decide_slot.way] := decide_slot.value;
    end;
    if tracker[e].phase = Dispatching then
      tracker[e].phase := Active;
    elsif tracker[e].phase = InstallWriting then
      tracker[e].phase := Done;
    end;
  end;

  history_slot := write_slot;
  if history_slot.valid & history_slot.writes then
    undefine history_slot.entry;
    undefine history_slot.claims;
    undefine history_slot.waits;
    undefine history_slot.dequeued;
  else
    ClearBack(history_slot);
  end;
  write_slot := decide_slot;
  decide_slot := next_decide;
  data_slot := next_data;
  read_slot := next_read;
  ClearFront(issue_slot);

  -- Frees and wakes
  for b: Entry do
    if freeing[b] then
      ClearEntry(b);
      for w: Entry do
        if tracker[w].phase = Waiting & tracker[w].blocker = b then
          tracker[w].phase := Ready;
          undefine tracker[w].blocker;
          BecomeReady(w, was_ready);
        end;
      end;
    end;
  end;
end;

-- FINAL ACKNOWLEDGE

procedure Finish(f: Entry; was_ready: EntrySet);
begin
  for d: Core do
    if tracker[f].invalidate[d] then
      copy[d][tracker[f].invalidate_line] := false;
    end;
    tracker[f].invalidate[d] := false;
  end;
  undefine tracker[f].invalidate_line;
  if tracker[f].gains_copy then
    copy[tracker[f].core][tracker[f].line] := true;
  end;
  if tracker[f].install_due then
    tracker[f].phase := InstallDue;
    BecomeReady(f, was_ready);
  else
    tracker[f].phase := Done;
  end;
end;

-- E0: ISSUE

procedure IssueRequest(e: Entry; c: Core; x: Line; op: Opcode);
begin
  tracker[e].phase := InPipe;
  tracker[e].core := c;
  tracker[e].line := x;
  tracker[e].opcode := op;
  tracker[e].holds_way := false;
  tracker[e].queued := false;
  tracker[e].gains_copy := false;
  tracker[e].install_due := false;
  for d: Core do tracker[e].invalidate[d] := false; end;
  for a: Entry do
    if a != e & Live(a) then
      older[a][e] := true;
      older[e][a] := false;
    end;
  end;
  if op = Evict then
    copy[c][x] := false;
  end;
  issue_slot.valid := true;
  issue_slot.entry := e;
  issue_slot.install := false;
end;

procedure IssueEntry(r: Entry; install: boolean);
begin
  LeaveReady(r);
  if install then
    tracker[r].phase := InstallInPipe;
  else
    tracker[r].phase := InPipe;
  end;
  issue_slot.valid := true;
  issue_slot.entry := r;
  issue_slot.install := install;
end;

-- START

startstate
  for e: Entry do
    ClearEntry(e);
  end;
  for w: Way do
    ClearWord(macro[w]);
    ClearWord(directory[w]);
  end;
  round_robin := 0;
  ClearFront(issue_slot);
  ClearFront(read_slot);
  ClearFront(data_slot);
  ClearBack(decide_slot);
  ClearBack(write_slot);
  ClearBack(history_slot);
  for c: Core do
    for x: Line do
      copy[c][x] := false;
    end;
  end;
end;

-- CLOCK

-- Each rule is one clock edge. Issue sees the tracker as it was before the
-- edge, so an entry that frees on this edge is not taken until the next one.
-- The final acknowledge of one entry may come on any edge after its dispatch.
-- A core issues its earliest ready entry, else a new request.

rule "cycle without issue"
  true
==>
var was_ready: EntrySet;
begin
  Cycle(was_ready);
end;

ruleset c: Core; x: Line; op: Opcode; e: Entry do
  rule "cycle issuing request"
    !Live(e) & !LineHeld(x) & MayAllocate(c) & !CoreHasReady(c) &
    (op = Evict) = copy[c][x]
  ==>
  var was_ready: EntrySet;
  begin
    Cycle(was_ready);
    IssueRequest(e, c, x, op);
  end;
end;

ruleset r: Entry do
  rule "cycle issuing replay"
    tracker[r].phase = Ready & ReadyFirst(r)
  ==>
  var was_ready: EntrySet;
  begin
    Cycle(was_ready);
    IssueEntry(r, false);
  end;

  rule "cycle issuing install"
    tracker[r].phase = InstallDue & ReadyFirst(r)
  ==>
  var was_ready: EntrySet;
  begin
    Cycle(was_ready);
    IssueEntry(r, true);
  end;
end;

ruleset f: Entry do
  rule "final acknowledge without issue"
    tracker[f].phase = Active
  ==>
  var was_ready: EntrySet;
  begin
    Cycle(was_ready);
    Finish(f, was_ready);
  end;

  ruleset c: Core; x: Line; op: Opcode; e: Entry do
    rule "final acknowledge issuing request"
      tracker[f].phase = Active &
      !Live(e) & !LineHeld(x) & MayAllocate(c) & !CoreHasReady(c) &
      (op = Evict) = copy[c][x]
    ==>
    var was_ready: EntrySet;
    begin
      Cycle(was_ready);
      Finish(f, was_ready);
      IssueRequest(e, c, x, op);
    end;
  end;

  ruleset r: Entry do
    rule "final acknowledge issuing replay"
      tracker[f].phase = Active & tracker[r].phase = Ready & ReadyFirst(r)
    ==>
    var was_ready: EntrySet;
    begin
      Cycle(was_ready);
      Finish(f, was_ready);
      IssueEntry(r, false);
    end;

    rule "final acknowledge issuing install"
      tracker[f].phase = Active & tracker[r].phase = InstallDue & ReadyFirst(r)
    ==>
    var was_ready: EntrySet;
    begin
      Cycle(was_ready);
      Finish(f, was_ready);
      IssueEntry(r, true);
    end;
  end;
end;

-- DIRECTORY

invariant "one transaction per line"
  forall a: Entry do forall b: Entry do
    a = b | !Live(a) | !Live(b) | tracker[a].line != tracker[b].line
  end end;

invariant "one way per line"
  forall v: Way do forall w: Way do
    v = w | directory[v].state = Invalid | directory[w].state = Invalid |
    directory[v].tag != directory[w].tag
  end end;

invariant "one holder per way"
  forall a: Entry do forall b: Entry do
    a = b | !Live(a) | !Live(b) | !tracker[a].holds_way | !tracker[b].holds_way |
    tracker[a].way != tracker[b].way
  end end;

-- A copy that the directory does not list must have an invalidate pending, or
-- belong to a requester whose install write is still due.
invariant "directory never loses a sharer"
  forall c: Core do forall x: Line do
    !copy[c][x] |
    (exists w: Way do macro[w].state != Invalid & macro[w].tag = x & macro[w].sharers[c] end) |
    (exists e: Entry do
       Live(e) &
       (tracker[e].invalidate[c] & tracker[e].invalidate_line = x |
        (tracker[e].phase = InstallDue | tracker[e].phase = InstallInPipe |
         tracker[e].phase = InstallWriting) &
        tracker[e].line = x & tracker[e].core = c)
     end)
  end end;

-- WAIT QUEUE AND READY ORDER

invariant "waiting entry has a live blocker"
  forall e: Entry do
    tracker[e].phase != Waiting | Live(tracker[e].blocker)
  end;

invariant "waiting entry is queued"
  forall e: Entry do
    !Live(e) | tracker[e].phase != Waiting & tracker[e].phase != Ready |
    tracker[e].queued
  end;

invariant "waiter never overtaken by a younger request"
  forall e: Entry do
    !Queued(e) | tracker[e].overtaken = 0
  end;

-- Entries start waiting only at their first lookup, so the queue keeps the
-- order of allocation.
invariant "wait queue in allocation order"
  forall a: Entry do forall b: Entry do
    a = b | !Queued(a) | !Queued(b) | queue_order[a][b] = older[a][b]
  end end;

-- PROGRESS

-- Blocking runs from each waiter to an earlier one and ends outside the
-- queue, at an entry that completes without a way of the set.
invariant "waiter blocked by an earlier waiter or from outside the queue"
  forall e: Entry do
    tracker[e].phase != Waiting | !Queued(tracker[e].blocker) |
    queue_order[tracker[e].blocker][e]
  end;

invariant "waiter waits again at most once"
  forall e: Entry do
    !Queued(e) | tracker[e].waits_again <= 1
  end;

-- REACHED CASES

cover "evicting miss holds its victim"
  exists e: Entry do Live(e) & tracker[e].install_due end;

cover "hit on a busy way waits"
  exists e: Entry do exists w: Way do
    tracker[e].phase = Waiting & HeldBy(tracker[e].blocker, w) &
    directory[w].state != Invalid & directory[w].tag = tracker[e].line
  end end;

cover "two waiters in one queue"
  exists a: Entry do exists b: Entry do
    tracker[a].phase = Waiting & tracker[a].blocker = b & Queued(b)
  end end;

cover "hit waits behind an earlier waiter"
  exists a: Entry do exists b: Entry do exists w: Way do
    tracker[a].phase = Waiting & tracker[a].blocker = b & Queued(b) &
    directory[w].state != Invalid & directory[w].tag = tracker[a].line
  end end end;

cover "waiter evicts the line of a later waiting hit"
  decide_slot.valid & decide_slot.claims & decide_slot.dequeued &
  tracker[decide_slot.entry].install_due &
  exists b: Entry do
    Queued(b) & tracker[decide_slot.entry].invalidate_line = tracker[b].line
  end;

cover "lookup in flight sees a new waiter"
  data_slot.valid & !data_slot.install & decide_slot.valid & decide_slot.waits &
  !data_slot.waiter[decide_slot.entry];

cover "two ready entries of one core in order"
  exists a: Entry do exists b: Entry do
    a != b & IsReady(a) & IsReady(b) & tracker[a].core = tracker[b].core &
    ready_order[a][b]
  end end;

cover "read during write bypassed"
  data_slot.valid & exists w: Way do !data_slot.data[w].defined end;

cover "blocker freed between search and decision"
  data_slot.valid & !data_slot.install &
  exists b: Entry do data_slot.freed[b] & exists w: Way do data_slot.busy[w] & data_slot.holder[w] = b end end;
