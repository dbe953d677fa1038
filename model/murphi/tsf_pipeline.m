-- one rule firing per clk edge; two sets of two ways, where a way word is a
-- small counter (zero for a free way) and the age word names the youngest way

const
  SETS: 2;
  WAYS: 2;
  WORDS: 3;

  -- design rules, each switched off only to show its counterexample
  STALL_RULE: true;
  BYPASS_RULE: true;
  POOL_RULE: true;

type
  SetIndex: 0..SETS-1;
  WayIndex: 0..WAYS-1;
  Word: 0..WORDS-1;

  Content: record
    ways: array[WayIndex] of Word;
    youngest: WayIndex;
  end;

  Request: record
    valid: boolean;
    set: SetIndex;
    fill: boolean;
    way: WayIndex;
    pool: boolean;
  end;

  ReadRegister: record
    valid: boolean;
    request: Request;
    data: Content;
  end;

  CompareRegister: record
    valid: boolean;
    request: Request;
    view: Content;
    claim: boolean;
  end;

  Update: record
    valid: boolean;
    set: SetIndex;
    way: WayIndex;
    word: Word;
    claim: boolean;
  end;

var
  sram: array[SetIndex] of Content;
  golden: array[SetIndex] of Content;
  ingress: Request;
  access: Request;
  last_read_valid: boolean;
  last_read_set: SetIndex;
  read_register: ReadRegister;
  compare_register: CompareRegister;
  update_register: Update;
  written: Update;
  pool_busy: boolean;

-- the way a request changes: a hit names its way, a fill takes a free way or
-- else the one that is not the youngest
function Target(r: Request; c: Content): WayIndex;
begin
  if !r.fill then return r.way; endif;
  for w: WayIndex do
    if c.ways[w] = 0 then return w; endif;
  endfor;
  return (c.youngest + 1) % WAYS;
end;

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

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.set;
  undefine r.fill;
  undefine r.way;
  undefine r.pool;
end;

procedure ClearUpdate(var u: Update);
begin
  u.valid := false;
  undefine u.set;
  undefine u.way;
  undefine u.word;
  undefine u.claim;
end;

startstate "empty"
begin
  for s: SetIndex do
    for w: WayIndex do
      sram[s].ways[w] := 0;
    endfor;
    sram[s].youngest := 0;
  endfor;
  golden := sram;
  ClearRequest(ingress);
  ClearRequest(access);
  last_read_valid := false;
  undefine last_read_set;
  read_register.valid := false;
  ClearRequest(read_register.request);
  undefine read_register.data;
  compare_register.valid := false;
  ClearRequest(compare_register.request);
  undefine compare_register.view;
  undefine compare_register.claim;
  ClearUpdate(update_register);
  ClearUpdate(written);
  pool_busy := false;
end;

-- one clk edge, with the request offered to the ingress register in the
-- cycle before it (none, or a lookup or scanner read) and a pool entry
-- possibly freed by a completion
ruleset offer: boolean; s: SetIndex; fill: boolean; w: WayIndex; pool: boolean; release: boolean do
  rule "clk edge"
    (offer | (s = 0 & !fill & w = 0 & !pool))
    & (!fill | w = 0) & (fill | !pool)
    & (!release | pool_busy)
  ==>
  var
    read_now: boolean;
    next_ingress: Request;
    next_access: Request;
    next_read: ReadRegister;
    next_compare: CompareRegister;
    next_update: Update;
    view: Content;
    target: WayIndex;
    claim_seen: boolean;
    pool_before: boolean;
  begin
    pool_before := pool_busy;

    -- arbiter: the pending update is written first, a read of the set read
    -- in the previous access waits a cycle
    read_now := !update_register.valid & ingress.valid
                & !(STALL_RULE & last_read_valid & last_read_set = ingress.set);
    if read_now then
      next_access := ingress;
      ClearRequest(next_ingress);
    else
      ClearRequest(next_access);
      next_ingress := ingress;
    endif;
    if offer & !next_ingress.valid then
      next_ingress.valid := true;
      next_ingress.set := s;
      next_ingress.fill := fill;
      next_ingress.way := w;
      next_ingress.pool := pool;
    endif;

    -- read register: the access sampled at the last edge
    next_read.valid := access.valid;
    next_read.request := access;
    if access.valid then
      next_read.data := sram[access.set];
    else
      undefine next_read.data;
    endif;

    -- update: new word and age, registered with the response
    if compare_register.valid then
      target := Target(compare_register.request, compare_register.view);
      next_update.valid := true;
      next_update.set := compare_register.request.set;
      next_update.way := target;
      next_update.word := Next(compare_register.view.ways[target]);
      next_update.claim := compare_register.claim;
      -- the reference applies the same request to the reference set
      target := Target(compare_register.request, golden[compare_register.request.set]);
      golden[compare_register.request.set].ways[target] := Next(golden[compare_register.request.set].ways[target]);
      golden[compare_register.request.set].youngest := target;
      if compare_register.claim then
        assert !pool_busy "pool entry taken twice";
        pool_busy := true;
      endif;
    else
      ClearUpdate(next_update);
    endif;

    -- compare: bypass from the update register, then the last write
    if read_register.valid then
      view := read_register.data;
      if BYPASS_RULE then
        if written.valid & written.set = read_register.request.set then
          view.ways[written.way] := written.word;
          view.youngest := written.way;
        endif;
        if update_register.valid & update_register.set = read_register.request.set then
          view.ways[update_register.way] := update_register.word;
          view.youngest := update_register.way;
        endif;
      endif;
      assert SameContent(view, golden[read_register.request.set]) "lookup reads a stale set";
      claim_seen := pool_before | (POOL_RULE & compare_register.valid & compare_register.claim);
      next_compare.valid := true;
      next_compare.request := read_register.request;
      next_compare.view := view;
      next_compare.claim := read_register.request.pool & !claim_seen;
    else
      next_compare.valid := false;
      ClearRequest(next_compare.request);
      undefine next_compare.view;
      undefine next_compare.claim;
    endif;
    if release & !(compare_register.valid & compare_register.claim) then
      pool_busy := false;
    endif;

    -- write of the update registered at the last edge
    if update_register.valid then
      sram[update_register.set].ways[update_register.way] := update_register.word;
      sram[update_register.set].youngest := update_register.way;
      written := update_register;
    else
      ClearUpdate(written);
    endif;

    last_read_valid := read_now;
    if read_now then
      last_read_set := next_access.set;
    else
      undefine last_read_set;
    endif;
    ingress := next_ingress;
    access := next_access;
    read_register := next_read;
    compare_register := next_compare;
    update_register := next_update;
  end;
endruleset;

invariant "idle pipeline holds the reference sets"
  (!ingress.valid & !access.valid & !read_register.valid & !compare_register.valid
   & !update_register.valid)
  -> forall s: SetIndex do SameContent(sram[s], golden[s]) endforall;
