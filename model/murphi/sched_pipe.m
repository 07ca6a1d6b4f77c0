const
  NUM_PATHS: 2;
  COUNT_MOD: 4;
  MAX_CREDIT: 3;
  TAG_MOD: 2;

type
  path_t: 0..NUM_PATHS-1;
  select_t: 0..NUM_PATHS;
  count_t: 0..COUNT_MOD-1;
  credit_t: 0..MAX_CREDIT;
  head_t: 0..2;
  cost_t: 1..2;
  tag_t: 0..TAG_MOD-1;

var
  -- path tables
  spent: array[path_t] of count_t;
  received: array[path_t] of count_t;

  -- descriptor prefetch, two deep
  head: array[path_t] of head_t;
  head_tag: array[path_t] of tag_t;
  next: array[path_t] of head_t;
  next_tag: array[path_t] of tag_t;
  arrival_tag: array[path_t] of tag_t;

  -- grant issued last cycle, written this cycle
  w_valid: boolean;
  w_path: path_t;
  w_cost: cost_t;

  rr: path_t;

  -- ghosts
  credit: array[path_t] of credit_t;
  grant_tag: array[path_t] of tag_t;
  waited: array[path_t] of 0..NUM_PATHS;
  back_to_back: boolean;
  update_beside_write: boolean;

function diff(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function add(a: count_t; b: count_t): count_t;
begin
  return (a + b) % COUNT_MOD;
end;

-- the path granted last still has its write in flight, so its spent count and head come from the bypass
function read_spent(p: path_t): count_t;
begin
  if w_valid & w_path = p then
    return add(spent[p], w_cost);
  end;
  return spent[p];
end;

function read_head(p: path_t): head_t;
begin
  if w_valid & w_path = p then
    return next[p];
  end;
  return head[p];
end;

function read_tag(p: path_t): tag_t;
begin
  if w_valid & w_path = p then
    return next_tag[p];
  end;
  return head_tag[p];
end;

function eligible(p: path_t): boolean;
begin
  return read_head(p) > 0 & diff(received[p], read_spent(p)) >= read_head(p);
end;

-- ghost view, independent of the pipeline
function truly_eligible(p: path_t): boolean;
var h: head_t;
begin
  if w_valid & w_path = p then
    h := next[p];
  else
    h := head[p];
  end;
  return h > 0 & credit[p] >= h;
end;

startstate
begin
  for p: path_t do
    spent[p] := 0;
    received[p] := 0;
    head[p] := 0;
    undefine head_tag[p];
    next[p] := 0;
    undefine next_tag[p];
    arrival_tag[p] := 0;
    credit[p] := 0;
    grant_tag[p] := 0;
    waited[p] := 0;
  end;
  w_valid := false;
  undefine w_path;
  undefine w_cost;
  rr := 0;
  back_to_back := false;
  update_beside_write := false;
end;

-- one rule firing is one core cycle, and its parameters are that cycle's inputs
ruleset update_path: select_t; increment: 1..MAX_CREDIT; arrive_path: select_t; arrive_cost: cost_t do
  rule "core cycle"
    update_path = NUM_PATHS | credit[update_path] + increment <= MAX_CREDIT
  ==>
  var
    pick: select_t;
    pick_cost: head_t;
    pick_tag: tag_t;
    candidate: path_t;
    eligible_now: array[path_t] of boolean;
  begin
    -- read stage and round robin
    pick := NUM_PATHS;
    for k: 0..NUM_PATHS-1 do
      candidate := (rr + k) % NUM_PATHS;
      if pick = NUM_PATHS & eligible(candidate) then
        pick := candidate;
      end;
    end;
    for p: path_t do
      eligible_now[p] := truly_eligible(p);
    end;
    if pick != NUM_PATHS then
      pick_cost := read_head(pick);
      pick_tag := read_tag(pick);
    end;

    -- checks on the grant
    if pick != NUM_PATHS then
      assert credit[pick] >= pick_cost "path spends credit it does not hold";
      assert pick_tag = grant_tag[pick] "descriptor granted twice or out of order";
    end;
    for p: path_t do
      if eligible_now[p] & pick != p then
        assert waited[p] + 1 < NUM_PATHS "eligible path not granted within NUM_PATHS cycles";
        waited[p] := waited[p] + 1;
      else
        waited[p] := 0;
      end;
    end;
    back_to_back := w_valid & pick != NUM_PATHS & w_path = pick;
    update_beside_write := w_valid & update_path != NUM_PATHS & w_path = update_path;

    -- write stage of last cycle's grant
    if w_valid then
      spent[w_path] := add(spent[w_path], w_cost);
      head[w_path] := next[w_path];
      if next[w_path] > 0 then
        head_tag[w_path] := next_tag[w_path];
      else
        undefine head_tag[w_path];
      end;
      next[w_path] := 0;
      undefine next_tag[w_path];
    end;

    -- grant-count update from the unpacker, used from the next cycle
    if update_path != NUM_PATHS then
      received[update_path] := add(received[update_path], increment);
      credit[update_path] := credit[update_path] + increment;
    end;

    -- descriptor prefetch refill
    if arrive_path != NUM_PATHS then
      if head[arrive_path] = 0 then
        head[arrive_path] := arrive_cost;
        head_tag[arrive_path] := arrival_tag[arrive_path];
        arrival_tag[arrive_path] := (arrival_tag[arrive_path] + 1) % TAG_MOD;
      elsif next[arrive_path] = 0 then
        next[arrive_path] := arrive_cost;
        next_tag[arrive_path] := arrival_tag[arrive_path];
        arrival_tag[arrive_path] := (arrival_tag[arrive_path] + 1) % TAG_MOD;
      end;
    end;

    -- grant register
    if pick != NUM_PATHS then
      w_valid := true;
      w_path := pick;
      w_cost := pick_cost;
      credit[pick] := credit[pick] - pick_cost;
      grant_tag[pick] := (grant_tag[pick] + 1) % TAG_MOD;
      rr := (pick + 1) % NUM_PATHS;
    else
      w_valid := false;
      undefine w_path;
      undefine w_cost;
    end;
  end;
end;

ruleset p: path_t do
  invariant "tables agree with the ghost credit"
    diff(received[p], spent[p]) = credit[p] + (w_valid & w_path = p ? w_cost : 0);
end;

cover "one path granted on consecutive cycles" back_to_back;
cover "grant-count update beside the write of that path" update_beside_write;
