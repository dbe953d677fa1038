-- one rule firing per clk edge; two sets of one way, where a way word is a
-- small counter (zero for a free way); one pool entry, one park slot and one
-- waiting grant

-- Two ways a set run past the time limit. The age word and the choice among
-- ways are therefore left out, although the rules below are written for any
-- number of ways.

const
  SETS: 2;
  WAYS: 1;
  WORDS: 3;
  ACK_ENTRIES: 1;
  PARKS: 1;

  -- design rules, each switched off only to show its counterexample
  STALL_RULE: true;
  BYPASS_RULE: true;
  POOL_RULE: true;
  GIVE_UP_RULE: true;
  SCAN_RULE: true;
  GRANT_RULE: true;
  WAIT_RULE: true;
  RESERVE_RULE: true;
  HANDOVER_RULE: true;
  JOIN_BYPASS_RULE: true;
  JOIN_ANSWER_RULE: true;
  JOIN_CLEAR_RULE: true;

type
  SetIndex: 0..SETS-1;
  WayIndex: 0..WAYS-1;
  Word: 0..WORDS-1;
  Kind: enum {Fill, Hit, Scan, Join};
  PoolStatus: enum {Free, Nominated, Issued};
  Event: enum {Quiet, Release, Acknowledge, GrantRequest};

  Content: record
    ways: array[WayIndex] of Word;
    youngest: WayIndex;
  end;

  Request: record
    valid: boolean;
    kind: Kind;
    set: SetIndex;
    way: WayIndex;
    read: boolean;
    replay: boolean;
    timed: boolean;
  end;

  ReadRegister: record
    request: Request;
    data: Content;
    near: boolean;
    far: boolean;
  end;

  CompareRegister: record
    request: Request;
    view: Content;
    followed: boolean;
    pool_free: boolean;
    matched: boolean;
  end;

  Update: record
    valid: boolean;
    set: SetIndex;
    way: WayIndex;
    word: Word;
    age: boolean;
  end;

var
  sram: array[SetIndex] of Content;
  golden: array[SetIndex] of Content;
  waiting: array[SetIndex] of array[WayIndex] of 0..ACK_ENTRIES;
  ingress: Request;
  access: Request;
  read_register: ReadRegister;
  compare_register: CompareRegister;
  update_register: Update;
  update_deferred: boolean;
  written: Update;
  pool: PoolStatus;
  park_count: 0..PARKS;
  parks: array[0..PARKS-1] of Request;
  ready: array[0..PARKS-1] of boolean;
  grant_pending: boolean;
  grant_blocked: boolean;

  recall_open: boolean;
  pool_joined: boolean;
  joined_set: SetIndex;
  joined_way: WayIndex;
  releasing: boolean;
  answer_valid: boolean;
  answer_joined: boolean;
  answer_set: SetIndex;
  answer_way: WayIndex;
  join_waits: array[SetIndex] of array[WayIndex] of boolean;

function Next(w: Word): Word;
begin
  if w = WORDS - 1 then return 1; endif;
  return w + 1;
end;

function SameContent(a: Content; b: Content): boolean;
begin
  if a.youngest != b.youngest then return false; endif;
  for w: WayIndex do
    if a.ways[w] != b.ways[w] then return false; endif;
  endfor;
  return true;
end;

function Full(c: Content): boolean;
begin
  for w: WayIndex do
    if c.ways[w] = 0 then return false; endif;
  endfor;
  return true;
end;

-- a join is applied as a fill, so it may park on a full pool as well
function FillKind(k: Kind): boolean;
begin
  return k = Fill | k = Join;
end;

function Waits(s: SetIndex; w: WayIndex): boolean;
begin
  return WAIT_RULE & waiting[s][w] > 0;
end;

-- a fill takes the lowest free way, else the oldest way that awaits no
-- acknowledgement; with two ways the oldest is the one that is not youngest
function HasVictim(s: SetIndex; c: Content): boolean;
begin
  for w: WayIndex do
    if !Waits(s, w) then return true; endif;
  endfor;
  return false;
end;

function Victim(s: SetIndex; c: Content): WayIndex;
var w: WayIndex;
begin
  w := (c.youngest + 1) % WAYS;
  if Waits(s, w) then w := c.youngest; endif;
  return w;
end;

function Target(r: Request; s: SetIndex; c: Content): WayIndex;
begin
  if r.kind = Hit then return r.way; endif;
  for w: WayIndex do
    if c.ways[w] = 0 then return w; endif;
  endfor;
  return Victim(s, c);
end;

function FreeWaiting(): 0..ACK_ENTRIES;
var n: 0..ACK_ENTRIES;
begin
  n := ACK_ENTRIES;
  for s: SetIndex do
    for w: WayIndex do
      n := n - waiting[s][w];
    endfor;
  endfor;
  return n;
end;

-- reads accepted and not yet applied, each holding the waiting grant that
-- the top reserved for it at acceptance
function ReadsHeld(): 0..6;
var n: 0..6;
begin
  n := 0;
  if ingress.valid & ingress.read then n := n + 1; endif;
  if access.valid & access.read then n := n + 1; endif;
  if read_register.request.valid & read_register.request.read then n := n + 1; endif;
  if compare_register.request.valid & compare_register.request.read then n := n + 1; endif;
  for i: 0..PARKS-1 do
    if i < park_count & parks[i].read then n := n + 1; endif;
  endfor;
  return n;
end;

function FillsAhead(): 0..3;
var n: 0..3;
begin
  n := 0;
  if access.valid & FillKind(access.kind) then n := n + 1; endif;
  if read_register.request.valid & FillKind(read_register.request.kind) then n := n + 1; endif;
  if compare_register.request.valid & FillKind(compare_register.request.kind) then n := n + 1; endif;
  return n;
end;

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.set;
  undefine r.way;
  undefine r.read;
  undefine r.replay;
  undefine r.timed;
end;

procedure ClearUpdate(var u: Update);
begin
  u.valid := false;
  undefine u.set;
  undefine u.way;
  undefine u.word;
  undefine u.age;
end;

startstate "empty"
begin
  for s: SetIndex do
    for w: WayIndex do
      sram[s].ways[w] := 0;
      waiting[s][w] := 0;
      join_waits[s][w] := false;
    endfor;
    sram[s].youngest := 0;
  endfor;
  golden := sram;
  ClearRequest(ingress);
  ClearRequest(access);
  ClearRequest(read_register.request);
  undefine read_register.data;
  undefine read_register.near;
  undefine read_register.far;
  ClearRequest(compare_register.request);
  undefine compare_register.view;
  undefine compare_register.followed;
  undefine compare_register.pool_free;
  undefine compare_register.matched;
  ClearUpdate(update_register);
  update_deferred := false;
  ClearUpdate(written);
  pool := Free;
  park_count := 0;
  for i: 0..PARKS-1 do
    ClearRequest(parks[i]);
    ready[i] := false;
  endfor;
  grant_pending := false;
  grant_blocked := false;
  recall_open := false;
  pool_joined := false;
  undefine joined_set;
  undefine joined_way;
  releasing := false;
  answer_valid := false;
  undefine answer_joined;
  undefine answer_set;
  undefine answer_way;
end;

-- one clk edge: the lookup offered to the bank input register in the cycle
-- before it, the scanner's set in this cycle, and one event from outside
-- (a recall completion, an acknowledgement of a waiting way, or a grant
-- request)
ruleset offer: boolean; kind: Kind; s: SetIndex; w: WayIndex; read: boolean;
        scan: boolean; scan_set: SetIndex; event: Event; es: SetIndex; ew: WayIndex do
  rule "clk edge"
    (offer | (kind = Fill & s = 0 & !read)) & kind != Scan & (kind = Hit | w = 0)
    & (!offer | !FillKind(kind) | read)
    & (!offer | kind != Join | (pool = Issued & !releasing & !recall_open))
    & (!offer | !read | !RESERVE_RULE | FreeWaiting() > ReadsHeld())
    & (scan | scan_set = 0)
    & (event = Acknowledge | (es = 0 & ew = 0))
    & (event != Release | (pool = Issued & !releasing))
    & (event != Acknowledge | (waiting[es][ew] > 0 & !join_waits[es][ew]))
    & (event != GrantRequest | (pool = Nominated & !grant_pending))
  ==>
  var
    urgent: boolean;
    hold_lookups: boolean;
    hold_scans: boolean;
    previous_read: boolean;
    replay_go: boolean;
    head_ready: boolean;
    yield: boolean;
    deferred: boolean;
    lookup_go: boolean;
    scan_go: boolean;
    issued: Request;
    next_ingress: Request;
    next_read: ReadRegister;
    next_compare: CompareRegister;
    next_update: Update;
    view: Content;
    r: Request;
    target: WayIndex;
    full: boolean;
    writes: boolean;
    taken: boolean;
    grant_block: boolean;
    pool_before: PoolStatus;
    joins: boolean;
    join_now: boolean;
    join_set: SetIndex;
    join_way: WayIndex;
  begin
    pool_before := pool;

    -- grant request: after one blocked cycle an urgent grant holds off every
    -- read, any other only scanner reads
    urgent := park_count > 0;
    hold_lookups := grant_pending & grant_blocked & (urgent | !GRANT_RULE);
    hold_scans := grant_pending & grant_blocked;

    -- arbiter: the pending update, a ready replay, the ingress lookup, then
    -- a scanner read; the update gives its slot once to a lookup of another
    -- set when the compare stage will register no update behind it, and a
    -- nomination's update also to a lookup of its own set, which then takes
    -- it from the write by bypass
    previous_read := access.valid & (access.kind != Scan | !GIVE_UP_RULE);
    replay_go := !update_register.valid & !hold_lookups & park_count > 0 & ready[0]
                 & !(STALL_RULE & previous_read & access.set = parks[0].set);
    head_ready := ingress.valid & (!FillKind(ingress.kind) | PARKS - park_count > FillsAhead())
                  & !(STALL_RULE & previous_read & access.set = ingress.set);
    yield := update_register.valid & !update_deferred
             & !(compare_register.request.valid
                 & (compare_register.request.kind != Scan | Full(compare_register.view)));
    deferred := !hold_lookups & yield & head_ready & !(park_count > 0 & ready[0])
                & (ingress.set != update_register.set
                   | (HANDOVER_RULE & !update_register.age
                      & !(read_register.request.valid & read_register.request.set = update_register.set)));
    lookup_go := !hold_lookups & (!update_register.valid | deferred) & !replay_go & head_ready;
    scan_go := scan & !update_register.valid & !hold_scans & !replay_go & !lookup_go
               & !(STALL_RULE & previous_read & access.set = scan_set)
               & !(SCAN_RULE & (access.valid | read_register.request.valid
                                | compare_register.request.valid));

    if ingress.valid & ingress.timed then
      assert lookup_go "uncontended lookup waits at the arbiter";
    endif;

    if replay_go then
      issued := parks[0];
      issued.replay := true;
      for i: 0..PARKS-1 do
        if i + 1 < PARKS then
          parks[i] := parks[i + 1];
          ready[i] := ready[i + 1];
        endif;
      endfor;
      park_count := park_count - 1;
      ClearRequest(parks[PARKS-1]);
      ready[PARKS-1] := false;
    elsif lookup_go then
      issued := ingress;
      issued.timed := false;
    elsif scan_go then
      issued.valid := true;
      issued.kind := Scan;
      issued.set := scan_set;
      undefine issued.way;
      issued.read := false;
      issued.replay := false;
      issued.timed := false;
    else
      ClearRequest(issued);
    endif;
    if lookup_go then
      ClearRequest(next_ingress);
    else
      next_ingress := ingress;
    endif;

    -- update stage, with the pool and the waiting grants as they are now
    grant_block := false;
    join_now := false;
    ClearUpdate(next_update);
    r := compare_register.request;
    if r.valid then
      view := compare_register.view;
      full := Full(view);
      grant_block := full & (FillKind(r.kind) | r.kind = Scan);
      taken := pool != Free;
      if !POOL_RULE then taken := !compare_register.pool_free; endif;
      writes := r.kind = Hit | (FillKind(r.kind) & !(full & taken));

      -- A read matched in the compare stage joins only if its entry is still
      -- issued at this edge. The completion's free is taken here, because the
      -- answer to that completion has already left without this read.
      joins := r.kind = Join & compare_register.matched & pool = Issued
               & !(JOIN_BYPASS_RULE & releasing);

      if FillKind(r.kind) & full & taken then
        assert park_count < PARKS "park slot overrun";
        parks[park_count] := r;
        parks[park_count].replay := false;
        parks[park_count].timed := false;
        ready[park_count] := false;
        park_count := park_count + 1;
      endif;

      if writes then
        target := Target(r, r.set, view);
        if FillKind(r.kind) & full then
          assert HasVictim(r.set, view) "fill finds no victim";
          assert !Waits(r.set, target) "fill nominates a waiting way";
          assert pool = Free "pool entry taken twice";
          pool := Nominated;
        endif;
        next_update.valid := true;
        next_update.set := r.set;
        next_update.way := target;
        next_update.word := Next(view.ways[target]);
        next_update.age := true;
        -- the reference applies the same request to the reference set
        target := Target(r, r.set, golden[r.set]);
        golden[r.set].ways[target] := Next(golden[r.set].ways[target]);
        golden[r.set].youngest := target;
        if r.read then
          assert FreeWaiting() > 0 "no waiting grant for a read";
          waiting[r.set][next_update.way] := waiting[r.set][next_update.way] + 1;
        endif;
        if joins then
          join_now := true;
          join_set := r.set;
          join_way := next_update.way;
          join_waits[r.set][next_update.way] := true;
        endif;
      elsif r.kind = Scan & full & !taken & HasVictim(r.set, view)
            & !(GIVE_UP_RULE & compare_register.followed) then
        target := Victim(r.set, view);
        assert !Waits(r.set, target) "scanner nominates a waiting way";
        assert pool = Free "pool entry taken twice";
        pool := Nominated;
        next_update.valid := true;
        next_update.set := r.set;
        next_update.way := target;
        next_update.word := 0;
        next_update.age := false;
        golden[r.set].ways[target] := 0;
      endif;
    endif;
    assert !(deferred & next_update.valid) "deferred update overwritten";

    -- compare stage: the update registered in this cycle (near) or written
    -- in it (far), as chosen when the set was read
    r := read_register.request;
    if r.valid then
      view := read_register.data;
      if BYPASS_RULE then
        if read_register.near then
          if update_register.valid then
            view.ways[update_register.way] := update_register.word;
            if update_register.age then view.youngest := update_register.way; endif;
          endif;
        elsif read_register.far & written.valid then
          view.ways[written.way] := written.word;
          if written.age then view.youngest := written.way; endif;
        endif;
      endif;
      assert SameContent(view, golden[r.set]) "lookup reads a stale set";
      next_compare.request := r;
      next_compare.view := view;
      next_compare.followed := access.valid & access.set = r.set;
      next_compare.pool_free := pool_before = Free;
      if POOL_RULE then undefine next_compare.pool_free; endif;
      if r.kind = Join then
        next_compare.matched := recall_open;
      else
        undefine next_compare.matched;
      endif;
    else
      ClearRequest(next_compare.request);
      undefine next_compare.view;
      undefine next_compare.followed;
      undefine next_compare.pool_free;
      undefine next_compare.matched;
    endif;

    -- read register
    next_read.request := access;
    if access.valid then
      next_read.data := sram[access.set];
      next_read.near := compare_register.request.valid & compare_register.request.set = access.set
                        & !deferred;
      next_read.far := update_register.valid & update_register.set = access.set;
    else
      undefine next_read.data;
      undefine next_read.near;
      undefine next_read.far;
    endif;

    -- write of the pending update
    if update_register.valid & !deferred then
      sram[update_register.set].ways[update_register.way] := update_register.word;
      if update_register.age then
        sram[update_register.set].youngest := update_register.way;
      endif;
    endif;

    -- grant, made in a cycle whose update stage leaves the pool alone
    if grant_pending then
      if grant_block then
        grant_blocked := true;
      else
        assert pool = Nominated "grant without a nominated entry";
        pool := Issued;
        grant_pending := false;
        grant_blocked := false;
      endif;
    endif;

    -- the tracker takes the last answer, which lets a joined read be
    -- acknowledged
    if answer_valid then
      if answer_joined then
        assert join_waits[answer_set][answer_way] "answer names no joined read";
        join_waits[answer_set][answer_way] := false;
      endif;
      answer_valid := false;
      undefine answer_joined;
      undefine answer_set;
      undefine answer_way;
    endif;

    -- completion's free, one edge after its answer; a join loaded in this
    -- edge stays marked, as in the entry's flag
    if releasing then
      pool := Free;
      releasing := false;
      recall_open := false;
      if JOIN_CLEAR_RULE then
        pool_joined := false;
        undefine joined_set;
        undefine joined_way;
      endif;
      for i: 0..PARKS-1 do
        ready[i] := i < park_count;
      endfor;
    endif;

    switch event
    case Release:
      -- the answer takes a join of this edge from the update stage
      answer_valid := true;
      answer_joined := pool_joined | (JOIN_ANSWER_RULE & join_now);
      if JOIN_ANSWER_RULE & join_now then
        answer_set := join_set;
        answer_way := join_way;
      elsif pool_joined then
        answer_set := joined_set;
        answer_way := joined_way;
      endif;
      releasing := true;
    case Acknowledge:
      waiting[es][ew] := waiting[es][ew] - 1;
    case GrantRequest:
      grant_pending := true;
      grant_blocked := false;
    else
    endswitch;

    -- registers
    if join_now then
      pool_joined := true;
      joined_set := join_set;
      joined_way := join_way;
    endif;
    written := update_register;
    if !deferred then
      update_register := next_update;
    endif;
    update_deferred := deferred;
    access := issued;
    read_register := next_read;
    compare_register := next_compare;

    -- a lookup is timed when it meets no other lookup or replay in the bank,
    -- the update register included (only a lookup's update writes the age)
    if offer & !next_ingress.valid then
      next_ingress.valid := true;
      next_ingress.kind := kind;
      next_ingress.set := s;
      if kind = Hit then next_ingress.way := w; else undefine next_ingress.way; endif;
      next_ingress.read := read;
      next_ingress.replay := false;
      if kind = Join then recall_open := true; endif;
      next_ingress.timed := park_count = 0
        & !(update_register.valid & update_register.age)
        & !(access.valid & access.kind != Scan)
        & !(read_register.request.valid & read_register.request.kind != Scan)
        & !(compare_register.request.valid & compare_register.request.kind != Scan);
    endif;
    ingress := next_ingress;
  end;
endruleset;

invariant "idle pipeline holds the reference sets"
  (!ingress.valid & !access.valid & !read_register.request.valid
   & !compare_register.request.valid & !update_register.valid)
  -> forall s: SetIndex do SameContent(sram[s], golden[s]) endforall;

invariant "every joined read gets its answer"
  forall s: SetIndex do forall w: WayIndex do
    join_waits[s][w]
    -> ((pool = Issued & pool_joined & joined_set = s & joined_way = w)
        | (answer_valid & answer_joined & answer_set = s & answer_way = w))
  endforall endforall;
