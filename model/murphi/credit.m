const
  NUM_PATHS: 2;
  POOL: 2;
  COUNT_MOD: 4;
  SEQ_MOD: 2;
  DATA_SLOTS: 2;
  GRANT_SLOTS: 1;
  RESENDS: 1;

type
  path_t: 0..NUM_PATHS-1;
  count_t: 0..COUNT_MOD-1;
  credit_t: 0..POOL;
  cost_t: 1..2;
  head_t: 0..2;
  seq_t: 0..SEQ_MOD-1;
  sum_t: 0..2*POOL+2*DATA_SLOTS;

  data_t: record
    path: path_t;
    cost: cost_t;
    seq: seq_t;
    bad: boolean;
  end;

  grant_t: record
    count: array[path_t] of count_t;
    bad: boolean;
  end;

  stored_t: record
    path: path_t;
    cost: cost_t;
  end;

var
  -- sending end
  tx_en: array[path_t] of boolean;
  spent: array[path_t] of count_t;
  received: array[path_t] of count_t;
  head: array[path_t] of head_t;
  tx_seq: array[path_t] of seq_t;

  -- receiving end
  rx_en: array[path_t] of boolean;
  granted: array[path_t] of count_t;
  outstanding: array[path_t] of credit_t;
  alloc: array[path_t] of credit_t;
  pending: boolean;
  resend: 0..RESENDS;
  store: array[0..POOL-1] of stored_t;
  store_len: 0..POOL;
  rx_seq: array[path_t] of seq_t;

  -- link, one direction each
  data_link: array[0..DATA_SLOTS-1] of data_t;
  data_len: 0..DATA_SLOTS;
  grant_link: array[0..GRANT_SLOTS-1] of grant_t;
  grant_len: 0..GRANT_SLOTS;

  -- count reset procedure
  rx_cleared: array[path_t] of boolean;
  tx_cleared: array[path_t] of boolean;
  stale: array[path_t] of 0..GRANT_SLOTS;

  -- ghosts
  faults: boolean;
  lost: array[path_t] of credit_t;

function diff(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function add(a: count_t; b: count_t): count_t;
begin
  return (a + b) % COUNT_MOD;
end;

function stored_cost(p: path_t): sum_t;
var s: sum_t;
begin
  s := 0;
  for i: 0..POOL-1 do
    if i < store_len & store[i].path = p then
      s := s + store[i].cost;
    end;
  end;
  return s;
end;

function pool_used(): sum_t;
var s: sum_t;
begin
  s := 0;
  for i: 0..POOL-1 do
    if i < store_len then
      s := s + store[i].cost;
    end;
  end;
  return s;
end;

function in_flight(p: path_t): sum_t;
var s: sum_t;
begin
  s := 0;
  for i: 0..DATA_SLOTS-1 do
    if i < data_len & data_link[i].path = p then
      s := s + data_link[i].cost;
    end;
  end;
  return s;
end;

function total_outstanding(): sum_t;
var s: sum_t;
begin
  s := 0;
  for p: path_t do
    s := s + outstanding[p];
  end;
  return s;
end;

function mid_reset(p: path_t): boolean;
begin
  return rx_cleared[p] & !tx_cleared[p];
end;

procedure pop_data();
begin
  for i: 0..DATA_SLOTS-1 do
    if i + 1 < data_len then
      data_link[i] := data_link[i + 1];
    end;
  end;
  data_len := data_len - 1;
  undefine data_link[data_len];
end;

procedure pop_grant();
begin
  for i: 0..GRANT_SLOTS-1 do
    if i + 1 < grant_len then
      grant_link[i] := grant_link[i + 1];
    end;
  end;
  grant_len := grant_len - 1;
  undefine grant_link[grant_len];
  for p: path_t do
    if stale[p] > 0 then
      stale[p] := stale[p] - 1;
    end;
  end;
end;

startstate
begin
  for p: path_t do
    tx_en[p] := true;
    spent[p] := 0;
    received[p] := 0;
    head[p] := 0;
    tx_seq[p] := 0;
    rx_en[p] := true;
    granted[p] := 0;
    outstanding[p] := 0;
    rx_seq[p] := 0;
    rx_cleared[p] := false;
    tx_cleared[p] := false;
    stale[p] := 0;
    lost[p] := 0;
  end;
  alloc[0] := 1;
  alloc[1] := 1;
  pending := false;
  resend := 0;
  undefine store;
  store_len := 0;
  undefine data_link;
  data_len := 0;
  undefine grant_link;
  grant_len := 0;
  faults := true;
end;

-- sending end, with short packets only on path 1
ruleset p: path_t; c: cost_t do
  rule "packet reaches head"
    head[p] = 0 & (p = 0 | c = 1)
  ==>
  begin
    head[p] := c;
  end;
end;

ruleset p: path_t do
  rule "send data packet"
    tx_en[p] & head[p] > 0 & diff(received[p], spent[p]) >= head[p] & data_len < DATA_SLOTS
  ==>
  begin
    data_link[data_len].path := p;
    data_link[data_len].cost := head[p];
    data_link[data_len].seq := tx_seq[p];
    data_link[data_len].bad := false;
    data_len := data_len + 1;
    spent[p] := add(spent[p], head[p]);
    tx_seq[p] := (tx_seq[p] + 1) % SEQ_MOD;
    head[p] := 0;
  end;
end;

rule "take grant packet"
  grant_len > 0
==>
begin
  if !grant_link[0].bad then
    for p: path_t do
      if !mid_reset(p) then
        assert diff(grant_link[0].count[p], received[p]) <= POOL "received count went backwards";
        assert diff(grant_link[0].count[p], spent[p]) <= POOL "received count behind spent count";
      end;
      received[p] := grant_link[0].count[p];
    end;
  end;
  pop_grant();
end;

-- receiving end
rule "take data packet"
  data_len > 0
==>
var p: path_t;
begin
  p := data_link[0].path;
  if data_link[0].bad then
    lost[p] := lost[p] + data_link[0].cost;
  elsif !rx_en[p] then
    assert outstanding[p] >= data_link[0].cost "dropped packet frees more than outstanding";
    outstanding[p] := outstanding[p] - data_link[0].cost;
  else
    assert data_link[0].seq = rx_seq[p] "packet out of order";
    assert stored_cost(p) + data_link[0].cost <= outstanding[p] "packet beyond granted credit";
    assert pool_used() + data_link[0].cost <= POOL "receive pool overrun";
    store[store_len].path := p;
    store[store_len].cost := data_link[0].cost;
    store_len := store_len + 1;
  end;
  rx_seq[p] := (rx_seq[p] + 1) % SEQ_MOD;
  pop_data();
end;

rule "hand packet to fabric"
  store_len > 0
==>
var p: path_t;
begin
  p := store[0].path;
  assert outstanding[p] >= store[0].cost "freed more than outstanding";
  outstanding[p] := outstanding[p] - store[0].cost;
  for i: 0..POOL-1 do
    if i + 1 < store_len then
      store[i] := store[i + 1];
    end;
  end;
  store_len := store_len - 1;
  undefine store[store_len];
end;

-- withholding rule of the link credit section
ruleset p: path_t do
  rule "grant one credit"
    outstanding[p] < alloc[p] & total_outstanding() < POOL
  ==>
  begin
    granted[p] := add(granted[p], 1);
    outstanding[p] := outstanding[p] + 1;
    pending := true;
  end;
end;

-- grant rules 1 and 2 and the slow refresh, with no fill for rule 3
rule "send grant packet"
  grant_len < GRANT_SLOTS & (pending | resend > 0 | total_outstanding() > 0)
==>
begin
  if pending then
    resend := RESENDS;
  elsif resend > 0 then
    resend := resend - 1;
  end;
  pending := false;
  grant_link[grant_len].count := granted;
  grant_link[grant_len].bad := false;
  grant_len := grant_len + 1;
end;

-- faults
ruleset i: 0..DATA_SLOTS-1 do
  rule "data packet fails hec"
    faults & i < data_len & !data_link[i].bad & data_link[i].path = 0
  ==>
  begin
    data_link[i].bad := true;
  end;
end;

ruleset i: 0..GRANT_SLOTS-1 do
  rule "grant packet fails check"
    faults & i < grant_len & !grant_link[i].bad
  ==>
  begin
    grant_link[i].bad := true;
  end;
end;

ruleset src: path_t; dst: path_t do
  rule "move one credit of allocation"
    faults & src != dst & alloc[src] > 0
  ==>
  begin
    alloc[src] := alloc[src] - 1;
    alloc[dst] := alloc[dst] + 1;
  end;
end;

rule "no further faults"
  faults
==>
begin
  faults := false;
end;

-- count reset procedure on path 0, the other path stays in traffic
alias p: 0 do
  rule "disable sending end"
    tx_en[p] & !rx_cleared[p]
  ==>
  begin
    tx_en[p] := false;
  end;

  rule "disable receiving end"
    rx_en[p] & !rx_cleared[p]
  ==>
  begin
    rx_en[p] := false;
  end;

  -- the path must be idle, which 10 us after disable guarantees for data on the link
  rule "count reset at receiving end"
    !tx_en[p] & !rx_en[p] & !rx_cleared[p] & in_flight(p) = 0
  ==>
  begin
    if granted[p] != 0 then
      pending := true;
    end;
    granted[p] := 0;
    outstanding[p] := stored_cost(p);
    lost[p] := 0;
    rx_cleared[p] := true;
    stale[p] := grant_len;
  end;

  -- a grant packet sent before the receiving end's reset would revive the old count
  rule "count reset at sending end"
    rx_cleared[p] & !tx_cleared[p] & stale[p] = 0
  ==>
  begin
    spent[p] := 0;
    received[p] := 0;
    tx_cleared[p] := true;
  end;

  rule "enable receiving end"
    tx_cleared[p] & !rx_en[p]
  ==>
  begin
    rx_en[p] := true;
    if tx_en[p] then
      rx_cleared[p] := false;
      tx_cleared[p] := false;
    end;
  end;

  rule "enable sending end"
    tx_cleared[p] & !tx_en[p]
  ==>
  begin
    tx_en[p] := true;
    if rx_en[p] then
      rx_cleared[p] := false;
      tx_cleared[p] := false;
    end;
  end;
end;

-- properties
invariant "granted plus stored within the pool"
  total_outstanding() <= POOL & pool_used() <= POOL;

ruleset p: path_t do
  invariant "credit accounting"
    mid_reset(p) | outstanding[p] = diff(granted[p], spent[p]) + in_flight(p) + stored_cost(p) + lost[p];

  invariant "sender holds only granted credit"
    mid_reset(p) | diff(received[p], spent[p]) <= diff(granted[p], spent[p]);

  liveness "waiting path gets credit"
    !faults & (head[p] = 0 | (tx_en[p] & diff(received[p], spent[p]) >= head[p]) | alloc[p] < head[p]);

  cover "credit lost to a failed packet" lost[p] > 0;
  cover "count reset completed" tx_cleared[p] & rx_en[p];
end;
