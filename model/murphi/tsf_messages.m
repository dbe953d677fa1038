-- one bank with one set of one way, a pool of one entry, two park slots, two
-- waiting grants, two tracker entries, two dirty-buffer lines, two cores and
-- two lines; the mesh holds two snoops a core

-- A read holds its waiting grant from its acceptance, and a bank has no more
-- waiting grants than a set has ways, so a fill or a cancel always finds a
-- way that no grant names. The set therefore has a spare way that takes a
-- line only while the first way awaits its acknowledgement, in place of the
-- victim that a full set of the bank would nominate. Without the rule the
-- set stands for one whose every way is named, and a fill or a cancel parks
-- until an acknowledgement replays it.

const
  CORES: 2;
  LINES: 2;
  TRACKERS: 2;
  BUFFER: 2;
  DEMAND_RESERVE: 1;
  PARKS: 2;
  ACK_ENTRIES: 2;
  ACKS: 2;
  ACK_DELAY: false;
  QUEUE: 1;
  DEMANDS: 1;
  SNOOPS: 2;
  MAXVER: 1;
  RESETS: 0;
  SLICE_STALLS: false;
  ORDER_WINDOW: false;

  -- design rules, each switched off only to show its counterexample
  ACK_LOW_RULE: true;
  COMPLETION_CHECK: true;
  WAIT_FOR_LINK: true;
  CORE_HOLDS_SNOOP: true;
  ACK_RULE: true;
  RESERVE_AT_INGRESS: true;
  UNNAMED_WAY_RULE: true;
  LINE_ORDER_RULE: true;
  DEMAND_FIRST_RULE: true;
  HOME_ORDER_RULE: true;
  MESH_ORDER_RULE: true;
  WINDOW_RULE: true;
  JOIN_HOLDER_RULE: true;
  JOIN_UNION_RULE: true;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  TrackerIndex: 0..TRACKERS-1;
  Slot: 0..1;
  Version: 0..MAXVER;
  Gen: 0..1;

  Op: enum {ReadShared, ReadUnique, CleanUnique, Evict, WriteBack};
  CacheState: enum {Invalid, Shared, Unique};
  SnoopOp: enum {SnpInvalid, SnpUnique, SnpShared};
  PoolStatus: enum {Free, Nominated, Issued};
  HomePhase: enum {Idle, Waiting, Answered, WaitCompletion, Delivering};

  Presence: array[Core] of boolean;

  CacheLine: record
    state: CacheState;
    dirty: boolean;
    version: Version;
  end;

  CoreState: record
    cache: array[Line] of CacheLine;
    busy: boolean;
    busy_line: Line;
    ordered: boolean;
  end;

  Lookup: record
    op: Op;
    line: Line;
    core: Core;
  end;

  Way: record
    valid: boolean;
    line: Line;
    presence: Presence;
    unique: boolean;
  end;

  PoolEntry: record
    status: PoolStatus;
    line: Line;
    presence: Presence;
    unique: boolean;
    index: TrackerIndex;
    gen: Gen;
    joined: boolean;
    joined_core: Core;
  end;

  Park: record
    lookup: Lookup;
    ready: boolean;
  end;

  Snoop: record
    op: SnoopOp;
    line: Line;
    index: TrackerIndex;
    gen: Gen;
  end;

  SnoopQueue: record
    count: 0..SNOOPS;
    entries: array[0..SNOOPS-1] of Snoop;
  end;

  Response: record
    valid: boolean;
    dirty: boolean;
    version: Version;
  end;

  Tracker: record
    busy: boolean;
    gen: Gen;
    recall: boolean;
    granting: boolean;
    line: Line;
    op: SnoopOp;
    unsent: Presence;
    waiting: Presence;
    requester: Core;
    dirty: boolean;
    reserved: boolean;
    data: boolean;
    version: Version;
    ahead: 0..CORES;
  end;

  Demand: record
    line: Line;
    targets: Presence;
    op: SnoopOp;
    dirty: boolean;
    requester: Core;
  end;

  Ack: record
    line: Line;
    core: Core;
  end;

  Home: record
    phase: HomePhase;
    line: Line;
    op: Op;
    was_present: boolean;
    probed: boolean;
    completed: boolean;
  end;

var
  cores: array[Core] of CoreState;
  home: array[Core] of Home;
  memory: array[Line] of Version;
  latest: array[Line] of Version;

  queue_count: 0..QUEUE;
  queue: array[0..QUEUE-1] of Lookup;
  park_count: 0..PARKS;
  parks: array[0..PARKS-1] of Park;

  ways: array[Slot] of Way;
  pool: PoolEntry;

  nom_pending: boolean;
  nom_index: TrackerIndex;
  nom_answered: boolean;
  nom_granted: boolean;
  nom_line: Line;
  nom_presence: Presence;
  nom_unique: boolean;
  completion_valid: boolean;
  completion_index: TrackerIndex;
  completion_gen: Gen;
  completion_line: Line;

  trackers: array[TrackerIndex] of Tracker;
  demand_count: 0..DEMANDS;
  demands: array[0..DEMANDS-1] of Demand;
  buffer_used: 0..BUFFER;

  snoops: array[Core] of SnoopQueue;
  responses: array[TrackerIndex] of array[Gen] of array[Core] of Response;

  waiting: array[Core] of array[Line] of 0..ACK_ENTRIES;
  ack_count: 0..ACKS;
  acks: array[0..ACKS-1] of Ack;

  window_count: 0..CORES;
  window: array[0..CORES-1] of Core;

  link_active: boolean;
  link_ack: boolean;
  lookups_open: boolean;
  slice_stalled: boolean;
  resets_left: 0..RESETS;

-- helpers

function Empty(p: Presence): boolean;
begin
  for c: Core do
    if p[c] then return false; endif;
  endfor;
  return true;
end;

function LinkUp(): boolean;
begin
  return link_active & link_ack;
end;

function FreeTrackers(): 0..TRACKERS;
var n: 0..TRACKERS;
begin
  n := 0;
  for t: TrackerIndex do
    if !trackers[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function Tracked(l: Line; c: Core): boolean;
begin
  for w: Slot do
    if ways[w].valid & ways[w].line = l & ways[w].presence[c] then return true; endif;
  endfor;
  if pool.status != Free & pool.line = l & pool.presence[c] then return true; endif;
  for t: TrackerIndex do
    if trackers[t].busy & !trackers[t].granting & trackers[t].line = l & trackers[t].waiting[c] then return true; endif;
  endfor;
  for i: 0..DEMANDS-1 do
    if i < demand_count & demands[i].line = l & demands[i].targets[c] then return true; endif;
  endfor;
  return false;
end;

function ParkedLine(l: Line): boolean;
begin
  for i: 0..PARKS-1 do
    if i < park_count & parks[i].lookup.line = l then return true; endif;
  endfor;
  return false;
end;

function ReadOp(op: Op): boolean;
begin
  return op = ReadShared | op = ReadUnique | op = CleanUnique;
end;

function FreeWaiting(): 0..ACK_ENTRIES;
var n: 0..ACK_ENTRIES;
begin
  n := ACK_ENTRIES;
  for c: Core do
    for l: Line do
      n := n - waiting[c][l];
    endfor;
  endfor;
  return n;
end;

function ParkedReads(): 0..PARKS;
var n: 0..PARKS;
begin
  n := 0;
  for i: 0..PARKS-1 do
    if i < park_count & ReadOp(parks[i].lookup.op) then n := n + 1; endif;
  endfor;
  return n;
end;

function QueuedReads(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: 0..QUEUE-1 do
    if i < queue_count & ReadOp(queue[i].op) then n := n + 1; endif;
  endfor;
  return n;
end;

-- a line whose read has been applied and not yet acknowledged is never
-- nominated
function Protected(l: Line): boolean;
begin
  if !ACK_RULE then return false; endif;
  for c: Core do
    if waiting[c][l] > 0 then return true; endif;
  endfor;
  return false;
end;

-- a SnpInvalid of the line that waits in the tracker or the mesh for the core
function InvalidOutstanding(c: Core; l: Line): boolean;
begin
  for t: TrackerIndex do
    if trackers[t].busy & !trackers[t].granting & trackers[t].recall & trackers[t].line = l
       & trackers[t].unsent[c] then return true; endif;
  endfor;
  for i: 0..SNOOPS-1 do
    if i < snoops[c].count & snoops[c].entries[i].op = SnpInvalid & snoops[c].entries[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

-- a recall goes out behind every demand probe already received, and takes
-- a dirty-buffer line above the demand reserve unless a fill waits on it
function RecallMayGo(t: TrackerIndex): boolean;
begin
  if DEMAND_FIRST_RULE then
    if demand_count > 0 then return false; endif;
    for u: TrackerIndex do
      if trackers[u].busy & !trackers[u].recall & !Empty(trackers[u].unsent) then return false; endif;
    endfor;
  endif;
  if trackers[t].dirty & !trackers[t].reserved then
    if park_count > 0 then
      return buffer_used < BUFFER;
    endif;
    return BUFFER - buffer_used > DEMAND_RESERVE;
  endif;
  return true;
end;

-- the way a line placed into the set takes: the first way when it is free or
-- its line may be nominated, else the spare way
function Place(): Slot;
begin
  if UNNAMED_WAY_RULE & ways[0].valid & Protected(ways[0].line) then return 1; endif;
  return 0;
end;

function EveryWayNamed(): boolean;
begin
  return !UNNAMED_WAY_RULE & ways[0].valid & Protected(ways[0].line);
end;

procedure Drop(c: Core; l: Line);
begin
  cores[c].cache[l].state := Invalid;
  cores[c].cache[l].dirty := false;
  undefine cores[c].cache[l].version;
end;

procedure ClearWay(w: Slot);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].presence;
  undefine ways[w].unique;
end;

procedure FreePool();
begin
  pool.status := Free;
  undefine pool.line;
  undefine pool.presence;
  undefine pool.unique;
  undefine pool.index;
  undefine pool.gen;
  pool.joined := false;
  undefine pool.joined_core;
end;

procedure ClearTracker(t: TrackerIndex);
begin
  trackers[t].busy := false;
  trackers[t].granting := false;
  undefine trackers[t].recall;
  undefine trackers[t].line;
  undefine trackers[t].op;
  undefine trackers[t].unsent;
  undefine trackers[t].waiting;
  undefine trackers[t].requester;
  undefine trackers[t].dirty;
  undefine trackers[t].reserved;
  undefine trackers[t].data;
  undefine trackers[t].version;
  undefine trackers[t].ahead;
end;

procedure WakeParks();
begin
  for i: 0..PARKS-1 do
    if i < park_count then parks[i].ready := true; endif;
  endfor;
end;

procedure AddPark(lk: Lookup);
begin
  assert park_count < PARKS "park slot overrun";
  parks[park_count].lookup := lk;
  parks[park_count].ready := false;
  park_count := park_count + 1;
end;

procedure RemovePark(i: 0..PARKS-1);
begin
  for j: 0..PARKS-1 do
    if j >= i & j + 1 < park_count then parks[j] := parks[j + 1]; endif;
  endfor;
  park_count := park_count - 1;
  undefine parks[park_count];
end;

procedure PopQueue();
begin
  for j: 0..QUEUE-1 do
    if j + 1 < queue_count then queue[j] := queue[j + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure AddDemand(l: Line; targets: Presence; op: SnoopOp; dirty: boolean; requester: Core);
begin
  assert demand_count < DEMANDS "demand queue overrun";
  demands[demand_count].line := l;
  demands[demand_count].targets := targets;
  demands[demand_count].op := op;
  demands[demand_count].dirty := dirty;
  demands[demand_count].requester := requester;
  demand_count := demand_count + 1;
end;

-- the home node hands the line to its requester and acknowledges the read;
-- it reads the slice here
procedure TakeAck(a: Ack);
begin
  assert waiting[a.core][a.line] > 0 "acknowledgement without a waiting grant";
  waiting[a.core][a.line] := waiting[a.core][a.line] - 1;
  WakeParks();
end;

-- without ACK_DELAY the bank takes the acknowledgement in the step the core
-- gets its data
procedure Deliver(c: Core);
var
  l: Line;
  a: Ack;
begin
  l := home[c].line;
  assert cores[c].busy & cores[c].busy_line = l "grant without a request";
  switch home[c].op
  case ReadShared:
    assert memory[l] = latest[l] "home node read stale data";
    cores[c].cache[l].state := Shared;
    cores[c].cache[l].dirty := false;
    cores[c].cache[l].version := memory[l];
  case ReadUnique:
    assert memory[l] = latest[l] "home node read stale data";
    cores[c].cache[l].state := Unique;
    cores[c].cache[l].dirty := false;
    cores[c].cache[l].version := memory[l];
  case CleanUnique:
    if cores[c].cache[l].state = Shared then
      if home[c].was_present then
        assert cores[c].cache[l].version = latest[l] "clean unique on stale data";
      else
        assert memory[l] = latest[l] "home node read stale data";
        cores[c].cache[l].version := memory[l];
      endif;
      cores[c].cache[l].state := Unique;
    endif;
  else
    error "grant of a non-read";
  endswitch;
  cores[c].busy := false;
  cores[c].ordered := false;
  undefine cores[c].busy_line;
  a.line := l;
  a.core := c;
  if ACK_DELAY then
    assert ack_count < ACKS "acknowledgement overrun";
    acks[ack_count] := a;
    ack_count := ack_count + 1;
  else
    TakeAck(a);
  endif;
  home[c].phase := Idle;
  undefine home[c].line;
  undefine home[c].op;
  undefine home[c].was_present;
  undefine home[c].probed;
  undefine home[c].completed;
end;

-- the home node gets the bank's answer and tells its core to hold snoops of
-- the line; a read without demand probes, or whose probes are done, is granted
procedure Release(c: Core);
begin
  cores[c].ordered := true;
  if home[c].probed & !home[c].completed then
    home[c].phase := WaitCompletion;
  else
    home[c].phase := Delivering;
  endif;
end;

-- with the order window modelled, the bank's answer waits there until every
-- older read's answer has left it
procedure Answer(lk: Lookup; present: boolean; probed: boolean);
begin
  if ReadOp(lk.op) then
    assert home[lk.core].phase = Waiting "answer without a waiting home node";
    home[lk.core].phase := Answered;
    home[lk.core].was_present := present;
    home[lk.core].probed := probed;
    home[lk.core].completed := false;
    assert FreeWaiting() > 0 "no waiting grant for a read";
    waiting[lk.core][lk.line] := waiting[lk.core][lk.line] + 1;
    if !ORDER_WINDOW then
      Release(lk.core);
    endif;
  endif;
end;

-- an Evict or WriteBack answers with the presence before its update, which
-- must name every core of each copy of the line in the tags and the pool
procedure CheckEvictAnswer(l: Line; answer: Presence);
begin
  for w: Slot do
    if ways[w].valid & ways[w].line = l then
      for d: Core do
        assert !ways[w].presence[d] | answer[d] "Evict answer leaves out a tracked core";
      endfor;
    endif;
  endfor;
  if pool.status != Free & pool.line = l then
    for d: Core do
      assert !pool.presence[d] | answer[d] "Evict answer leaves out a tracked core";
    endfor;
  endif;
end;

-- the presence of a joined entry of the line, which an Evict or WriteBack
-- adds to its answer
function JoinedPresence(l: Line): Presence;
var p: Presence;
begin
  for d: Core do
    p[d] := JOIN_UNION_RULE & pool.status = Issued & pool.joined & pool.line = l & pool.presence[d];
  endfor;
  return p;
end;

-- A read of a core outside an issued entry's presence is applied as a fill
-- and marks the entry joined. The pool's one entry is the recall's, so the
-- join takes the spare way as a free way of a set that is not full, and
-- parks on the full pool where both ways are taken.
function Join(lk: Lookup): boolean;
var w: Slot;
begin
  if EveryWayNamed() then
    return false;
  endif;
  if !ways[0].valid then
    w := 0;
  elsif UNNAMED_WAY_RULE & !ways[1].valid then
    w := 1;
  else
    return false;
  endif;
  ways[w].valid := true;
  ways[w].line := lk.line;
  for d: Core do ways[w].presence[d] := (d = lk.core); endfor;
  ways[w].unique := (lk.op != ReadShared);
  pool.joined := true;
  pool.joined_core := lk.core;
  Answer(lk, pool.presence[lk.core], true);
  return true;
end;

-- one lookup, applied in the update stage; returns false when it parks
function Apply(lk: Lookup): boolean;
var
  c: Core;
  l: Line;
  owner: Core;
  targets: Presence;
  before: Presence;
  probed: boolean;
  moved: Way;
  w: Slot;
  hit: boolean;
  joined: Presence;
begin
  c := lk.core;
  l := lk.line;
  probed := false;
  for d: Core do before[d] := false; endfor;
  joined := JoinedPresence(l);

  -- a joined entry matches only a read of a core that its recall targets,
  -- and other lookups go on to the line's copy in the tags
  if pool.status = Issued & pool.joined & pool.line = l then
    if ReadOp(lk.op) & pool.presence[c] then
      return false;
    endif;

  -- pool hit
  elsif pool.status != Free & pool.line = l then
    if pool.status = Issued then
      if ReadOp(lk.op) then
        if !pool.presence[c] | !JOIN_HOLDER_RULE then
          return Join(lk);
        endif;
        return false;
      endif;
      CheckEvictAnswer(l, pool.presence);
      -- without the completion check, an Evict frees an issued entry, as the
      -- first version of the design did
      if !COMPLETION_CHECK then
        pool.presence[c] := false;
        if Empty(pool.presence) then FreePool(); WakeParks(); endif;
      endif;
      return true;
    endif;
    if !ReadOp(lk.op) then
      CheckEvictAnswer(l, pool.presence);
      pool.presence[c] := false;
      if Empty(pool.presence) then FreePool(); WakeParks(); endif;
      return true;
    endif;

    -- cancel: the line returns to a free way, or swaps with the way's line
    if EveryWayNamed() then
      return false;
    endif;
    w := Place();
    if ways[w].valid then
      assert !Protected(ways[w].line) "no way for a cancelled entry";
      moved := ways[w];
      ways[w].line := pool.line;
      ways[w].presence := pool.presence;
      ways[w].unique := pool.unique;
      pool.line := moved.line;
      pool.presence := moved.presence;
      pool.unique := moved.unique;
    else
      ways[w].valid := true;
      ways[w].line := pool.line;
      ways[w].presence := pool.presence;
      ways[w].unique := pool.unique;
      FreePool();
      WakeParks();
    endif;
  endif;

  -- tag hit
  hit := false;
  for v: Slot do
    if ways[v].valid & ways[v].line = l then w := v; hit := true; endif;
  endfor;
  if hit then
    before := ways[w].presence;
    switch lk.op
    case ReadShared:
      if !ways[w].unique then
        ways[w].presence[c] := true;
      elsif !ways[w].presence[c] then
        for d: Core do
          if ways[w].presence[d] then owner := d; endif;
        endfor;
        for d: Core do targets[d] := (d = owner); endfor;
        AddDemand(l, targets, SnpShared, true, c);
        probed := true;
        ways[w].presence[c] := true;
        ways[w].unique := false;
      endif;
    case ReadUnique, CleanUnique:
      if !(ways[w].unique & ways[w].presence[c]) then
        targets := ways[w].presence;
        targets[c] := false;
        if !Empty(targets) then
          AddDemand(l, targets, SnpUnique, ways[w].unique, c);
          probed := true;
        endif;
        for d: Core do ways[w].presence[d] := (d = c); endfor;
        ways[w].unique := true;
      endif;
    case Evict, WriteBack:
      for d: Core do before[d] := before[d] | joined[d]; endfor;
      CheckEvictAnswer(l, before);
      ways[w].presence[c] := false;
      if Empty(ways[w].presence) then ClearWay(w); endif;
    endswitch;
    Answer(lk, before[c], probed);
    return true;
  endif;

  -- miss
  if !ReadOp(lk.op) then
    CheckEvictAnswer(l, joined);
    return true;
  endif;
  if EveryWayNamed() then
    return false;
  endif;
  w := Place();
  if ways[w].valid then
    assert !Protected(ways[w].line) "fill finds no victim";
    if pool.status != Free then
      return false;
    endif;
    pool.status := Nominated;
    pool.line := ways[w].line;
    pool.presence := ways[w].presence;
    pool.unique := ways[w].unique;
  endif;
  ways[w].valid := true;
  ways[w].line := l;
  for d: Core do ways[w].presence[d] := (d = c); endfor;
  ways[w].unique := (lk.op != ReadShared);
  Answer(lk, false, false);
  return true;
end;

-- the tracker keeps a recall's entry until the bank answers its completion
procedure Complete(t: TrackerIndex);
begin
  if trackers[t].reserved then
    buffer_used := buffer_used - 1;
    trackers[t].reserved := false;
  endif;
  if trackers[t].recall then
    assert !completion_valid "completion overrun";
    completion_valid := true;
    completion_index := t;
    completion_gen := trackers[t].gen;
    completion_line := trackers[t].line;
    return;
  endif;
  if home[trackers[t].requester].phase = Answered then
    -- hn_cmp never comes before the lookup's response
    home[trackers[t].requester].completed := true;
  else
    assert home[trackers[t].requester].phase = WaitCompletion "completion without a waiting lookup";
    home[trackers[t].requester].phase := Delivering;
  endif;
  ClearTracker(t);
  trackers[t].gen := 1 - trackers[t].gen;
end;

-- hn_cmp waits until every read accepted before the demand probe started
-- has left the order window (the design's two epochs wait at least as long)
procedure CheckDone(t: TrackerIndex);
begin
  if Empty(trackers[t].waiting) & !trackers[t].data & (trackers[t].recall | trackers[t].ahead = 0) then
    Complete(t);
  endif;
end;

-- a joined answer turns the recall's entry into a demand probe of the
-- joined read without targets, so its hn_cmp follows the read's response
procedure JoinedProbe(t: TrackerIndex; c: Core);
begin
  trackers[t].recall := false;
  trackers[t].requester := c;
  undefine trackers[t].op;
  undefine trackers[t].dirty;
  trackers[t].data := false;
  trackers[t].ahead := window_count;
  CheckDone(t);
end;

procedure ResetBlock();
begin
  for w: Slot do ClearWay(w); endfor;
  FreePool();
  queue_count := 0;
  undefine queue;
  park_count := 0;
  undefine parks;
  nom_pending := false;
  nom_answered := false;
  undefine nom_index;
  undefine nom_granted;
  undefine nom_line;
  undefine nom_presence;
  undefine nom_unique;
  completion_valid := false;
  undefine completion_index;
  undefine completion_gen;
  undefine completion_line;
  for t: TrackerIndex do
    ClearTracker(t);
    trackers[t].gen := 0;
  endfor;
  demand_count := 0;
  undefine demands;
  buffer_used := 0;
  link_active := false;
  lookups_open := !WAIT_FOR_LINK;
  for c: Core do
    home[c].phase := Idle;
    undefine home[c].line;
    undefine home[c].op;
    undefine home[c].was_present;
    undefine home[c].probed;
    undefine home[c].completed;
  endfor;
  window_count := 0;
  undefine window;
  for c: Core do
    for l: Line do
      waiting[c][l] := 0;
    endfor;
  endfor;
  ack_count := 0;
  undefine acks;
end;

-- the home node takes a core's request into the lookup queue; it writes the
-- data of a WriteBack to the slice first, and issues no read of a line that
-- an earlier read of it has not acknowledged
function CanIssue(op: Op; l: Line): boolean;
begin
  if queue_count = QUEUE | !lookups_open then return false; endif;
  -- hn_req_ready needs a waiting grant left for one more read, whatever
  -- the request
  if RESERVE_AT_INGRESS & FreeWaiting() <= QueuedReads() + ParkedReads() then return false; endif;
  if HOME_ORDER_RULE & ReadOp(op) then
    for d: Core do
      if home[d].phase != Idle & home[d].line = l then return false; endif;
    endfor;
  endif;
  return true;
end;

procedure Issue(c: Core; op: Op; l: Line);
begin
  if ReadOp(op) then
    cores[c].busy := true;
    cores[c].busy_line := l;
    home[c].phase := Waiting;
    home[c].line := l;
    home[c].op := op;
    if ORDER_WINDOW then
      window[window_count] := c;
      window_count := window_count + 1;
    endif;
  endif;
  queue[queue_count].op := op;
  queue[queue_count].line := l;
  queue[queue_count].core := c;
  queue_count := queue_count + 1;
end;

startstate "idle"
begin
  for c: Core do
    for l: Line do
      Drop(c, l);
    endfor;
    cores[c].busy := false;
    cores[c].ordered := false;
    undefine cores[c].busy_line;
      snoops[c].count := 0;
    undefine snoops[c].entries;
  endfor;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
  endfor;
  for t: TrackerIndex do
    for g: Gen do
      for c: Core do
        responses[t][g][c].valid := false;
        undefine responses[t][g][c].dirty;
        undefine responses[t][g][c].version;
      endfor;
    endfor;
  endfor;
  ResetBlock();
  link_active := true;
  link_ack := true;
  lookups_open := true;
  slice_stalled := SLICE_STALLS;
  resets_left := RESETS;
end;

-- cores

ruleset c: Core; l: Line do

  rule "core asks ReadShared"
    !cores[c].busy & cores[c].cache[l].state = Invalid & CanIssue(ReadShared, l)
  ==>
  begin
    Issue(c, ReadShared, l);
  end;

  rule "core asks ReadUnique"
    !cores[c].busy & cores[c].cache[l].state = Invalid & CanIssue(ReadUnique, l)
  ==>
  begin
    Issue(c, ReadUnique, l);
  end;

  rule "core asks CleanUnique"
    !cores[c].busy & cores[c].cache[l].state = Shared & CanIssue(CleanUnique, l)
  ==>
  begin
    Issue(c, CleanUnique, l);
  end;

  rule "core evicts a clean line"
    !(cores[c].busy & cores[c].busy_line = l)
    & cores[c].cache[l].state != Invalid & !cores[c].cache[l].dirty & CanIssue(Evict, l)
  ==>
  begin
    Drop(c, l);
    Issue(c, Evict, l);
  end;

  rule "core drops a clean line silently"
    !(cores[c].busy & cores[c].busy_line = l)
    & cores[c].cache[l].state != Invalid & !cores[c].cache[l].dirty
  ==>
  begin
    Drop(c, l);
  end;

  rule "core writes back a dirty line"
    cores[c].cache[l].state = Unique & cores[c].cache[l].dirty & CanIssue(WriteBack, l)
  ==>
  begin
    memory[l] := cores[c].cache[l].version;
    Drop(c, l);
    Issue(c, WriteBack, l);
  end;

  rule "core writes"
    cores[c].cache[l].state = Unique & cores[c].cache[l].version < MAXVER
  ==>
  begin
    assert cores[c].cache[l].version = latest[l] "core wrote stale data";
    cores[c].cache[l].version := cores[c].cache[l].version + 1;
    cores[c].cache[l].dirty := true;
    latest[l] := cores[c].cache[l].version;
  end;

endruleset;

-- a core answers the snoop at the head of its queue, or any snoop where the
-- mesh may reorder them
ruleset c: Core; i: 0..SNOOPS-1 do
  rule "core answers a snoop"
    i < snoops[c].count & (i = 0 | !MESH_ORDER_RULE)
    & !(CORE_HOLDS_SNOOP & cores[c].ordered & cores[c].busy_line = snoops[c].entries[i].line)
  ==>
  var
    s: Snoop;
    dirty: boolean;
    version: Version;
  begin
    s := snoops[c].entries[i];
    for j: 0..SNOOPS-1 do
      if j >= i & j + 1 < snoops[c].count then snoops[c].entries[j] := snoops[c].entries[j + 1]; endif;
    endfor;
    snoops[c].count := snoops[c].count - 1;
    undefine snoops[c].entries[snoops[c].count];

    dirty := cores[c].cache[s.line].state = Unique & cores[c].cache[s.line].dirty;
    if dirty then
      version := cores[c].cache[s.line].version;
    endif;
    if s.op = SnpShared then
      if cores[c].cache[s.line].state = Unique then
        cores[c].cache[s.line].state := Shared;
      endif;
      cores[c].cache[s.line].dirty := false;
    else
      Drop(c, s.line);
    endif;

    assert !responses[s.index][s.gen][c].valid "second response to one snoop";
    responses[s.index][s.gen][c].valid := true;
    responses[s.index][s.gen][c].dirty := dirty;
    if dirty then
      responses[s.index][s.gen][c].version := version;
    endif;
  end;
endruleset;

-- home node

ruleset c: Core do
  rule "home node delivers the data"
    home[c].phase = Delivering & ack_count < ACKS
  ==>
  begin
    Deliver(c);
  end;
endruleset;

-- order window

rule "order window releases a response"
  window_count > 0 & home[window[0]].phase = Answered
==>
var c: Core;
begin
  c := window[0];
  for j: 0..CORES-1 do
    if j + 1 < window_count then window[j] := window[j + 1]; endif;
  endfor;
  window_count := window_count - 1;
  undefine window[window_count];
  Release(c);
  for t: TrackerIndex do
    if trackers[t].busy & !trackers[t].granting & !trackers[t].recall & trackers[t].ahead > 0 then
      trackers[t].ahead := trackers[t].ahead - 1;
      CheckDone(t);
    endif;
  endfor;
end;

-- bank

rule "bank replays a parked lookup"
  park_count > 0 & parks[0].ready & demand_count < DEMANDS
==>
var lk: Lookup;
begin
  lk := parks[0].lookup;
  parks[0].ready := false;
  if Apply(lk) then
    RemovePark(0);
  endif;
end;

-- without the reservation at the ingress a read waits at the head of the
-- bank's queue for a waiting grant, and a replay holds the one it took
rule "bank applies a new lookup"
  queue_count > 0 & park_count < PARKS & demand_count < DEMANDS
  & !(park_count > 0 & parks[0].ready)
  & (RESERVE_AT_INGRESS | !ReadOp(queue[0].op) | FreeWaiting() > ParkedReads())
==>
var lk: Lookup;
begin
  lk := queue[0];
  PopQueue();
  if LINE_ORDER_RULE & ParkedLine(lk.line) then
    AddPark(lk);
  else
    assert !ParkedLine(lk.line) "lookup overtakes a parked lookup of its line";
    if !Apply(lk) then
      AddPark(lk);
    endif;
  endif;
end;

rule "bank takes an acknowledgement"
  ack_count > 0
==>
var a: Ack;
begin
  a := acks[0];
  for j: 0..ACKS-1 do
    if j + 1 < ack_count then acks[j] := acks[j + 1]; endif;
  endfor;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
  TakeAck(a);
end;

rule "bank grants a nominated entry"
  nom_pending & !nom_answered
==>
begin
  nom_answered := true;
  if pool.status = Nominated then
    nom_granted := true;
    nom_line := pool.line;
    nom_presence := pool.presence;
    nom_unique := pool.unique;
    pool.status := Issued;
    pool.index := nom_index;
    pool.gen := trackers[nom_index].gen;
  else
    nom_granted := false;
  endif;
end;

-- the bank answers every completion, a joined one with the joined read's
-- core
rule "bank takes a completion"
  completion_valid
==>
var
  t: TrackerIndex;
  joined: boolean;
  c: Core;
begin
  t := completion_index;
  if COMPLETION_CHECK then
    assert pool.status = Issued & pool.index = completion_index
           & pool.gen = completion_gen & pool.line = completion_line "completion does not match its entry";
  endif;
  joined := pool.status = Issued & pool.index = t & pool.joined;
  if joined then c := pool.joined_core; endif;
  if pool.status != Free then
    FreePool();
  endif;
  WakeParks();
  completion_valid := false;
  undefine completion_index;
  undefine completion_gen;
  undefine completion_line;
  if joined then
    JoinedProbe(t, c);
  else
    ClearTracker(t);
    trackers[t].gen := 1 - trackers[t].gen;
  endif;
end;

-- top: scheduler, tracker, dirty buffer

rule "top asks for a grant"
  !nom_pending & pool.status = Nominated
  & (FreeTrackers() = TRACKERS | (park_count > 0 & FreeTrackers() > 0))
==>
var t: TrackerIndex;
begin
  for i: TrackerIndex do
    if !trackers[i].busy then t := i; endif;
  endfor;
  trackers[t].busy := true;
  trackers[t].granting := true;
  trackers[t].recall := true;
  trackers[t].reserved := false;
  trackers[t].ahead := 0;
  nom_pending := true;
  nom_answered := false;
  nom_index := t;
end;

rule "top takes the grant answer"
  nom_pending & nom_answered
==>
var t: TrackerIndex;
begin
  t := nom_index;
  if nom_granted then
    trackers[t].granting := false;
    trackers[t].line := nom_line;
    trackers[t].op := SnpInvalid;
    trackers[t].unsent := nom_presence;
    trackers[t].waiting := nom_presence;
    trackers[t].data := false;
    trackers[t].dirty := nom_unique;
    CheckDone(t);
  else
    ClearTracker(t);
  endif;
  nom_pending := false;
  nom_answered := false;
  undefine nom_index;
  undefine nom_granted;
  undefine nom_line;
  undefine nom_presence;
  undefine nom_unique;
end;

rule "top starts demand probes"
  demand_count > 0 & FreeTrackers() > 0 & (!demands[0].dirty | buffer_used < BUFFER)
  & (WINDOW_RULE | home[demands[0].requester].phase != Answered)
==>
var
  t: TrackerIndex;
  dm: Demand;
begin
  dm := demands[0];
  for j: 0..DEMANDS-1 do
    if j + 1 < demand_count then demands[j] := demands[j + 1]; endif;
  endfor;
  demand_count := demand_count - 1;
  undefine demands[demand_count];
  for i: TrackerIndex do
    if !trackers[i].busy then t := i; endif;
  endfor;
  trackers[t].busy := true;
  trackers[t].granting := false;
  trackers[t].recall := false;
  trackers[t].line := dm.line;
  trackers[t].op := dm.op;
  trackers[t].unsent := dm.targets;
  trackers[t].waiting := dm.targets;
  trackers[t].requester := dm.requester;
  trackers[t].dirty := dm.dirty;
  trackers[t].reserved := dm.dirty;
  trackers[t].data := false;
  trackers[t].ahead := window_count;
  if dm.dirty then buffer_used := buffer_used + 1; endif;
end;

ruleset t: TrackerIndex; c: Core do
  rule "top sends a snoop"
    trackers[t].busy & !trackers[t].granting & trackers[t].unsent[c] & LinkUp()
    & snoops[c].count < SNOOPS
    & (!trackers[t].recall | RecallMayGo(t))
  ==>
  begin
    if trackers[t].recall & trackers[t].dirty & !trackers[t].reserved then
      trackers[t].reserved := true;
      buffer_used := buffer_used + 1;
    endif;
    snoops[c].entries[snoops[c].count].op := trackers[t].op;
    snoops[c].entries[snoops[c].count].line := trackers[t].line;
    snoops[c].entries[snoops[c].count].index := t;
    snoops[c].entries[snoops[c].count].gen := trackers[t].gen;
    snoops[c].count := snoops[c].count + 1;
    trackers[t].unsent[c] := false;
  end;
endruleset;

ruleset t: TrackerIndex; g: Gen; c: Core do
  rule "top takes a response"
    responses[t][g][c].valid & LinkUp()
  ==>
  begin
    assert trackers[t].busy & !trackers[t].granting & trackers[t].gen = g & trackers[t].waiting[c]
           "response the tracker does not expect";
    trackers[t].waiting[c] := false;
    if responses[t][g][c].dirty then
      assert trackers[t].reserved "dirty response without a reserved line";
      trackers[t].data := true;
      trackers[t].version := responses[t][g][c].version;
    endif;
    responses[t][g][c].valid := false;
    undefine responses[t][g][c].dirty;
    undefine responses[t][g][c].version;
    CheckDone(t);
  end;

  rule "top ignores a response while the link is down"
    responses[t][g][c].valid & !LinkUp()
  ==>
  begin
    responses[t][g][c].valid := false;
    undefine responses[t][g][c].dirty;
    undefine responses[t][g][c].version;
  end;
endruleset;

ruleset t: TrackerIndex do
  rule "cache slice accepts a writeback"
    trackers[t].busy & !trackers[t].granting & trackers[t].data & !slice_stalled
  ==>
  begin
    memory[trackers[t].line] := trackers[t].version;
    trackers[t].data := false;
    undefine trackers[t].version;
    CheckDone(t);
  end;
endruleset;

-- reset and link

rule "core-domain reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for c: Core do
    for l: Line do
      if cores[c].cache[l].dirty then
        memory[l] := cores[c].cache[l].version;
      endif;
      Drop(c, l);
    endfor;
    cores[c].busy := false;
    cores[c].ordered := false;
    undefine cores[c].busy_line;
    endfor;
  ResetBlock();
  -- data held only in the block is lost with it
  for l: Line do
    latest[l] := memory[l];
  endfor;
end;

rule "mesh lowers ack"
  !link_active & link_ack
==>
begin
  if ACK_LOW_RULE then
    for c: Core do
      snoops[c].count := 0;
      undefine snoops[c].entries;
    endfor;
    for t: TrackerIndex do
      for g: Gen do
        for c: Core do
          responses[t][g][c].valid := false;
          undefine responses[t][g][c].dirty;
          undefine responses[t][g][c].version;
        endfor;
      endfor;
    endfor;
  endif;
  link_ack := false;
end;

rule "block raises link active"
  !link_active & !link_ack
==>
begin
  link_active := true;
  lookups_open := true;
end;

rule "mesh raises ack"
  link_active & !link_ack
==>
begin
  link_ack := true;
end;

-- properties

invariant "one unique holder"
  forall l: Line do forall c: Core do forall d: Core do
    (c != d & cores[c].cache[l].state = Unique) -> cores[d].cache[l].state = Invalid
  endforall endforall endforall;

invariant "every holder is tracked"
  forall l: Line do forall c: Core do
    cores[c].cache[l].state != Invalid -> Tracked(l, c)
  endforall endforall;

invariant "no SnpInvalid to a core whose read awaits acknowledgement"
  !ACK_RULE
  | forall c: Core do forall l: Line do
      waiting[c][l] = 0 | !InvalidOutstanding(c, l)
    endforall endforall;

invariant "shared copies are current"
  forall l: Line do forall c: Core do
    cores[c].cache[l].state = Shared -> cores[c].cache[l].version = latest[l]
  endforall endforall;

liveness "work drains unless the slice stalls for good"
  slice_stalled
  | (queue_count = 0 & park_count = 0 & demand_count = 0 & ack_count = 0
     & FreeWaiting() = ACK_ENTRIES
     & forall c: Core do !cores[c].busy endforall
     & forall t: TrackerIndex do !trackers[t].busy endforall);

liveness "snoops and responses flow while the slice stalls"
  !slice_stalled
  | (forall c: Core do snoops[c].count = 0 | cores[c].ordered endforall
     & forall t: TrackerIndex do forall g: Gen do forall c: Core do
         !responses[t][g][c].valid
       endforall endforall endforall);
