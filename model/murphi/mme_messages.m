const
  CLUSTERS: 2;
  BANKS: 2;
  STEPS: 2;
  WORDS: 2;
  QUEUE_DEPTH: 3;
  RETBUF_DEPTH: 2;
  STEP_LIST_DEPTH: 2;
  TAGS: 4;                              -- one write tag per (step, cluster)
  ORDERS: 4;                            -- 2^STEPS rank orders in DONT_CARE
  WRITE_WAITS_FOR_OLDER_READ: true;

type
  cluster_t: 0..CLUSTERS-1;
  bank_t: 0..BANKS-1;
  step_t: 0..STEPS-1;
  sent_t: 0..STEPS;
  word_t: 0..WORDS-1;
  row_t: 0..WORDS-1;
  count_t: 0..CLUSTERS-1;
  grant_count_t: 0..CLUSTERS;
  byte_t: 0..TAGS;
  qcount_t: 0..QUEUE_DEPTH;
  qindex_t: 0..QUEUE_DEPTH-1;
  rcount_t: 0..RETBUF_DEPTH;
  lcount_t: 0..STEP_LIST_DEPTH;
  lindex_t: 0..STEP_LIST_DEPTH-1;

  mode_t: enum { ORDERED, DONT_CARE };
  op_t: enum { NOP, READ, WRITE, PARTIAL, ERROR_READ };
  kind_t: enum { K_READ, K_WRITE, K_PARTIAL, K_ERROR };

  data_t: record
    lo: byte_t;                         -- the byte a partial write enables
    hi: byte_t;
  end;

  request_t: record
    op: op_t;
    word: word_t;
    issued: boolean;
    returned: boolean;
    value: data_t;
    failed: boolean;                    -- status ERROR
  end;

  scoreboard_t: record
    count: count_t;
    step: step_t;                       -- held while count != 0
  end;

  head_t: record
    valid: boolean;
    step: step_t;
  end;

  entry_t: record
    kind: kind_t;
    row: row_t;
    data: data_t;
    port: cluster_t;
    step: step_t;
  end;

  result_t: record
    port: cluster_t;
    step: step_t;
    data: data_t;
    failed: boolean;
  end;

  step_entry_t: record
    step: step_t;
    count: 0..STEPS;
  end;

var
  mode: mode_t;
  interleave: 1..2;
  rank: array [cluster_t] of count_t;

  request: array [cluster_t] of array [step_t] of request_t;
  sent: array [cluster_t] of sent_t;

  scoreboard: scoreboard_t;
  head: array [cluster_t] of head_t;
  queue_credits: array [bank_t] of qcount_t;
  return_credits: array [bank_t] of rcount_t;
  step_list: array [cluster_t] of array [lindex_t] of step_entry_t;
  step_list_count: array [cluster_t] of lcount_t;

  -- lanes in flight, credits in flight
  lane: array [bank_t] of array [qindex_t] of entry_t;
  lane_count: array [bank_t] of qcount_t;
  queue_credit_messages: array [bank_t] of qcount_t;
  return_credit_messages: array [bank_t] of rcount_t;

  queue: array [bank_t] of array [qindex_t] of entry_t;
  queue_count: array [bank_t] of qcount_t;
  rmw: array [bank_t] of array [0..1] of entry_t;  -- merged word waiting for its write-back
  rmw_count: array [bank_t] of 0..2;
  slot_open: array [bank_t] of boolean;
  memory: array [bank_t] of array [row_t] of data_t;
  retbuf: array [bank_t] of array [cluster_t] of array [0..RETBUF_DEPTH-1] of result_t;
  retbuf_count: array [bank_t] of array [cluster_t] of rcount_t;

-- ADDRESS MAP

function bank_of(word: word_t): bank_t;
begin
  if interleave = 2 then
    return word % 2;
  end;
  return 0;
end;

function row_of(word: word_t): row_t;
begin
  if interleave = 2 then
    return word / 2;
  end;
  return word;
end;

function tag_of(cluster: cluster_t; step: step_t): byte_t;
begin
  return 1 + step * CLUSTERS + cluster;
end;

function kind_of(op: op_t): kind_t;
begin
  switch op
  case READ: return K_READ;
  case WRITE: return K_WRITE;
  case PARTIAL: return K_PARTIAL;
  case ERROR_READ: return K_ERROR;
  else error "no lane for a NOP";
  end;
end;

function is_read(kind: kind_t): boolean;
begin
  return kind = K_READ | kind = K_ERROR;
end;

function is_write(kind: kind_t): boolean;
begin
  return kind = K_WRITE | kind = K_PARTIAL;
end;

function cluster_of_rank(r: count_t): cluster_t;
begin
  for c: cluster_t do
    if rank[c] = r then
      return c;
    end;
  end;
  error "ranks are not a permutation";
end;

-- GOLDEN VALUES

-- Value of a word just before request (cluster, step), with every step's requests
-- applied in rank order, or in reverse rank order where bit s of swap is set.
function value_before(word: word_t; cluster: cluster_t; step: step_t; swap: 0..ORDERS-1; final: boolean): data_t;
var
  value: data_t;
  r: count_t;
  c: cluster_t;
begin
  value.lo := 0;
  value.hi := 0;
  for s: step_t do
    for position: count_t do
      if ((swap >> s) & 1) = 1 then
        r := CLUSTERS - 1 - position;
      else
        r := position;
      end;
      c := cluster_of_rank(r);
      if !final & s = step & c = cluster then
        return value;
      end;
      if request[c][s].op = WRITE then
        if request[c][s].word = word then
          value.lo := tag_of(c, s);
          value.hi := tag_of(c, s);
        end;
      elsif request[c][s].op = PARTIAL then
        if request[c][s].word = word then
          value.lo := tag_of(c, s);
        end;
      end;
    end;
  end;
  return value;
end;

function orders(): 1..ORDERS;
begin
  if mode = ORDERED then
    return 1;
  end;
  return ORDERS;
end;

function known_through(step: step_t): boolean;
begin
  for c: cluster_t do
    if sent[c] <= step then
      return false;
    end;
  end;
  return true;
end;

function read_ok(cluster: cluster_t; step: step_t): boolean;
begin
  if request[cluster][step].op = ERROR_READ then
    return request[cluster][step].failed & request[cluster][step].value.lo = 0 & request[cluster][step].value.hi = 0;
  end;
  if request[cluster][step].failed then
    return false;
  end;
  for swap := 0 to orders() - 1 do
    if value_before(request[cluster][step].word, cluster, step, swap, false) = request[cluster][step].value then
      return true;
    end;
  end;
  return false;
end;

function word_ok(word: word_t): boolean;
begin
  for swap := 0 to orders() - 1 do
    if value_before(word, 0, 0, swap, true) = memory[bank_of(word)][row_of(word)] then
      return true;
    end;
  end;
  return false;
end;

-- ISSUE CHECKS

function has_lane(c: cluster_t): boolean;
begin
  return request[c][head[c].step].op != NOP;
end;

function lane_bank(c: cluster_t): bank_t;
begin
  if request[c][head[c].step].op = ERROR_READ then
    return c % BANKS;
  end;
  return bank_of(request[c][head[c].step].word);
end;

function order_ready(c: cluster_t): boolean;
var
  held: boolean;
begin
  if !head[c].valid then
    return false;
  end;
  if mode = DONT_CARE then
    return scoreboard.count = 0 | head[c].step = scoreboard.step;
  end;
  if scoreboard.count > rank[c] then
    return false;
  end;
  for r: count_t do
    if r >= scoreboard.count & r < rank[c] then
      held := false;
      for other: cluster_t do
        if other != c & head[other].valid & rank[other] = r then
          held := true;
        end;
      end;
      if !held then
        return false;
      end;
    end;
  end;
  return true;
end;

function resources_ok(c: cluster_t): boolean;
var
  queue_ahead: 0..CLUSTERS;
  return_ahead: 0..CLUSTERS;
  kind: kind_t;
  b: bank_t;
  n: lcount_t;
begin
  if !has_lane(c) then
    return true;
  end;
  kind := kind_of(request[c][head[c].step].op);
  b := lane_bank(c);
  queue_ahead := 0;
  return_ahead := 0;
  for other: cluster_t do
    if other < c & order_ready(other) then
      if has_lane(other) then
        if lane_bank(other) = b then
          queue_ahead := queue_ahead + 1;
          if is_read(kind_of(request[other][head[other].step].op)) then
            return_ahead := return_ahead + 1;
          end;
        end;
      end;
    end;
  end;
  if queue_credits[b] < queue_ahead + 1 then
    return false;
  end;
  if is_read(kind) then
    if return_credits[b] < return_ahead + 1 then
      return false;
    end;
    n := step_list_count[c];
    if n = STEP_LIST_DEPTH then
      if step_list[c][n - 1].step != head[c].step then
        return false;
      end;
    end;
  end;
  return true;
end;

-- BANK SELECTION

function in_rmw(b: bank_t; row: row_t): boolean;
begin
  for i := 0 to 1 do
    if i < rmw_count[b] then
      if rmw[b][i].row = row then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Youngest write older than entry i to the same row, QUEUE_DEPTH for none.
function youngest_older_write(b: bank_t; i: qindex_t): qcount_t;
var
  found: qcount_t;
begin
  found := QUEUE_DEPTH;
  for j: qindex_t do
    if j < i then
      if is_write(queue[b][j].kind) then
        if queue[b][j].row = queue[b][i].row then
          found := j;
        end;
      end;
    end;
  end;
  return found;
end;

-- Index of the entry the bank sends to the SRAM next, QUEUE_DEPTH for none.
function select(b: bank_t): qcount_t;
var
  oldest_read: qcount_t;
  oldest_write: qcount_t;
  j: qcount_t;
begin
  oldest_read := QUEUE_DEPTH;
  oldest_write := QUEUE_DEPTH;
  for i: qindex_t do
    if i < queue_count[b] then
      if oldest_read = QUEUE_DEPTH & is_read(queue[b][i].kind) then
        oldest_read := i;
      end;
      if oldest_write = QUEUE_DEPTH & is_write(queue[b][i].kind) then
        oldest_write := i;
      end;
    end;
  end;

  if oldest_read != QUEUE_DEPTH then
    if queue[b][oldest_read].kind = K_ERROR then
      return oldest_read;
    end;
    j := youngest_older_write(b, oldest_read);
    if !in_rmw(b, queue[b][oldest_read].row) then
      if j = QUEUE_DEPTH then
        return oldest_read;
      elsif queue[b][j].kind = K_WRITE then
        return oldest_read;
      end;
    end;
  end;

  if oldest_write != QUEUE_DEPTH then
    if in_rmw(b, queue[b][oldest_write].row) then
      return QUEUE_DEPTH;
    end;
    if WRITE_WAITS_FOR_OLDER_READ & oldest_read < oldest_write then
      return QUEUE_DEPTH;
    end;
    return oldest_write;
  end;
  return QUEUE_DEPTH;
end;

-- STATE

function idle(): boolean;
begin
  for c: cluster_t do
    if sent[c] != STEPS | head[c].valid | step_list_count[c] != 0 then
      return false;
    end;
  end;
  for b: bank_t do
    if lane_count[b] != 0 | queue_count[b] != 0 | rmw_count[b] != 0 then
      return false;
    end;
    if queue_credit_messages[b] != 0 | return_credit_messages[b] != 0 then
      return false;
    end;
    for c: cluster_t do
      if retbuf_count[b][c] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function queue_held(b: bank_t): 0..QUEUE_DEPTH * 4;
begin
  return lane_count[b] + queue_count[b] + queue_credit_messages[b];
end;

function return_held(b: bank_t): 0..RETBUF_DEPTH * 4;
var
  n: 0..RETBUF_DEPTH * 4;
begin
  n := return_credit_messages[b];
  for c: cluster_t do
    n := n + retbuf_count[b][c];
  end;
  for i: qindex_t do
    if i < lane_count[b] then
      if is_read(lane[b][i].kind) then
        n := n + 1;
      end;
    end;
    if i < queue_count[b] then
      if is_read(queue[b][i].kind) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure reset();
begin
  undefine request;
  undefine scoreboard;
  undefine step_list;
  undefine lane;
  undefine queue;
  undefine rmw;
  undefine retbuf;
  scoreboard.count := 0;
  for c: cluster_t do
    sent[c] := 0;
    undefine head[c];
    head[c].valid := false;
    step_list_count[c] := 0;
  end;
  for b: bank_t do
    queue_credits[b] := QUEUE_DEPTH;
    return_credits[b] := RETBUF_DEPTH;
    lane_count[b] := 0;
    queue_credit_messages[b] := 0;
    return_credit_messages[b] := 0;
    queue_count[b] := 0;
    rmw_count[b] := 0;
    slot_open[b] := false;
    for c: cluster_t do
      retbuf_count[b][c] := 0;
    end;
    for r: row_t do
      memory[b][r].lo := 0;
      memory[b][r].hi := 0;
    end;
  end;
end;

ruleset m: mode_t; i: 1..2; swap: boolean do
  startstate "configure"
    mode := m;
    interleave := i;
    rank[0] := swap ? 1 : 0;
    rank[1] := swap ? 0 : 1;
    reset();
  end;
end;

-- CLUSTERS

-- Request kinds: 0 NOP, 1..2 READ, 3..4 WRITE, 5..6 partial WRITE of word (kind % 2),
-- 7 READ out of range.
ruleset c: cluster_t; k: 0..7 do
  rule "send"
    sent[c] < STEPS & !head[c].valid
  ==>
  var
    s: step_t;
  begin
    s := sent[c];
    head[c].valid := true;
    head[c].step := s;
    undefine request[c][s];
    request[c][s].issued := false;
    request[c][s].returned := true;
    request[c][s].failed := false;
    switch k
    case 0: request[c][s].op := NOP;
    case 1, 2: request[c][s].op := READ;
    case 3, 4: request[c][s].op := WRITE;
    case 5, 6: request[c][s].op := PARTIAL;
    else request[c][s].op := ERROR_READ;
    end;
    if k >= 1 & k <= 6 then
      request[c][s].word := (k + 1) % 2;
    end;
    if request[c][s].op = READ | request[c][s].op = ERROR_READ then
      request[c][s].returned := false;
    end;
    sent[c] := s + 1;
  end;
end;

-- ISSUE

rule "issue"
  exists c: cluster_t do order_ready(c) & resources_ok(c) end
==>
var
  candidate_ok: array [cluster_t] of boolean;
  grant: array [cluster_t] of boolean;
  granted: grant_count_t;
  first_step: step_t;
  b: bank_t;
  n: lcount_t;
  s: step_t;
  e: entry_t;
begin
  for c: cluster_t do
    candidate_ok[c] := order_ready(c) & resources_ok(c);
    grant[c] := false;
  end;
  if mode = ORDERED then
    for position := 0 to CLUSTERS - 1 do
      for c: cluster_t do
        if rank[c] = position & candidate_ok[c] then
          grant[c] := true;
          for other: cluster_t do
            if rank[other] >= scoreboard.count & rank[other] < position & !grant[other] then
              grant[c] := false;
            end;
          end;
        end;
      end;
    end;
  else
    for c: cluster_t do
      grant[c] := candidate_ok[c];
    end;
  end;

  -- lanes in rank order
  granted := 0;
  for position := 0 to CLUSTERS - 1 do
    for c: cluster_t do
      if rank[c] = position & grant[c] then
        granted := granted + 1;
        first_step := head[c].step;
        s := head[c].step;
        request[c][s].issued := true;
        if has_lane(c) then
          undefine e;
          e.kind := kind_of(request[c][s].op);
          b := lane_bank(c);
          if e.kind != K_ERROR then
            e.row := row_of(request[c][s].word);
          end;
          if is_write(e.kind) then
            e.data.lo := tag_of(c, s);
            e.data.hi := tag_of(c, s);
          end;
          e.port := c;
          e.step := s;
          assert queue_credits[b] > 0 "queue credit underflow";
          queue_credits[b] := queue_credits[b] - 1;
          lane[b][lane_count[b]] := e;
          lane_count[b] := lane_count[b] + 1;
          if is_read(e.kind) then
            assert return_credits[b] > 0 "return credit underflow";
            return_credits[b] := return_credits[b] - 1;
            n := step_list_count[c];
            if n != 0 & step_list[c][n - 1].step = s then
              step_list[c][n - 1].count := step_list[c][n - 1].count + 1;
            else
              assert n < STEP_LIST_DEPTH "step list overflow";
              step_list[c][n].step := s;
              step_list[c][n].count := 1;
              step_list_count[c] := n + 1;
            end;
          end;
        end;
        undefine head[c];
        head[c].valid := false;
      end;
    end;
  end;

  -- scoreboard
  if granted != 0 then
    if scoreboard.count = 0 then
      scoreboard.step := first_step;
    end;
    if scoreboard.count + granted >= CLUSTERS then
      undefine scoreboard;
      scoreboard.count := 0;
    else
      scoreboard.count := scoreboard.count + granted;
    end;
  end;
end;

-- BANKS

ruleset b: bank_t do
  rule "enqueue"
    lane_count[b] != 0
  ==>
  begin
    assert queue_count[b] < QUEUE_DEPTH "lane arrives at a full queue";
    queue[b][queue_count[b]] := lane[b][0];
    queue_count[b] := queue_count[b] + 1;
    for i := 0 to QUEUE_DEPTH - 2 do
      lane[b][i] := lane[b][i + 1];
    end;
    undefine lane[b][QUEUE_DEPTH - 1];
    lane_count[b] := lane_count[b] - 1;
  end;

  rule "select"
    queue_count[b] != 0 & (rmw_count[b] = 0 | slot_open[b]) & select(b) != QUEUE_DEPTH
  ==>
  var
    i: qindex_t;
    j: qcount_t;
    e: entry_t;
    result: result_t;
    held: 0..RETBUF_DEPTH * CLUSTERS;
  begin
    i := select(b);
    e := queue[b][i];
    if rmw_count[b] != 0 then
      slot_open[b] := false;
    end;

    switch e.kind
    case K_WRITE:
      memory[b][e.row] := e.data;
    case K_PARTIAL:
      e.data.hi := memory[b][e.row].hi;
      rmw[b][rmw_count[b]] := e;
      if rmw_count[b] = 0 then
        slot_open[b] := true;
      end;
      rmw_count[b] := rmw_count[b] + 1;
    else
      undefine result;
      result.port := e.port;
      result.step := e.step;
      if e.kind = K_ERROR then
        result.failed := true;
        result.data.lo := 0;
        result.data.hi := 0;
      else
        result.failed := false;
        j := youngest_older_write(b, i);
        if j != QUEUE_DEPTH then
          result.data := queue[b][j].data;
        else
          result.data := memory[b][e.row];
        end;
      end;
      held := 0;
      for p: cluster_t do
        held := held + retbuf_count[b][p];
      end;
      assert held < RETBUF_DEPTH "result arrives at a full return buffer";
      retbuf[b][e.port][retbuf_count[b][e.port]] := result;
      retbuf_count[b][e.port] := retbuf_count[b][e.port] + 1;
    end;

    for k: qindex_t do
      if k >= i & k < QUEUE_DEPTH - 1 then
        queue[b][k] := queue[b][k + 1];
      end;
    end;
    undefine queue[b][QUEUE_DEPTH - 1];
    queue_count[b] := queue_count[b] - 1;
    queue_credit_messages[b] := queue_credit_messages[b] + 1;
  end;

  rule "write back"
    rmw_count[b] != 0
  ==>
  begin
    memory[b][rmw[b][0].row] := rmw[b][0].data;
    rmw[b][0] := rmw[b][1];
    undefine rmw[b][1];
    rmw_count[b] := rmw_count[b] - 1;
    slot_open[b] := false;
  end;

  rule "queue credit"
    queue_credit_messages[b] != 0
  ==>
  begin
    assert queue_credits[b] < QUEUE_DEPTH "queue credit beyond the depth";
    queue_credits[b] := queue_credits[b] + 1;
    queue_credit_messages[b] := queue_credit_messages[b] - 1;
  end;

  rule "return credit"
    return_credit_messages[b] != 0
  ==>
  begin
    assert return_credits[b] < RETBUF_DEPTH "return credit beyond the depth";
    return_credits[b] := return_credits[b] + 1;
    return_credit_messages[b] := return_credit_messages[b] - 1;
  end;
end;

-- RETURNS

ruleset p: cluster_t; b: bank_t do
  rule "take"
    retbuf_count[b][p] != 0 & step_list_count[p] != 0
    & retbuf[b][p][0].step = step_list[p][0].step
  ==>
  var
    r: result_t;
  begin
    r := retbuf[b][p][0];
    for i := 0 to RETBUF_DEPTH - 2 do
      retbuf[b][p][i] := retbuf[b][p][i + 1];
    end;
    undefine retbuf[b][p][RETBUF_DEPTH - 1];
    retbuf_count[b][p] := retbuf_count[b][p] - 1;
    return_credit_messages[b] := return_credit_messages[b] + 1;

    assert request[p][r.step].issued & !request[p][r.step].returned "read delivered that was not expected";
    for earlier: step_t do
      if earlier < r.step then
        if request[p][earlier].op = READ | request[p][earlier].op = ERROR_READ then
          assert request[p][earlier].returned "read of a later step delivered first";
        end;
      end;
    end;
    request[p][r.step].returned := true;
    request[p][r.step].value := r.data;
    request[p][r.step].failed := r.failed;

    step_list[p][0].count := step_list[p][0].count - 1;
    if step_list[p][0].count = 0 then
      for i := 0 to STEP_LIST_DEPTH - 2 do
        step_list[p][i] := step_list[p][i + 1];
      end;
      undefine step_list[p][STEP_LIST_DEPTH - 1];
      step_list_count[p] := step_list_count[p] - 1;
    end;
  end;
end;

rule "next round"
  idle()
==>
begin
  reset();
end;

-- INVARIANTS

invariant "ordered and don't-care reads return an allowed value"
  forall c: cluster_t do forall s: step_t do
    (s < sent[c] & request[c][s].returned & (request[c][s].op = READ | request[c][s].op = ERROR_READ) & known_through(s))
      -> read_ok(c, s)
  end end;

invariant "writes take effect in rank order"
  idle() -> forall w: word_t do word_ok(w) end;

invariant "queue credits are conserved"
  forall b: bank_t do
    queue_credits[b] + queue_held(b) = QUEUE_DEPTH
  end;

invariant "return credits are conserved"
  forall b: bank_t do
    return_credits[b] + return_held(b) = RETBUF_DEPTH
  end;

invariant "an order-ready head exists when every waiting cluster has its head"
  ((exists c: cluster_t do head[c].valid end)
    & (forall c: cluster_t do head[c].valid | sent[c] = STEPS end))
    -> exists c: cluster_t do order_ready(c) end;
