// Return path from the bank offers to the return ports.
module mme_return
  import mme_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

  // STEP LIST PUSH AT ISSUE
  input  logic [PORTS-1:0]                          push,
  input  logic [PORTS-1:0][STEP_W-1:0]              head_step,
  output logic [PORTS-1:0]                          list_room,
  output logic                                      idle,

  // BANK OFFERS
  input  logic [BANKS-1:0][PORTS-1:0]               offer_valid,
  input  logic [BANKS-1:0][PORTS-1:0][STEP_W-1:0]   offer_step,
  input  logic [BANKS-1:0][PORTS-1:0][DATA_W-1:0]   offer_data,
  input  logic [BANKS-1:0][PORTS-1:0][MEM_W-1:0]    offer_mem,
  input  logic [BANKS-1:0][PORTS-1:0][MPORT_W-1:0]  offer_mport,
  input  logic [BANKS-1:0][PORTS-1:0][STATUS_W-1:0] offer_status,
  output logic [BANKS-1:0][PORTS-1:0]               take,

  // RETURN PORTS
  output logic [PORTS-1:0]                          ret_valid,
  output logic [PORTS-1:0][DATA_W-1:0]              ret_data,
  output logic [PORTS-1:0][MEM_W-1:0]               ret_mem,
  output logic [PORTS-1:0][MPORT_W-1:0]             ret_port,
  output logic [PORTS-1:0][STATUS_W-1:0]            ret_status
);

  localparam int COLUMNS = BANKS / 2;
  localparam int COUNT_W = 8;

  typedef struct packed {
    logic [DATA_W-1:0]   data;
    logic [MEM_W-1:0]    mem;
    logic [MPORT_W-1:0]  mport;
    logic [STATUS_W-1:0] status;
  } result_t;

  logic [PORTS-1:0]             list_empty;
  logic [PORTS-1:0]             push_q;
  logic [PORTS-1:0]             push_join_q;    // the registered push adds to the newest entry
  logic [PORTS-1:0]             push_join;
  logic [PORTS-1:0][STEP_W-1:0] push_step_q;

  // Pushes are registered to keep the list update out of the issue loop. A read reaches a bank
  // offer five cycles after its grant, long after its list entry exists.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= '0;
      push_join_q <= '0;
    end else begin
      push_q <= push;
      push_join_q <= push & push_join;
    end
  end

  always_ff @(posedge clk) begin
    push_step_q <= head_step;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // STEP LIST
    // Entry 0 is the oldest step. The list shifts down when that step is done, so the current
    // step and its successor come straight from registers into the return loop.
    logic [STEP_LIST_DEPTH-1:0][STEP_W-1:0]  list_step;
    logic [STEP_LIST_DEPTH-1:0][COUNT_W-1:0] list_count;
    logic [STEP_LIST_DEPTH:0]                occupancy;       // one-hot number of entries
    logic [STEP_W-1:0]                       tail_step;
    logic                                    oldest_single;   // entry 0 has one read left

    logic                                    deliver;
    logic                                    join_tail;
    logic                                    drop;
    logic                                    grow;
    logic [STEP_LIST_DEPTH-1:0][STEP_W-1:0]  step_next;
    logic [STEP_LIST_DEPTH-1:0][COUNT_W-1:0] count_next;
    logic [STEP_LIST_DEPTH:0]                occupancy_next;

    logic                                    valid_q;
    result_t                                 result_q;
    logic                                    room_match;
    logic [STEP_W-1:0]                       newest_step;

    assign deliver = valid_q;

    // Room counts a registered push as a new entry, which is conservative when it joins the tail.
    assign newest_step = push_q[p] ? push_step_q[p] : tail_step;
    assign room_match = (!occupancy[0] || push_q[p]) && (newest_step == head_step[p]);
    assign list_room[p] = !(occupancy[STEP_LIST_DEPTH] || (occupancy[STEP_LIST_DEPTH-1] && push_q[p])) || room_match;
    assign list_empty[p] = occupancy[0] && !push_q[p];
    assign push_join[p] = room_match;

    // A joining push finds no entry when its step was dropped in between, and starts a new one.
    assign join_tail = push_q[p] && push_join_q[p] && !occupancy[0];

    // The oldest entry leaves when its last read is delivered and no read of its step joins it.
    assign drop = deliver && oldest_single && !(join_tail && occupancy[1]);
    assign grow = push_q[p] && !join_tail;

    // Counts are updated in place first and shifted after, so the shift select is the only late input
    logic [STEP_LIST_DEPTH-1:0][STEP_W-1:0]  step_updated;
    logic [STEP_LIST_DEPTH-1:0][COUNT_W-1:0] count_updated;

    always_comb begin
      for (int i = 0; i < STEP_LIST_DEPTH; i++) begin
        logic increment;
        logic decrement;
        increment = join_tail && occupancy[i+1];
        decrement = deliver && (i == 0);
        step_updated[i] = list_step[i];
        count_updated[i] = list_count[i];
        if (increment && !decrement) begin
          count_updated[i] = list_count[i] + COUNT_W'(1);
        end
        if (decrement && !increment) begin
          count_updated[i] = list_count[i] - COUNT_W'(1);
        end
        if (grow && occupancy[i]) begin
          step_updated[i] = push_step_q[p];
          count_updated[i] = COUNT_W'(1);
        end
      end
      for (int i = 0; i < STEP_LIST_DEPTH; i++) begin
        if (drop && (i < STEP_LIST_DEPTH - 1)) begin
          step_next[i] = step_updated[i+1];
          count_next[i] = count_updated[i+1];
        end else begin
          step_next[i] = step_updated[i];
          count_next[i] = count_updated[i];
        end
      end
      if (grow && !drop) begin
        occupancy_next = occupancy << 1;
      end else if (drop && !grow) begin
        occupancy_next = occupancy >> 1;
      end else begin
        occupancy_next = occupancy;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy <= (STEP_LIST_DEPTH+1)'(1);
        oldest_single <= 1'b0;
      end else begin
        occupancy <= occupancy_next;
        oldest_single <= (count_next[0] == COUNT_W'(1));
      end
    end

    always_ff @(posedge clk) begin
      list_step <= step_next;
      list_count <= count_next;
      if (push_q[p]) begin
        tail_step <= push_step_q[p];
      end
    end

    // CURRENT STEP
    // When the read on the port register is the last of the oldest step, the next step is
    // current in the same cycle, so a step change costs no cycle.
    logic              advance;
    logic [STEP_W-1:0] current_step;
    logic              current_valid;

    assign advance = deliver && oldest_single;
    assign current_step = advance ? list_step[1] : list_step[0];
    assign current_valid = advance ? !(occupancy[0] || occupancy[1]) : !occupancy[0];

    // COLUMNS
    // The lane runs from the east end west, and the east-most column with a match wins.
    logic [COLUMNS-1:0] match_north;
    logic [COLUMNS-1:0] match_south;
    logic [COLUMNS-1:0] take_north;
    logic [COLUMNS-1:0] take_south;
    result_t [COLUMNS-1:0] north;
    result_t [COLUMNS-1:0] south;
    logic               lane_busy;
    result_t            lane;

    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      assign match_north[j] = current_valid && offer_valid[j][p] && (offer_step[j][p] == current_step);
      assign match_south[j] = current_valid && offer_valid[j+COLUMNS][p]
                           && (offer_step[j+COLUMNS][p] == current_step);

      assign north[j].data = offer_data[j][p];
      assign north[j].mem = offer_mem[j][p];
      assign north[j].mport = offer_mport[j][p];
      assign north[j].status = offer_status[j][p];
      assign south[j].data = offer_data[j+COLUMNS][p];
      assign south[j].mem = offer_mem[j+COLUMNS][p];
      assign south[j].mport = offer_mport[j+COLUMNS][p];
      assign south[j].status = offer_status[j+COLUMNS][p];

      assign take[j][p] = take_north[j];
      assign take[j+COLUMNS][p] = take_south[j];
    end

    always_comb begin
      lane_busy = 1'b0;
      lane = '0;
      for (int j = COLUMNS - 1; j >= 0; j--) begin
        take_north[j] = match_north[j] && !lane_busy;
        take_south[j] = match_south[j] && !match_north[j] && !lane_busy;
        if (take_north[j]) begin
          lane = north[j];
        end else if (take_south[j]) begin
          lane = south[j];
        end
        lane_busy = lane_busy || match_north[j] || match_south[j];
      end
    end

    // RETURN PORT REGISTERS
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= lane_busy;
      end
    end

    // The result register clears at the edge at which the reset acts, with its valid bit, so the
    // return pins drive 0 while ret_valid is 0. The reset comes early from a register; in the lane's
    // select it would reach the takes into the partitions as well.
    always_ff @(posedge clk) begin
      if (rst) begin
        result_q <= '0;
      end else begin
        result_q <= lane;
      end
    end

    assign ret_valid[p] = valid_q;
    assign ret_data[p] = result_q.data;
    assign ret_mem[p] = result_q.mem;
    assign ret_port[p] = result_q.mport;
    assign ret_status[p] = result_q.status;
  end

  assign idle = &list_empty;

endmodule
