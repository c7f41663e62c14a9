// One-cycle issue loop of the four request ports.
module mme_issue
  import mme_pkg::*;
#(
  parameter int QUEUE_DEPTH = mme_pkg::BANK_QUEUE_DEPTH,
  parameter int RANKS = 1 << RANK_W
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // ISSUE HEADS
  input  logic [PORTS-1:0]                   head_valid,
  input  logic [PORTS-1:0][STEP_W-1:0]       head_step,
  input  logic [PORTS-1:0][MEM_W-1:0]        head_mem,
  input  logic [PORTS-1:0][MPORT_W-1:0]      head_mport,
  input  logic [PORTS-1:0][RANK_W-1:0]       head_rank,
  input  logic [PORTS-1:0][RANKS-1:0]        head_rank_onehot,
  input  logic [PORTS-1:0]                   head_ranked,
  input  logic [PORTS-1:0]                   head_mode,
  input  logic [PORTS-1:0][MPORT_W-1:0]      head_nports_m1,
  input  logic [PORTS-1:0][BANK_W-1:0]       head_bank,
  input  logic [PORTS-1:0]                   head_uses_queue,
  input  logic [PORTS-1:0]                   head_uses_return,
  input  logic [PORTS-1:0][KIND_W-1:0]       head_kind,
  input  logic [PORTS-1:0][ROW_W-1:0]        head_row,
  input  logic [PORTS-1:0][DATA_W-1:0]       head_wdata,
  input  logic [PORTS-1:0][BE_W-1:0]         head_be,
  input  logic [PORTS-1:0][RANKS-1:0]        head_count,        // one-hot
  input  logic [PORTS-1:0][STEP_W-1:0]       head_sb_step,
  output logic [PORTS-1:0]                   grant,

  // SCOREBOARD
  input  logic [PORTS-1:0][MEM_W-1:0]        lookup_mem,
  output logic [PORTS-1:0][RANKS-1:0]        lookup_count,
  output logic [PORTS-1:0][STEP_W-1:0]       lookup_step,
  output logic [PORTS-1:0]                   update_valid,
  output logic [PORTS-1:0][MEM_W-1:0]        update_mem,
  output logic [PORTS-1:0][RANKS-1:0]        update_count,
  output logic [PORTS-1:0][STEP_W-1:0]       update_step,
  input  logic                               clear_valid,
  input  logic [MEM_W-1:0]                   clear_mem,

  // RESOURCES
  input  logic [PORTS-1:0]                   list_room,
  input  logic [BANKS-1:0]                   credit_queue,
  input  logic [BANKS-1:0][PORTS-1:0]        take,
  input  logic                               return_idle,  // checked by assertions only
  input  logic                               reset_pin_n,  // checked by assertions only

  // REQUEST LANES
  output logic [PORTS-1:0][BANKS-1:0]        lane_valid,
  output logic [PORTS-1:0][KIND_W-1:0]       lane_kind,
  output logic [PORTS-1:0][ROW_W-1:0]        lane_row,
  output logic [PORTS-1:0][DATA_W-1:0]       lane_wdata,
  output logic [PORTS-1:0][BE_W-1:0]         lane_be,
  output logic [PORTS-1:0][STEP_W-1:0]       lane_step,
  output logic [PORTS-1:0][MEM_W-1:0]        lane_mem,
  output logic [PORTS-1:0][MPORT_W-1:0]      lane_mport,
  output logic [PORTS-1:0][1:0]              lane_order
);

  localparam int CREDIT_W = 5;

  // The counters lag the grants by one cycle. The grants of the last cycle are held per bank (the
  // lane valid bits for the queues) and taken off at the start of this one, which keeps the count
  // out of the issue loop.
  logic [BANKS-1:0][CREDIT_W-1:0] queue_credit;
  logic [BANKS-1:0][CREDIT_W-1:0] return_credit;
  logic [BANKS-1:0][CREDIT_W:0]   queue_available;
  logic [BANKS-1:0][CREDIT_W:0]   return_available;

  // PAIR RELATIONS
  // Only registered head fields feed these, so they settle early in the cycle.
  logic [PORTS-1:0][PORTS-1:0] peer;       // other ranked head of the same memory
  logic [PORTS-1:0][PORTS-1:0] same_bank;

  always_comb begin
    for (int h = 0; h < PORTS; h++) begin
      for (int g = 0; g < PORTS; g++) begin
        peer[h][g] = (g != h) && head_valid[g] && head_ranked[g] && (head_mem[g] == head_mem[h]);
        same_bank[h][g] = (head_bank[g] == head_bank[h]);
      end
    end
  end

  // ORDER CHECK
  // In ORDERED mode a head is ready when every rank from the scoreboard count up to its own
  // is held by another head in this cycle. Peers share one scoreboard copy, so the distance
  // of each head from the count can be compared across heads directly.
  logic [PORTS-1:0][3:0] at;                // rank is count + d
  logic [PORTS-1:0][2:0] present;
  logic [PORTS-1:0]      ordered_ready;
  logic [PORTS-1:0]      free_ready;
  logic [PORTS-1:0]      candidate;

  always_comb begin
    for (int h = 0; h < PORTS; h++) begin
      for (int d = 0; d < 4; d++) begin
        at[h][d] = |(head_rank_onehot[h] & (head_count[h] << d));
      end
    end
    for (int h = 0; h < PORTS; h++) begin
      for (int d = 0; d < 3; d++) begin
        present[h][d] = 1'b0;
        for (int g = 0; g < PORTS; g++) begin
          present[h][d] = present[h][d] || (peer[h][g] && at[g][d]);
        end
      end
      ordered_ready[h] = at[h][0]
                      || (at[h][1] && present[h][0])
                      || (at[h][2] && present[h][0] && present[h][1])
                      || (at[h][3] && present[h][0] && present[h][1] && present[h][2]);
      free_ready[h] = head_count[h][0] || (head_step[h] == head_sb_step[h]);
    end
  end

  always_comb begin
    for (int h = 0; h < PORTS; h++) begin
      if (!head_ranked[h]) begin
        candidate[h] = head_valid[h];
      end else if (head_mode[h] == MODE_ORDERED) begin
        candidate[h] = head_valid[h] && ordered_ready[h];
      end else begin
        candidate[h] = head_valid[h] && free_ready[h];
      end
    end
  end

  // CREDIT CHECK
  // Every candidate of a lower cluster counts against the bank, granted or not.
  logic [PORTS-1:0][4:1] queue_enough;
  logic [PORTS-1:0][4:1] return_enough;
  logic [PORTS-1:0][1:0] queue_ahead;
  logic [PORTS-1:0][1:0] return_ahead;
  logic [PORTS-1:0]      queue_ok;
  logic [PORTS-1:0]      return_ok;
  logic [PORTS-1:0]      resource_ok;

  always_comb begin
    for (int h = 0; h < PORTS; h++) begin
      for (int n = 1; n <= 4; n++) begin
        queue_enough[h][n] = (queue_available[head_bank[h]] >= (CREDIT_W+1)'(n));
        return_enough[h][n] = (return_available[head_bank[h]] >= (CREDIT_W+1)'(n));
      end
    end
    for (int h = 0; h < PORTS; h++) begin
      queue_ahead[h] = '0;
      return_ahead[h] = '0;
      for (int g = 0; g < h; g++) begin
        queue_ahead[h] = queue_ahead[h] + 2'(candidate[g] && head_uses_queue[g] && same_bank[h][g]);
        return_ahead[h] = return_ahead[h] + 2'(candidate[g] && head_uses_return[g] && same_bank[h][g]);
      end
      queue_ok[h] = !head_uses_queue[h] || queue_enough[h][queue_ahead[h] + 3'd1];
      return_ok[h] = !head_uses_return[h] || (return_enough[h][return_ahead[h] + 3'd1] && list_room[h]);
      resource_ok[h] = queue_ok[h] && return_ok[h];
    end
  end

  // GRANT
  // An ORDERED head goes only with every head of its run below it.
  logic [PORTS-1:0]            run_ok;
  logic [PORTS-1:0][PORTS-1:0] below;       // head g is in the run below head h

  always_comb begin
    for (int h = 0; h < PORTS; h++) begin
      for (int g = 0; g < PORTS; g++) begin
        below[h][g] = (at[g][0] && (at[h][1] || at[h][2] || at[h][3]))
                   || (at[g][1] && (at[h][2] || at[h][3]))
                   || (at[g][2] && at[h][3]);
      end
    end
    for (int h = 0; h < PORTS; h++) begin
      run_ok[h] = 1'b1;
      for (int g = 0; g < PORTS; g++) begin
        if (peer[h][g] && (head_mode[h] == MODE_ORDERED) && below[h][g]) begin
          run_ok[h] = run_ok[h] && resource_ok[g];
        end
      end
      grant[h] = candidate[h] && resource_ok[h] && run_ok[h];
    end
  end

  // SCOREBOARD UPDATE
  // Every valid ranked head states the next count and step of its memory, granted or not. Heads of
  // one memory agree, so the bypass selects can be formed from registered fields alone.
  logic [PORTS-1:0][PORTS-1:0] granted_peer;
  logic [PORTS-1:0][2:0]       advance;
  logic [PORTS-1:0][4:0][RANKS-1:0] count_option;
  logic [PORTS-1:0][STEP_W-1:0] granted_step;

  // Every count that the grants can lead to is formed from registers, and the grants only select.
  always_comb begin
    for (int h = 0; h < PORTS; h++) begin
      for (int k = 0; k <= 4; k++) begin
        logic wrap;
        wrap = 1'b0;
        for (int i = 0; i < RANKS; i++) begin
          wrap = wrap || (head_count[h][i] && ((i + k) > int'(head_nports_m1[h])));
        end
        count_option[h][k] = wrap ? RANKS'(1) : (head_count[h] << k);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < PORTS; h++) begin
      advance[h] = '0;
      granted_step[h] = '0;
      for (int g = 0; g < PORTS; g++) begin
        granted_peer[h][g] = grant[g] && ((g == h) ? head_ranked[h] : peer[h][g]);
        advance[h] = advance[h] + 3'(granted_peer[h][g]);
        // Granted heads of one memory share a step when the count was zero, so OR picks it.
        granted_step[h] = granted_step[h] | (granted_peer[h][g] ? head_step[g] : '0);
      end
      update_valid[h] = head_valid[h] && head_ranked[h];
      update_mem[h] = head_mem[h];
      update_count[h] = count_option[h][advance[h]];
      update_step[h] = head_count[h][0] ? granted_step[h] : head_sb_step[h];
    end
  end

  // SCOREBOARD
  // The table is written one cycle after the grants. Lookups see the pending writes through a
  // bypass, and a descriptor write cancels a pending write to its memory.
  logic [MEMORIES-1:0][RANK_W-1:0] score_count;   // binary in the table, one-hot elsewhere
  logic [MEMORIES-1:0][STEP_W-1:0] score_step;
  logic [PORTS-1:0]                pending_valid;
  logic [PORTS-1:0][MEM_W-1:0]     pending_mem;
  logic [PORTS-1:0][RANKS-1:0]     pending_count;
  logic [PORTS-1:0][STEP_W-1:0]    pending_step;

  always_ff @(posedge clk) begin
    for (int h = 0; h < PORTS; h++) begin
      if (rst) begin
        pending_valid[h] <= 1'b0;
      end else begin
        pending_valid[h] <= update_valid[h] && !(clear_valid && (clear_mem == update_mem[h]));
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_mem <= update_mem;
    pending_count <= update_count;
    pending_step <= update_step;
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_score
    logic [PORTS-1:0]  hit;
    logic              clear_hit;
    logic              entry_enable;
    logic              entry_clk;
    logic [RANK_W-1:0] count_next;
    logic [STEP_W-1:0] step_next;
    logic [RANK_W-1:0] count_q;
    logic [STEP_W-1:0] step_q;

    always_comb begin
      count_next = '0;
      step_next = '0;
      for (int h = 0; h < PORTS; h++) begin
        hit[h] = pending_valid[h] && (pending_mem[h] == MEM_W'(m));
        if (hit[h]) begin
          count_next = '0;
          for (int i = 0; i < RANKS; i++) begin
            if (pending_count[h][i]) begin
              count_next = RANK_W'(i);
            end
          end
          step_next = pending_step[h];
        end
      end
    end

    assign clear_hit = clear_valid && (clear_mem == MEM_W'(m));
    assign entry_enable = (|hit) || clear_hit || rst;

    mme_clock_gate u_gate (
      .clk (clk),
      .enable (entry_enable),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst || clear_hit) begin
        count_q <= '0;
        step_q <= '0;
      end else begin
        count_q <= count_next;
        step_q <= step_next;
      end
    end

    assign score_count[m] = count_q;
    assign score_step[m] = step_q;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_lookup
    always_comb begin
      lookup_count[p] = RANKS'(1) << score_count[lookup_mem[p]];
      lookup_step[p] = score_step[lookup_mem[p]];
      for (int h = 0; h < PORTS; h++) begin
        if (pending_valid[h] && (pending_mem[h] == lookup_mem[p])) begin
          lookup_count[p] = pending_count[h];
          lookup_step[p] = pending_step[h];
        end
      end
    end
  end

  // QUEUE AND RETURN CREDITS
  logic [BANKS-1:0]             credit_queue_q;
  logic [BANKS-1:0][PORTS-1:0]  take_q;
  logic [BANKS-1:0][PORTS-1:0]  return_grant_q;
  logic [BANKS-1:0][2:0]        queue_used;
  logic [BANKS-1:0][2:0]        return_used;
  logic [BANKS-1:0][2:0]        return_freed;
  logic [BANKS-1:0][CREDIT_W:0] queue_credit_next;
  logic [BANKS-1:0][CREDIT_W:0] return_credit_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_used[b] = '0;
      return_used[b] = '0;
      return_freed[b] = '0;
      for (int h = 0; h < PORTS; h++) begin
        queue_used[b] = queue_used[b] + 3'(lane_valid[h][b]);
        return_used[b] = return_used[b] + 3'(return_grant_q[b][h]);
        return_freed[b] = return_freed[b] + 3'(take_q[b][h]);
      end
      queue_available[b] = {1'b0, queue_credit[b]} - (CREDIT_W+1)'(queue_used[b]);
      return_available[b] = {1'b0, return_credit[b]} - (CREDIT_W+1)'(return_used[b]);
      queue_credit_next[b] = queue_available[b] + (CREDIT_W+1)'(credit_queue_q[b]);
      return_credit_next[b] = return_available[b] + (CREDIT_W+1)'(return_freed[b]);
    end
  end

  // Credit pulses cross the spine, so they are registered on arrival before they count.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_queue_q <= '0;
      take_q <= '0;
      return_grant_q <= '0;
    end else begin
      credit_queue_q <= credit_queue;
      take_q <= take;
      for (int b = 0; b < BANKS; b++) begin
        for (int h = 0; h < PORTS; h++) begin
          return_grant_q[b][h] <= grant[h] && head_uses_return[h] && (head_bank[h] == BANK_W'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        queue_credit[b] <= CREDIT_W'(QUEUE_DEPTH);
        return_credit[b] <= CREDIT_W'(RETBUF_DEPTH);
      end else begin
        queue_credit[b] <= queue_credit_next[b][CREDIT_W-1:0];
        return_credit[b] <= return_credit_next[b][CREDIT_W-1:0];
      end
    end
  end

  // LANE ORDER
  // Key (memory, rank, lane); idle heads use memory and rank zero to keep the order defined.
  logic [PORTS-1:0][MEM_W+RANK_W-1:0] order_key;
  logic [PORTS-1:0][1:0]              order_next;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      order_key[k] = head_valid[k] ? {head_mem[k], head_rank[k]} : '0;
    end
    for (int k = 0; k < PORTS; k++) begin
      order_next[k] = '0;
      for (int j = 0; j < PORTS; j++) begin
        if ((order_key[j] < order_key[k]) || ((order_key[j] == order_key[k]) && (j < k))) begin
          order_next[k] = order_next[k] + 2'd1;
        end
      end
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (rst) begin
          lane_valid[k][b] <= 1'b0;
        end else begin
          lane_valid[k][b] <= grant[k] && head_uses_queue[k] && (head_bank[k] == BANK_W'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_kind <= head_kind;
    lane_row <= head_row;
    lane_wdata <= head_wdata;
    lane_be <= head_be;
    lane_step <= head_step;
    lane_mem <= head_mem;
    lane_mport <= head_mport;
    lane_order <= order_next;
  end

  // ASSERTIONS
  // The checks are off while the reset pin is low and until the synchronous reset has been released, so a
  // four-state or random start that is reset from its first edge passes.
  logic return_full;

  always_comb begin
    return_full = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      return_full = return_full && (return_credit[b] == CREDIT_W'(RETBUF_DEPTH));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    queue_credit_range: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst !== 1'b0)
      !queue_available[b][CREDIT_W] && (queue_credit_next[b] <= (CREDIT_W+1)'(QUEUE_DEPTH)));
    return_credit_range: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst !== 1'b0)
      !return_available[b][CREDIT_W] && (return_credit_next[b] <= (CREDIT_W+1)'(RETBUF_DEPTH)));
  end

  // Takes are counted two cycles after they happen, and the step list drops its last entry one
  // cycle after the read reaches the port, so three idle cycles leave every return credit home.
  return_credit_home: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst !== 1'b0)
    (return_idle && $past(return_idle) && $past(return_idle, 2)) |-> return_full);

  grant_needs_head: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst !== 1'b0)
    (grant & ~head_valid) == '0);

endmodule
