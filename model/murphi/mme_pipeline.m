const
  CLUSTERS: 2;
  BANKS: 2;
  STEPS: 2;
  WORDS: 2;
  QUEUE_DEPTH: 4;
  RETBUF_DEPTH: 2;
  STEP_LIST_DEPTH: 2;
  TAGS: 4;                              -- one write tag per (step, cluster)
  ORDERS: 4;                            -- 2^STEPS rank orders in DONT_CARE
  CANDIDATES: 4;                        -- QUEUE_DEPTH, at least CLUSTERS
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
  ccount_t: 0..CANDIDATES;
  cindex_t: 0..CANDIDATES-1;
  rcount_t: 0..RETBUF_DEPTH;
  lcount_t: 0..STEP_LIST_DEPTH;
  lindex_t: 0..STEP_LIST_DEPTH-1;

  mode_t: enum { ORDERED, DONT_CARE };
  op_t: enum { NOP, READ, WRITE, PARTIAL };
  kind_t: enum { K_READ, K_WRITE, K_PARTIAL, K_WRITE_BACK };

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
  end;

  scoreboard_t: record
    count: count_t;
    step: step_t;                       -- held while count != 0
  end;

  stage_t: record
    valid: boolean;
    step: step_t;
    copy: scoreboard_t;                 -- scoreboard read one stage early
  end;

  entry_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    data: data_t;
    port: cluster_t;
    step: step_t;
    forward: boolean;
    forward_data: data_t;
  end;

  result_t: record
    valid: boolean;
    port: cluster_t;
    step: step_t;
    data: data_t;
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
  head: array [cluster_t] of stage_t;
  lane: array [cluster_t] of entry_t;
  bank_in: array [bank_t] of array [cluster_t] of entry_t;

  queue: array [bank_t] of array [qindex_t] of entry_t;
  queue_count: array [bank_t] of qcount_t;
  credit_pulse: array [bank_t] of boolean;
  queue_credits: array [bank_t] of qcount_t;

  sram_in: array [bank_t] of entry_t;
  sram_stage: array [bank_t] of entry_t;
  sram_out: array [bank_t] of data_t;
  memory: array [bank_t] of array [row_t] of data_t;
  read_reg: array [bank_t] of result_t;

  retbuf: array [bank_t] of array [cluster_t] of array [0..RETBUF_DEPTH-1] of result_t;
  retbuf_count: array [bank_t] of array [cluster_t] of rcount_t;
  return_credits: array [bank_t] of rcount_t;
  take_reg: array [bank_t] of grant_count_t;

  step_list: array [cluster_t] of array [lindex_t] of step_entry_t;
  step_list_count: array [cluster_t] of lcount_t;
  return_lane: array [cluster_t] of result_t;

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
  else error "no lane for a NOP";
  end;
end;

function is_read(kind: kind_t): boolean;
begin
  return kind = K_READ;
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
var
  want: data_t;
begin
  for swap := 0 to orders() - 1 do
    want := value_before(request[cluster][step].word, cluster, step, swap, false);
    if want = request[cluster][step].value then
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
  return bank_of(request[c][head[c].step].word);
end;

function order_ready(c: cluster_t): boolean;
var
  r: count_t;
  held: boolean;
begin
  if !head[c].valid then
    return false;
  end;
  if mode = DONT_CARE then
    return head[c].copy.count = 0 | head[c].step = head[c].copy.step;
  end;
  for below := head[c].copy.count to CLUSTERS - 1 do
    if below < rank[c] then
      r := below;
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
  return head[c].copy.count <= rank[c];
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
    if other < c & order_ready(other) & has_lane(other) then
      if lane_bank(other) = b then
        queue_ahead := queue_ahead + 1;
        if is_read(kind_of(request[other][head[other].step].op)) then
          return_ahead := return_ahead + 1;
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
    if n = STEP_LIST_DEPTH & step_list[c][n - 1].step != head[c].step then
      return false;
    end;
  end;
  return true;
end;

-- BANK SELECTION

-- Youngest write older than candidate i to the same row, CANDIDATES for none.
function youngest_older_write(candidate: array [cindex_t] of entry_t; i: cindex_t): ccount_t;
var
  found: ccount_t;
begin
  found := CANDIDATES;
  for j: cindex_t do
    if j < i then
      if is_write(candidate[j].kind) then
        if candidate[j].row = candidate[i].row then
          found := j;
        end;
      end;
    end;
  end;
  return found;
end;

function older_write_blocks(candidate: array [cindex_t] of entry_t; i: cindex_t): boolean;
var
  j: ccount_t;
begin
  j := youngest_older_write(candidate, i);
  return j != CANDIDATES & candidate[j].kind = K_PARTIAL;
end;

function older_full_write(candidate: array [cindex_t] of entry_t; i: cindex_t): ccount_t;
var
  j: ccount_t;
begin
  j := youngest_older_write(candidate, i);
  if j != CANDIDATES then
    if candidate[j].kind = K_WRITE then
      return j;
    end;
  end;
  return CANDIDATES;
end;

-- Index of the selected candidate, CANDIDATES for none.
function select(candidate: array [cindex_t] of entry_t; n: ccount_t; rmw: entry_t): ccount_t;
var
  oldest_read: ccount_t;
  oldest_write: ccount_t;
  in_rmw: boolean;
begin
  oldest_read := CANDIDATES;
  oldest_write := CANDIDATES;
  for i: cindex_t do
    if i < n then
      if oldest_read = CANDIDATES & is_read(candidate[i].kind) then
        oldest_read := i;
      end;
      if oldest_write = CANDIDATES & is_write(candidate[i].kind) then
        oldest_write := i;
      end;
    end;
  end;
  in_rmw := rmw.valid & rmw.kind = K_PARTIAL;

  if oldest_read != CANDIDATES then
    if !older_write_blocks(candidate, oldest_read) & !(in_rmw & candidate[oldest_read].row = rmw.row) then
      return oldest_read;
    end;
  end;

  if oldest_write != CANDIDATES then
    if in_rmw & candidate[oldest_write].row = rmw.row then
      return CANDIDATES;
    end;
    if WRITE_WAITS_FOR_OLDER_READ & oldest_read != CANDIDATES & oldest_read < oldest_write then
      return CANDIDATES;
    end;
    return oldest_write;
  end;
  return CANDIDATES;
end;

-- STATE

function idle(): boolean;
begin
  for c: cluster_t do
    if sent[c] != STEPS | head[c].valid | lane[c].valid | return_lane[c].valid then
      return false;
    end;
    if step_list_count[c] != 0 then
      return false;
    end;
  end;
  for b: bank_t do
    if queue_count[b] != 0 | sram_in[b].valid | sram_stage[b].valid | read_reg[b].valid then
      return false;
    end;
    for c: cluster_t do
      if bank_in[b][c].valid | retbuf_count[b][c] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function queue_held(b: bank_t): 0..QUEUE_DEPTH * 2;
var
  n: 0..QUEUE_DEPTH * 2;
begin
  n := queue_count[b];
  if credit_pulse[b] then
    n := n + 1;
  end;
  for c: cluster_t do
    if lane[c].valid then
      if lane[c].bank = b then
        n := n + 1;
      end;
    end;
    if bank_in[b][c].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function return_held(b: bank_t): 0..RETBUF_DEPTH * 4;
var
  n: 0..RETBUF_DEPTH * 4;
begin
  n := take_reg[b];
  for c: cluster_t do
    n := n + retbuf_count[b][c];
    if lane[c].valid then
      if lane[c].bank = b & is_read(lane[c].kind) then
        n := n + 1;
      end;
    end;
    if bank_in[b][c].valid then
      if is_read(bank_in[b][c].kind) then
        n := n + 1;
      end;
    end;
  end;
  for i: qindex_t do
    if i < queue_count[b] then
      if is_read(queue[b][i].kind) then
        n := n + 1;
      end;
    end;
  end;
  if sram_in[b].valid then
    if is_read(sram_in[b].kind) then
      n := n + 1;
    end;
  end;
  if sram_stage[b].valid then
    if is_read(sram_stage[b].kind) then
      n := n + 1;
    end;
  end;
  if read_reg[b].valid then
    n := n + 1;
  end;
  return n;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure reset();
begin
  undefine request;
  undefine scoreboard;
  undefine step_list;
  undefine queue;
  undefine retbuf;
  undefine sram_out;
  scoreboard.count := 0;
  for c: cluster_t do
    sent[c] := 0;
    undefine head[c];
    head[c].valid := false;
    clear_entry(lane[c]);
    clear_result(return_lane[c]);
    step_list_count[c] := 0;
  end;
  for b: bank_t do
    for c: cluster_t do
      clear_entry(bank_in[b][c]);
      retbuf_count[b][c] := 0;
    end;
    queue_count[b] := 0;
    credit_pulse[b] := false;
    queue_credits[b] := QUEUE_DEPTH;
    clear_entry(sram_in[b]);
    clear_entry(sram_stage[b]);
    clear_result(read_reg[b]);
    return_credits[b] := RETBUF_DEPTH;
    take_reg[b] := 0;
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

-- CLOCK EDGE

-- Input per cluster: 0 idle, 1 NOP, 2..3 READ, 4..5 WRITE, 6..7 partial WRITE of word
-- (input % 2).
ruleset in0: 0..7; in1: 0..7 do
  rule "clock"
    !idle()
    & (in0 = 0 | (sent[0] < STEPS & (!head[0].valid | order_ready(0))))
    & (in1 = 0 | (sent[1] < STEPS & (!head[1].valid | order_ready(1))))
  ==>
  var
    input: array [cluster_t] of 0..7;
    ready: array [cluster_t] of boolean;
    candidate_ok: array [cluster_t] of boolean;
    grant: array [cluster_t] of boolean;
    granted: grant_count_t;
    first_step: step_t;
    next_board: scoreboard_t;
    new_lane: array [cluster_t] of entry_t;
    current: array [cluster_t] of step_t;
    has_current: array [cluster_t] of boolean;
    take: array [cluster_t] of boolean;
    take_bank: array [cluster_t] of bank_t;
    candidate: array [cindex_t] of entry_t;
    n: ccount_t;
    chosen: ccount_t;
    source: ccount_t;
    entering: array [cluster_t] of entry_t;
    selected: array [bank_t] of entry_t;
    write_back: array [bank_t] of entry_t;
    new_read: array [bank_t] of result_t;
    takes: array [bank_t] of grant_count_t;
    o: count_t;
    e: entry_t;
    r: result_t;
    s: step_t;
    count: 0..CANDIDATES + CLUSTERS;
    delivered: array [cluster_t] of boolean;
  begin
    input[0] := in0;
    input[1] := in1;

    -- issue: order check, resources, runs
    for c: cluster_t do
      ready[c] := order_ready(c);
      candidate_ok[c] := ready[c] & resources_ok(c);
      grant[c] := false;
    end;
    if mode = ORDERED then
      for position := 0 to CLUSTERS - 1 do
        for c: cluster_t do
          if rank[c] = position & candidate_ok[c] then
            grant[c] := true;
            for other: cluster_t do
              if rank[other] >= head[c].copy.count & rank[other] < position & !grant[other] then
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

    -- scoreboard update
    granted := 0;
    for c: cluster_t do
      if grant[c] then
        granted := granted + 1;
        first_step := head[c].step;
      end;
    end;
    next_board := scoreboard;
    if granted != 0 then
      if scoreboard.count = 0 then
        next_board.step := first_step;
      end;
      if scoreboard.count + granted >= CLUSTERS then
        next_board.count := 0;
        undefine next_board.step;
      else
        next_board.count := scoreboard.count + granted;
      end;
    end;

    -- lanes, enqueue order by rank
    for c: cluster_t do
      clear_entry(new_lane[c]);
      if grant[c] & has_lane(c) then
        new_lane[c].valid := true;
        new_lane[c].kind := kind_of(request[c][head[c].step].op);
        new_lane[c].bank := lane_bank(c);
        new_lane[c].row := row_of(request[c][head[c].step].word);
        if is_write(new_lane[c].kind) then
          new_lane[c].data.lo := tag_of(c, head[c].step);
          new_lane[c].data.hi := tag_of(c, head[c].step);
        end;
        new_lane[c].port := c;
        new_lane[c].step := head[c].step;
        new_lane[c].forward := false;
      end;
    end;

    -- return columns: one column, bank 0 north and bank 1 south
    for p: cluster_t do
      has_current[p] := false;
      if step_list_count[p] != 0 then
        if return_lane[p].valid & step_list[p][0].count = 1 then
          if step_list_count[p] > 1 then
            has_current[p] := true;
            current[p] := step_list[p][1].step;
          end;
        else
          has_current[p] := true;
          current[p] := step_list[p][0].step;
        end;
      end;
      take[p] := false;
      if has_current[p] then
        for b: bank_t do
          if !take[p] & retbuf_count[b][p] != 0 then
            if retbuf[b][p][0].step = current[p] then
              take[p] := true;
              take_bank[p] := b;
            end;
          end;
        end;
      end;
    end;

    -- bank selection and read-modify-write
    for b: bank_t do
      clear_entry(selected[b]);
      clear_entry(write_back[b]);

      undefine entering;
      for c: cluster_t do
        entering[c].valid := false;
      end;
      for c: cluster_t do
        if bank_in[b][c].valid then
          o := 0;
          for other: cluster_t do
            if bank_in[b][other].valid & rank[other] < rank[c] then
              o := o + 1;
            end;
          end;
          entering[o] := bank_in[b][c];
        end;
      end;

      undefine candidate;
      n := 0;
      if queue_count[b] != 0 then
        for i: qindex_t do
          if i < queue_count[b] then
            candidate[n] := queue[b][i];
            n := n + 1;
          end;
        end;
      else
        for c: cluster_t do
          if entering[c].valid then
            candidate[n] := entering[c];
            n := n + 1;
          end;
        end;
      end;

      chosen := CANDIDATES;
      if sram_stage[b].valid & sram_stage[b].kind = K_PARTIAL then
        write_back[b] := sram_stage[b];
        write_back[b].kind := K_WRITE_BACK;
        write_back[b].data.hi := sram_out[b].hi;
        write_back[b].forward := false;
        undefine write_back[b].forward_data;
      elsif n != 0 then
        chosen := select(candidate, n, sram_in[b]);
      end;
      if chosen != CANDIDATES then
        selected[b] := candidate[chosen];
        if selected[b].kind = K_READ then
          source := older_full_write(candidate, chosen);
          if source != CANDIDATES then
            selected[b].forward := true;
            selected[b].forward_data := candidate[source].data;
          end;
        end;
      end;

      -- queue contents
      if queue_count[b] != 0 then
        count := 0;
        for i: qindex_t do
          if i < queue_count[b] & i != chosen then
            e := queue[b][i];
            undefine queue[b][count];
            queue[b][count] := e;
            count := count + 1;
          end;
        end;
      else
        count := 0;
      end;
      for c: cluster_t do
        if entering[c].valid & !(queue_count[b] = 0 & chosen = c) then
          assert count < QUEUE_DEPTH "queue overflow";
          queue[b][count] := entering[c];
          count := count + 1;
        end;
      end;
      for i: qindex_t do
        if i >= count then
          undefine queue[b][i];
        end;
      end;
      queue_count[b] := count;

      -- read data after the forward and merge multiplexer
      clear_result(new_read[b]);
      if sram_stage[b].valid & is_read(sram_stage[b].kind) then
        new_read[b].valid := true;
        new_read[b].port := sram_stage[b].port;
        new_read[b].step := sram_stage[b].step;
        if sram_stage[b].forward then
          new_read[b].data := sram_stage[b].forward_data;
        else
          new_read[b].data := sram_out[b];
        end;
      end;
    end;

    -- DELIVERY AT THE WEST HEAD
    for p: cluster_t do
      if return_lane[p].valid then
        r := return_lane[p];
        assert !request[p][r.step].returned "read delivered twice";
        assert request[p][r.step].issued "read delivered before issue";
        for earlier: step_t do
          if earlier < r.step & request[p][earlier].op = READ then
            assert request[p][earlier].returned "read of a later step delivered first";
          end;
        end;
        assert step_list[p][0].step = r.step "delivered read is not of the current step";
        request[p][r.step].returned := true;
        request[p][r.step].value := r.data;
      end;
    end;

    -- return credits and buffers
    for b: bank_t do
      return_credits[b] := return_credits[b] + take_reg[b];
      takes[b] := 0;
    end;
    for p: cluster_t do
      delivered[p] := return_lane[p].valid;
      clear_result(return_lane[p]);
    end;
    for p: cluster_t do
      if take[p] then
        return_lane[p] := retbuf[take_bank[p]][p][0];
        takes[take_bank[p]] := takes[take_bank[p]] + 1;
        for i := 0 to RETBUF_DEPTH - 2 do
          retbuf[take_bank[p]][p][i] := retbuf[take_bank[p]][p][i + 1];
        end;
        undefine retbuf[take_bank[p]][p][RETBUF_DEPTH - 1];
        retbuf_count[take_bank[p]][p] := retbuf_count[take_bank[p]][p] - 1;
      end;
    end;
    for b: bank_t do
      take_reg[b] := takes[b];
      if read_reg[b].valid then
        count := 0;
        for p: cluster_t do
          count := count + retbuf_count[b][p];
        end;
        assert count < RETBUF_DEPTH "return buffer overflow";
        retbuf[b][read_reg[b].port][retbuf_count[b][read_reg[b].port]] := read_reg[b];
        retbuf_count[b][read_reg[b].port] := retbuf_count[b][read_reg[b].port] + 1;
      end;
      read_reg[b] := new_read[b];
    end;

    -- SRAM access
    for b: bank_t do
      undefine sram_out[b];
      if sram_in[b].valid then
        if sram_in[b].kind = K_WRITE | sram_in[b].kind = K_WRITE_BACK then
          memory[b][sram_in[b].row] := sram_in[b].data;
        elsif sram_in[b].kind = K_READ | sram_in[b].kind = K_PARTIAL then
          sram_out[b] := memory[b][sram_in[b].row];
        end;
      end;
      if sram_in[b].valid & sram_in[b].kind != K_WRITE_BACK then
        sram_stage[b] := sram_in[b];
      else
        clear_entry(sram_stage[b]);
      end;
      if write_back[b].valid then
        sram_in[b] := write_back[b];
      else
        sram_in[b] := selected[b];
      end;

      -- queue credits
      if credit_pulse[b] then
        queue_credits[b] := queue_credits[b] + 1;
      end;
      credit_pulse[b] := selected[b].valid;
    end;

    -- lanes into the banks
    for b: bank_t do
      for c: cluster_t do
        if lane[c].valid & lane[c].bank = b then
          bank_in[b][c] := lane[c];
        else
          clear_entry(bank_in[b][c]);
        end;
      end;
    end;
    for c: cluster_t do
      lane[c] := new_lane[c];
      if new_lane[c].valid then
        assert queue_credits[new_lane[c].bank] > 0 "queue credit underflow";
        queue_credits[new_lane[c].bank] := queue_credits[new_lane[c].bank] - 1;
        if is_read(new_lane[c].kind) then
          assert return_credits[new_lane[c].bank] > 0 "return credit underflow";
          return_credits[new_lane[c].bank] := return_credits[new_lane[c].bank] - 1;
        end;
      end;
    end;

    -- step lists
    for p: cluster_t do
      if delivered[p] then
        step_list[p][0].count := step_list[p][0].count - 1;
      end;
      if grant[p] & has_lane(p) & is_read(kind_of(request[p][head[p].step].op)) then
        s := head[p].step;
        if step_list_count[p] != 0 & step_list[p][step_list_count[p] - 1].step = s then
          step_list[p][step_list_count[p] - 1].count := step_list[p][step_list_count[p] - 1].count + 1;
        else
          assert step_list_count[p] < STEP_LIST_DEPTH "step list overflow";
          step_list[p][step_list_count[p]].step := s;
          step_list[p][step_list_count[p]].count := 1;
          step_list_count[p] := step_list_count[p] + 1;
        end;
      end;

      -- a read granted into an emptied tail entry keeps the entry
      if step_list_count[p] != 0 & step_list[p][0].count = 0 then
        for i := 0 to STEP_LIST_DEPTH - 2 do
          step_list[p][i] := step_list[p][i + 1];
        end;
        undefine step_list[p][STEP_LIST_DEPTH - 1];
        step_list_count[p] := step_list_count[p] - 1;
      end;
    end;

    -- heads, loaded behind a grant with this edge's scoreboard bypassed
    scoreboard := next_board;
    for c: cluster_t do
      if grant[c] then
        request[c][head[c].step].issued := true;
        undefine head[c];
        head[c].valid := false;
      end;
      if head[c].valid then
        head[c].copy := next_board;
      elsif input[c] != 0 & sent[c] < STEPS then
        s := sent[c];
        head[c].valid := true;
        head[c].step := s;
        head[c].copy := next_board;
        request[c][s].issued := false;
        request[c][s].returned := true;
        undefine request[c][s].value;
        switch input[c]
        case 1: request[c][s].op := NOP;
        case 2, 3: request[c][s].op := READ;
        case 4, 5: request[c][s].op := WRITE;
        else request[c][s].op := PARTIAL;
        end;
        if input[c] >= 2 then
          request[c][s].word := input[c] % 2;
        end;
        if request[c][s].op = READ then
          request[c][s].returned := false;
        end;
        sent[c] := s + 1;
      end;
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
    (s < sent[c] & request[c][s].returned & request[c][s].op = READ & known_through(s))
      -> read_ok(c, s)
  end end;

invariant "writes take effect in rank order"
  idle() -> forall w: word_t do word_ok(w) end;

invariant "head copies of the scoreboard are current"
  forall c: cluster_t do
    head[c].valid -> head[c].copy = scoreboard
  end;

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
