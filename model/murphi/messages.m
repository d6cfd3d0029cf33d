-- SIZES

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;          -- one per line, so the entry reservation never binds
  QUEUE_DEPTH: 2;          -- one request per line per core
  L2_DEPTH: 2;             -- per line, L2 deasserts ready when full

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  L2Index: 0..L2_DEPTH - 1;
  L2Count: 0..L2_DEPTH;

  Opcode: enum { ReadShared, ReadUnique, Upgrade, CleanEvict, DirtyEvict };
  CacheState: enum { I, S, E, M };
  DirState: enum { Invalid, Shared, Owned };
  SnoopType: enum { Invalidate, Downgrade };
  GrantCode: enum { GrantShared, GrantExclusive, GrantDone };
  L2Kind: enum { L2ReadShared, L2ReadUnique, WriteBack };
  Phase: enum { Free, Active, Waiting, Ready };

  -- MESSAGES

  Request: record
    line: Line;
    opcode: Opcode;
  end;

  RequestQueue: record
    count: QueueCount;
    slot: array [QueueIndex] of Request;
  end;

  L2Request: record
    kind: L2Kind;
    core: Core;            -- reads only
    fresh: boolean;        -- write backs only
  end;

  L2Queue: record
    count: L2Count;
    slot: array [L2Index] of L2Request;
  end;

  Fill: record
    valid: boolean;
    kind: L2Kind;
    fresh: boolean;
  end;

  -- CORE SIDE

  CoreLine: record
    state: CacheState;
    fresh: boolean;        -- the data held is the last value written to the line
    busy: boolean;         -- a request for the line is outstanding
    opcode: Opcode;
    granted: boolean;
    fill_due: boolean;
    snooped: boolean;      -- a snoop has been taken and not yet acknowledged
    snoop_type: SnoopType;
    snoop_entry: Entry;
  end;

  -- SLICE SIDE

  TrackerEntry: record
    phase: Phase;
    core: Core;
    line: Line;
    opcode: Opcode;
    holds_way: boolean;
    blocker: Entry;
    snoop_type: SnoopType;
    snoop_line: Line;
    snoop_due: array [Core] of boolean;
    ack_due: array [Core] of boolean;
    l2_due: boolean;
    l2_kind: L2Kind;
    l2_after_ack: boolean;
    grant_due: boolean;
    grant: GrantCode;
    grant_after_ack: boolean;
    install_due: boolean;
    install_state: DirState;
  end;

  DirectoryWay: record
    state: DirState;
    tag: Line;
    sharers: array [Core] of boolean;
  end;

var
  cache: array [Core] of array [Line] of CoreLine;
  request_queue: array [Core] of RequestQueue;
  tracker: array [Entry] of TrackerEntry;
  way: DirectoryWay;
  l2_queue: array [Line] of L2Queue;
  memory_fresh: array [Line] of boolean;
  fill: array [Core] of array [Line] of Fill;

-- HELPERS

function AcksIn(e: Entry): boolean;
begin
  return forall d: Core do !tracker[e].ack_due[d] end;
end;

function LineHeld(x: Line): boolean;
begin
  return exists e: Entry do tracker[e].phase != Free & tracker[e].line = x end;
end;

function Holds(c: Core; x: Line): boolean;
begin
  return way.state != Invalid & way.tag = x & way.sharers[c];
end;

function OnlySharer(c: Core): boolean;
begin
  return forall d: Core do way.sharers[d] = (d = c) end;
end;

procedure ClearLine(var line: CoreLine);
begin
  line.state := I;
  line.busy := false;
  line.granted := false;
  line.fill_due := false;
  line.snooped := false;
  undefine line.fresh;
  undefine line.opcode;
  undefine line.snoop_type;
  undefine line.snoop_entry;
end;

procedure ClearEntry(var t: TrackerEntry);
begin
  undefine t;
  t.phase := Free;
end;

procedure ClearWay();
begin
  way.state := Invalid;
  undefine way.tag;
  for d: Core do way.sharers[d] := false; end;
end;

procedure WriteWay(x: Line; state: DirState; c: Core);
begin
  way.state := state;
  way.tag := x;
  for d: Core do way.sharers[d] := (d = c); end;
end;

procedure PushL2(x: Line; request: L2Request);
begin
  assert l2_queue[x].count < L2_DEPTH "L2 queue overflow";
  l2_queue[x].slot[l2_queue[x].count] := request;
  l2_queue[x].count := l2_queue[x].count + 1;
end;

procedure PushWriteBack(c: Core; x: Line);
var request: L2Request;
begin
  undefine request;
  request.kind := WriteBack;
  request.fresh := cache[c][x].fresh;
  PushL2(x, request);
end;

-- Snoops and completions for a decided lookup. The entry keeps its bits until
-- the senders take them.
procedure Snoop(e: Entry; d: Core; kind: SnoopType; x: Line);
begin
  tracker[e].snoop_type := kind;
  tracker[e].snoop_line := x;
  tracker[e].snoop_due[d] := true;
  tracker[e].ack_due[d] := true;
end;

procedure Dispatch(e: Entry; grant: GrantCode; grant_after_ack: boolean;
                   l2: boolean; kind: L2Kind; l2_after_ack: boolean);
begin
  tracker[e].phase := Active;
  tracker[e].grant_due := true;
  tracker[e].grant := grant;
  tracker[e].grant_after_ack := grant_after_ack;
  tracker[e].l2_due := l2;
  tracker[e].l2_after_ack := l2_after_ack;
  if l2 then
    tracker[e].l2_kind := kind;
  end;
end;

-- LOOKUP

procedure ReadUniqueHit(e: Entry; c: Core; x: Line);
var others: boolean;
begin
  if way.state = Shared then
    others := false;
    for d: Core do
      if way.sharers[d] & d != c then
        Snoop(e, d, Invalidate, x);
        others := true;
      end;
    end;
    Dispatch(e, GrantExclusive, others, true, L2ReadUnique, false);
  elsif way.sharers[c] then
    Dispatch(e, GrantExclusive, false, true, L2ReadUnique, false);
  else
    for d: Core do
      if way.sharers[d] then
        Snoop(e, d, Invalidate, x);
      end;
    end;
    Dispatch(e, GrantExclusive, true, true, L2ReadUnique, true);
  end;
  WriteWay(x, Owned, c);
end;

procedure Hit(e: Entry);
var c: Core; x: Line; others: boolean;
begin
  c := tracker[e].core;
  x := tracker[e].line;
  tracker[e].holds_way := true;

  switch tracker[e].opcode
  case ReadShared:
    if way.state = Shared | way.sharers[c] then
      Dispatch(e, GrantShared, false, true, L2ReadShared, false);
      if way.state = Owned then
        WriteWay(x, Shared, c);
      else
        way.sharers[c] := true;
      end;
    else
      for d: Core do
        if way.sharers[d] then
          Snoop(e, d, Downgrade, x);
        end;
      end;
      Dispatch(e, GrantShared, true, true, L2ReadShared, true);
      way.state := Shared;
      way.sharers[c] := true;
    end;

  case ReadUnique:
    ReadUniqueHit(e, c, x);

  case Upgrade:
    if !way.sharers[c] then
      tracker[e].opcode := ReadUnique;
      ReadUniqueHit(e, c, x);
    else
      others := false;
      for d: Core do
        if way.sharers[d] & d != c then
          Snoop(e, d, Invalidate, x);
          others := true;
        end;
      end;
      Dispatch(e, GrantExclusive, others, false, L2ReadShared, false);
      WriteWay(x, Owned, c);
    end;

  case CleanEvict, DirtyEvict:
    Dispatch(e, GrantDone, false, false, L2ReadShared, false);
    if way.sharers[c] then
      if way.state = Owned | OnlySharer(c) then
        ClearWay();
      else
        way.sharers[c] := false;
      end;
    end;
  end;
end;

procedure Miss(e: Entry);
var c: Core; x: Line; state: DirState; grant: GrantCode; kind: L2Kind;
begin
  c := tracker[e].core;
  x := tracker[e].line;

  if tracker[e].opcode = CleanEvict | tracker[e].opcode = DirtyEvict then
    Dispatch(e, GrantDone, false, false, L2ReadShared, false);
    return;
  end;

  if tracker[e].opcode = Upgrade then
    tracker[e].opcode := ReadUnique;
  end;
  if tracker[e].opcode = ReadShared then
    state := Shared;
    grant := GrantShared;
    kind := L2ReadShared;
  else
    state := Owned;
    grant := GrantExclusive;
    kind := L2ReadUnique;
  end;

  tracker[e].holds_way := true;
  if way.state = Invalid then
    WriteWay(x, state, c);
    Dispatch(e, grant, false, true, kind, false);
  else
    -- Valid victim: it stays in the way until the install write.
    for d: Core do
      if way.sharers[d] then
        Snoop(e, d, Invalidate, way.tag);
      end;
    end;
    Dispatch(e, grant, true, true, kind, true);
    tracker[e].install_due := true;
    tracker[e].install_state := state;
  end;
end;

procedure Lookup(e: Entry);
begin
  tracker[e].grant_due := false;
  tracker[e].l2_due := false;
  tracker[e].install_due := false;
  tracker[e].holds_way := false;
  for d: Core do
    tracker[e].snoop_due[d] := false;
    tracker[e].ack_due[d] := false;
  end;
  undefine tracker[e].blocker;

  -- The set has one way, so a hit on a busy way and a miss with every way busy
  -- both wait for its holder.
  for b: Entry do
    if b != e & tracker[b].phase != Free & tracker[b].holds_way then
      tracker[e].phase := Waiting;
      tracker[e].blocker := b;
      return;
    end;
  end;

  if way.state != Invalid & way.tag = tracker[e].line then
    Hit(e);
  else
    Miss(e);
  end;
end;

-- START

startstate
  for c: Core do
    for x: Line do
      ClearLine(cache[c][x]);
      undefine fill[c][x];
      fill[c][x].valid := false;
    end;
    undefine request_queue[c];
    request_queue[c].count := 0;
  end;
  for e: Entry do
    ClearEntry(tracker[e]);
  end;
  ClearWay();
  for x: Line do
    undefine l2_queue[x];
    l2_queue[x].count := 0;
    memory_fresh[x] := true;
  end;
end;

-- CORES

ruleset c: Core; x: Line do

  ruleset op: Opcode do
    rule "core sends request"
      !cache[c][x].busy & request_queue[c].count < QUEUE_DEPTH &
      ((op = ReadShared | op = ReadUnique) & cache[c][x].state = I |
       op = Upgrade & cache[c][x].state = S |
       op = CleanEvict & (cache[c][x].state = S | cache[c][x].state = E) |
       op = DirtyEvict & cache[c][x].state = M & l2_queue[x].count < L2_DEPTH)
    ==>
    begin
      if op = DirtyEvict then
        PushWriteBack(c, x);
      end;
      if op = CleanEvict | op = DirtyEvict then
        cache[c][x].state := I;
        undefine cache[c][x].fresh;
      end;
      if op = ReadShared | op = ReadUnique then
        cache[c][x].fill_due := true;
      end;
      cache[c][x].busy := true;
      cache[c][x].opcode := op;
      request_queue[c].slot[request_queue[c].count].line := x;
      request_queue[c].slot[request_queue[c].count].opcode := op;
      request_queue[c].count := request_queue[c].count + 1;
    end;
  end;

  rule "core writes"
    (cache[c][x].state = E | cache[c][x].state = M) & !cache[c][x].fill_due
  ==>
  begin
    cache[c][x].state := M;
    cache[c][x].fresh := true;
    for d: Core do
      if d != c & !isundefined(cache[d][x].fresh) then
        cache[d][x].fresh := false;
      end;
      if fill[d][x].valid then
        fill[d][x].fresh := false;
      end;
    end;
    memory_fresh[x] := false;
    for i: L2Index do
      if i < l2_queue[x].count & l2_queue[x].slot[i].kind = WriteBack then
        l2_queue[x].slot[i].fresh := false;
      end;
    end;
  end;

  rule "core writes back for snoop"
    cache[c][x].snooped & cache[c][x].state = M & l2_queue[x].count < L2_DEPTH
  ==>
  begin
    PushWriteBack(c, x);
    cache[c][x].state := E;
  end;

  -- A granted line whose fill is still due holds its acknowledge, because the
  -- fill would otherwise install a copy that the snoop already removed.
  rule "core acknowledges snoop"
    cache[c][x].snooped & cache[c][x].state != M &
    !(cache[c][x].granted & cache[c][x].fill_due)
  ==>
  var e: Entry;
  begin
    alias line: cache[c][x] do
      e := line.snoop_entry;
      if line.snoop_type = Invalidate then
        if line.busy & line.opcode = Upgrade & !line.granted & line.state = S then
          line.fill_due := true;
        end;
        line.state := I;
        undefine line.fresh;
      else
        assert line.state != S "downgrade to a sharer";
        if line.state = E then
          line.state := S;
        end;
      end;
      line.snooped := false;
      undefine line.snoop_type;
      undefine line.snoop_entry;
    end;

    assert tracker[e].phase = Active & tracker[e].ack_due[c] "acknowledge not expected";
    tracker[e].ack_due[c] := false;
  end;

  rule "core takes fill"
    fill[c][x].valid
  ==>
  begin
    alias line: cache[c][x] do
      assert line.busy & line.fill_due "fill not expected";
      assert (fill[c][x].kind = L2ReadShared) = (line.opcode = ReadShared) "fill of the wrong kind";
      line.fresh := fill[c][x].fresh;
      line.fill_due := false;
      if line.granted then
        line.busy := false;
        line.granted := false;
        undefine line.opcode;
      end;
    end;
    undefine fill[c][x];
    fill[c][x].valid := false;
  end;
end;

-- SLICE

ruleset c: Core; e: Entry do
  rule "slice issues queue head"
    request_queue[c].count > 0 & tracker[e].phase = Free &
    !LineHeld(request_queue[c].slot[0].line)
  ==>
  begin
    tracker[e].core := c;
    tracker[e].line := request_queue[c].slot[0].line;
    tracker[e].opcode := request_queue[c].slot[0].opcode;
    for i: QueueIndex do
      if i + 1 < request_queue[c].count then
        request_queue[c].slot[i] := request_queue[c].slot[i + 1];
      end;
    end;
    request_queue[c].count := request_queue[c].count - 1;
    undefine request_queue[c].slot[request_queue[c].count];
    Lookup(e);
  end;
end;

ruleset e: Entry do
  rule "slice replays waiting entry"
    tracker[e].phase = Ready
  ==>
  begin
    Lookup(e);
  end;

  rule "slice sends grant"
    tracker[e].phase = Active & tracker[e].grant_due &
    (!tracker[e].grant_after_ack | AcksIn(e))
  ==>
  var c: Core; x: Line;
  begin
    c := tracker[e].core;
    x := tracker[e].line;
    alias line: cache[c][x] do
      assert line.busy & !line.granted "grant not expected";
      switch tracker[e].grant
      case GrantShared:
        assert line.opcode = ReadShared "shared grant for another request";
        line.state := S;
      case GrantExclusive:
        assert line.opcode = ReadUnique | line.opcode = Upgrade "exclusive grant for another request";
        line.state := E;
      case GrantDone:
        assert line.opcode = CleanEvict | line.opcode = DirtyEvict "done grant for another request";
      end;
      line.granted := true;
      if !line.fill_due then
        line.busy := false;
        line.granted := false;
        undefine line.opcode;
      end;
    end;
    tracker[e].grant_due := false;
    undefine tracker[e].grant;
    undefine tracker[e].grant_after_ack;
  end;

  rule "slice sends L2 request"
    tracker[e].phase = Active & tracker[e].l2_due &
    (!tracker[e].l2_after_ack | AcksIn(e)) &
    l2_queue[tracker[e].line].count < L2_DEPTH
  ==>
  var request: L2Request;
  begin
    undefine request;
    request.kind := tracker[e].l2_kind;
    request.core := tracker[e].core;
    PushL2(tracker[e].line, request);
    tracker[e].l2_due := false;
    undefine tracker[e].l2_kind;
    undefine tracker[e].l2_after_ack;
  end;

  ruleset d: Core do
    rule "slice sends snoop"
      tracker[e].phase = Active & tracker[e].snoop_due[d]
    ==>
    begin
      alias line: cache[d][tracker[e].snoop_line] do
        assert !line.snooped "second snoop of one line to one core";
        line.snooped := true;
        line.snoop_type := tracker[e].snoop_type;
        line.snoop_entry := e;
      end;
      tracker[e].snoop_due[d] := false;
    end;
  end;

  rule "slice writes install"
    tracker[e].phase = Active & tracker[e].install_due & AcksIn(e)
  ==>
  begin
    assert tracker[e].holds_way "install without a held way";
    WriteWay(tracker[e].line, tracker[e].install_state, tracker[e].core);
    tracker[e].install_due := false;
    undefine tracker[e].install_state;
  end;

  rule "slice frees entry"
    tracker[e].phase = Active & !tracker[e].grant_due & !tracker[e].l2_due &
    !tracker[e].install_due & AcksIn(e) &
    forall d: Core do !tracker[e].snoop_due[d] end
  ==>
  begin
    ClearEntry(tracker[e]);
    for w: Entry do
      if tracker[w].phase = Waiting & tracker[w].blocker = e then
        tracker[w].phase := Ready;
        undefine tracker[w].blocker;
      end;
    end;
  end;
end;

-- L2 CONTROLLER

ruleset x: Line do
  rule "L2 serves oldest request of line"
    l2_queue[x].count > 0
  ==>
  var request: L2Request;
  begin
    request := l2_queue[x].slot[0];
    for i: L2Index do
      if i + 1 < l2_queue[x].count then
        l2_queue[x].slot[i] := l2_queue[x].slot[i + 1];
      end;
    end;
    l2_queue[x].count := l2_queue[x].count - 1;
    undefine l2_queue[x].slot[l2_queue[x].count];

    if request.kind = WriteBack then
      memory_fresh[x] := request.fresh;
    else
      assert !fill[request.core][x].valid "second fill of one line to one core";
      fill[request.core][x].valid := true;
      fill[request.core][x].kind := request.kind;
      fill[request.core][x].fresh := memory_fresh[x];
    end;
  end;
end;

-- OWNERSHIP AND DATA

invariant "one writer or many readers"
  forall x: Line do forall c: Core do forall d: Core do
    c = d | !(cache[c][x].state = E | cache[c][x].state = M) | cache[d][x].state = I
  end end end;

invariant "every usable copy holds the last written value"
  forall x: Line do forall c: Core do
    cache[c][x].state = I | cache[c][x].fill_due | cache[c][x].fresh
  end end;

invariant "no written value is lost"
  forall x: Line do
    memory_fresh[x] |
    (exists c: Core do cache[c][x].state = M end) |
    (exists i: L2Index do
       i < l2_queue[x].count & l2_queue[x].slot[i].kind = WriteBack & l2_queue[x].slot[i].fresh
     end)
  end;

-- DIRECTORY

invariant "directory entry is well formed"
  (way.state = Invalid -> forall d: Core do !way.sharers[d] end) &
  (way.state = Shared -> exists d: Core do way.sharers[d] end) &
  (way.state = Owned -> exists d: Core do OnlySharer(d) end);

-- A copy that the directory does not list must have an invalidate on its way,
-- or belong to a requester whose install write is still due.
invariant "directory lists every copy"
  forall x: Line do forall c: Core do
    cache[c][x].state = I |
    Holds(c, x) |
    (exists e: Entry do
       tracker[e].phase = Active &
       (tracker[e].ack_due[c] & tracker[e].snoop_type = Invalidate & tracker[e].snoop_line = x |
        tracker[e].install_due & tracker[e].line = x & tracker[e].core = c)
     end)
  end end;

invariant "owner of an idle line is the directory owner"
  forall x: Line do forall c: Core do
    !(cache[c][x].state = E | cache[c][x].state = M) | LineHeld(x) |
    cache[c][x].snooped |
    (way.state = Owned & way.tag = x & way.sharers[c]) |
    (exists e: Entry do
       tracker[e].phase = Active & tracker[e].ack_due[c] & tracker[e].snoop_line = x
     end)
  end end;

-- ORDER

invariant "one transaction per line"
  forall e: Entry do forall f: Entry do
    e = f | tracker[e].phase = Free | tracker[f].phase = Free |
    tracker[e].line != tracker[f].line
  end end;

invariant "waiting entry has a live blocker"
  forall e: Entry do
    tracker[e].phase != Waiting | tracker[tracker[e].blocker].phase != Free
  end;

-- PROGRESS

ruleset c: Core; x: Line do
  liveness "every request completes" !cache[c][x].busy;
end;

-- REACHED CASES

cover "victim invalidated before install"
  exists e: Entry do tracker[e].phase = Active & tracker[e].install_due & !AcksIn(e) end;

cover "request for the victim line waits"
  exists e: Entry do tracker[e].phase = Waiting & way.state != Invalid & way.tag = tracker[e].line end;

cover "Upgrade handled as ReadUnique"
  exists e: Entry do
    tracker[e].phase = Active & tracker[e].opcode = ReadUnique &
    cache[tracker[e].core][tracker[e].line].busy &
    cache[tracker[e].core][tracker[e].line].opcode = Upgrade
  end;

cover "acknowledge held for fill"
  exists c: Core do exists x: Line do
    cache[c][x].snooped & cache[c][x].granted & cache[c][x].fill_due
  end end;

cover "fill arrives before grant"
  exists c: Core do exists x: Line do
    cache[c][x].busy & !cache[c][x].granted & !cache[c][x].fill_due &
    cache[c][x].opcode = ReadUnique
  end end;

cover "downgrade of a core that has evicted"
  exists c: Core do exists x: Line do
    cache[c][x].snooped & cache[c][x].snoop_type = Downgrade & cache[c][x].state = I
  end end;

cover "DirtyEvict after losing ownership"
  exists e: Entry do
    tracker[e].phase = Active & tracker[e].opcode = DirtyEvict &
    way.state = Owned & way.tag = tracker[e].line & !way.sharers[tracker[e].core]
  end;
