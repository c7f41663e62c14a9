// Request port from the cluster interface up to the issue head.
module mme_req_port
  import mme_pkg::*;
#(
  parameter int CLUSTER = 0,
  parameter int RANKS = 1 << RANK_W
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // REQUEST PORT
  input  logic                               req_valid,
  output logic                               req_ready,
  input  logic [STEP_W-1:0]                  req_step,
  input  logic [MEM_W-1:0]                   req_mem,
  input  logic [MPORT_W-1:0]                 req_port,
  input  logic [OP_W-1:0]                    req_op,
  input  logic [ADDR_W-1:0]                  req_addr,
  input  logic [DATA_W-1:0]                  req_wdata,
  input  logic [BE_W-1:0]                    req_be,

  // DESCRIPTOR AND SCOREBOARD LOOKUP
  output logic [MEM_W-1:0]                   lookup_mem,
  input  descriptor_t                        lookup_desc,
  input  logic [RANKS-1:0]                   lookup_count,     // one-hot
  input  logic [STEP_W-1:0]                  lookup_step,

  // SCOREBOARD UPDATES OF THIS CYCLE
  input  logic [PORTS-1:0]                   update_valid,
  input  logic [PORTS-1:0][MEM_W-1:0]        update_mem,
  input  logic [PORTS-1:0][RANKS-1:0]        update_count,     // one-hot
  input  logic [PORTS-1:0][STEP_W-1:0]       update_step,
  input  logic                               clear_valid,
  input  logic [MEM_W-1:0]                   clear_mem,

  // ISSUE HEAD
  input  logic                               grant,
  output logic                               head_valid,
  output logic [STEP_W-1:0]                  head_step,
  output logic [MEM_W-1:0]                   head_mem,
  output logic [MPORT_W-1:0]                 head_mport,
  output logic [RANK_W-1:0]                  head_rank,
  output logic [RANKS-1:0]                   head_rank_onehot,
  output logic                               head_ranked,      // takes part in the order check
  output logic                               head_mode,
  output logic [MPORT_W-1:0]                 head_nports_m1,
  output logic [BANK_W-1:0]                  head_bank,
  output logic                               head_uses_queue,
  output logic                               head_uses_return,
  output logic [KIND_W-1:0]                  head_kind,
  output logic [ROW_W-1:0]                   head_row,
  output logic [DATA_W-1:0]                  head_wdata,
  output logic [BE_W-1:0]                    head_be,
  output logic [RANKS-1:0]                   head_count,       // scoreboard copy of head_mem, one-hot
  output logic [STEP_W-1:0]                  head_sb_step
);

  typedef struct packed {
    logic [STEP_W-1:0]  step;
    logic [MEM_W-1:0]   mem;
    logic [MPORT_W-1:0] port;
    logic [OP_W-1:0]    op;
    logic [ADDR_W-1:0]  addr;
    logic [DATA_W-1:0]  wdata;
    logic [BE_W-1:0]    be;
  } request_t;

  typedef struct packed {
    logic [RANKS-1:0]  count;
    logic [STEP_W-1:0] step;
  } score_t;

  // The count is kept one-hot so that the issue stage compares it with a rank in two gate levels.
  localparam score_t SCORE_CLEAR = '{count: RANKS'(1), step: '0};

  typedef struct packed {
    logic [STEP_W-1:0]  step;
    logic [MEM_W-1:0]   mem;
    logic [MPORT_W-1:0] mport;
    logic [RANK_W-1:0]  rank;
    logic [RANKS-1:0]   rank_onehot;
    logic               ranked;
    logic               mode;
    logic [MPORT_W-1:0] nports_m1;
    logic [BANK_W-1:0]  bank;
    logic               uses_queue;
    logic               uses_return;
    logic [KIND_W-1:0]  kind;
    logic [ROW_W-1:0]   row;
    logic [DATA_W-1:0]  wdata;
    logic [BE_W-1:0]    be;
  } head_t;

  // Updates for one memory carry the same value, so they are ORed. A descriptor write beats them.
  function automatic score_t bypass(
    input logic [MEM_W-1:0] mem,
    input score_t current,
    input logic [PORTS-1:0] valid,
    input logic [PORTS-1:0][MEM_W-1:0] target,
    input score_t [PORTS-1:0] value,
    input logic clear,
    input logic [MEM_W-1:0] clear_target
  );
    score_t result;
    logic   hit;
    result = '0;
    hit = 1'b0;
    for (int h = 0; h < PORTS; h++) begin
      if (valid[h] && (target[h] == mem)) begin
        result = result | value[h];
        hit = 1'b1;
      end
    end
    if (!hit) begin
      result = current;
    end
    if (clear && (clear_target == mem)) begin
      result = SCORE_CLEAR;
    end
    return result;
  endfunction

  score_t [PORTS-1:0] update_value;

  for (genvar h = 0; h < PORTS; h++) begin : g_update
    assign update_value[h].count = update_count[h];
    assign update_value[h].step = update_step[h];
  end

  // PIPELINE CONTROL
  logic       head_load;
  logic       stage1_valid;
  logic       stage1_load;
  logic [1:0] fill;
  logic       pop;
  logic       accept;

  assign head_load = !head_valid || grant;
  assign stage1_load = !stage1_valid || head_load;
  assign pop = stage1_load && (fill != 2'd0);

  // SKID BUFFER
  request_t incoming;
  request_t [1:0] buffer;
  logic     write_pointer;
  logic     read_pointer;
  logic     ready_q;
  logic [1:0] fill_next;

  assign incoming.step = req_step;
  assign incoming.mem = req_mem;
  assign incoming.port = req_port;
  assign incoming.op = req_op;
  assign incoming.addr = req_addr;
  assign incoming.wdata = req_wdata;
  assign incoming.be = req_be;

  // Ready is cut by the core reset so that no transfer completes into a buffer being cleared.
  assign req_ready = ready_q && !rst;
  assign accept = req_valid && req_ready;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic entry_enable;
    logic entry_clk;
    request_t entry_q;

    assign entry_enable = (accept && (write_pointer == 1'(i))) || rst;

    mme_clock_gate u_gate (
      .clk (clk),
      .enable (entry_enable),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign buffer[i] = entry_q;
  end

  assign fill_next = fill + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      fill <= fill_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      ready_q <= (fill_next != 2'd2);
    end
  end

  request_t oldest;

  assign oldest = buffer[read_pointer];
  assign lookup_mem = oldest.mem;

  // STAGE 1: DESCRIPTOR AND SCOREBOARD
  request_t    stage1_request;
  descriptor_t stage1_desc;
  score_t      stage1_score;
  score_t      stage1_score_next;
  score_t      lookup_score;
  logic        stage1_enable;
  logic        stage1_clk;

  assign stage1_enable = pop || rst;

  mme_clock_gate u_stage1_gate (
    .clk (clk),
    .enable (stage1_enable),
    .scan_en (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_request <= oldest;
    stage1_desc <= lookup_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (stage1_load) begin
      stage1_valid <= (fill != 2'd0);
    end
  end

  assign lookup_score.count = lookup_count;
  assign lookup_score.step = lookup_step;

  score_t stage1_kept;
  score_t stage1_fresh;

  assign stage1_kept = bypass(stage1_request.mem, stage1_score, update_valid, update_mem, update_value,
                              clear_valid, clear_mem);
  assign stage1_fresh = bypass(oldest.mem, lookup_score, update_valid, update_mem, update_value,
                               clear_valid, clear_mem);
  assign stage1_score_next = stage1_load ? stage1_fresh : stage1_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_score <= SCORE_CLEAR;
    end else begin
      stage1_score <= stage1_score_next;
    end
  end

  // STAGE 2: ADDRESS MAP
  logic [ADDR_W-1:0]  word;
  logic [BANK_W-1:0]  interleave_bits;
  logic [BANK_W-1:0]  mapped_bank;
  logic [ADDR_W-1:0]  word_row;
  logic [DEPTH_W-1:0] row_sum;
  logic               row_error;
  logic               depth_error;

  assign word = stage1_request.addr;

  always_comb begin
    case (stage1_desc.ilog)
      2'd0: interleave_bits = 3'd0;
      2'd1: interleave_bits = {2'd0, word[0]};
      2'd2: interleave_bits = {1'd0, word[1:0]};
      default: interleave_bits = word[2:0];
    endcase
  end

  assign mapped_bank = stage1_desc.base_bank + interleave_bits;
  assign word_row = word >> stage1_desc.ilog;
  assign row_sum = DEPTH_W'(stage1_desc.base_row) + DEPTH_W'(word_row);
  assign row_error = (row_sum[DEPTH_W-1:ROW_W] != '0);
  assign depth_error = (DEPTH_W'(word) >= stage1_desc.depth);

  // STAGE 2: REQUEST CLASS
  logic op_nop;
  logic op_read;
  logic op_write;
  logic op_reserved;
  logic unranked;
  logic range_error;
  logic error;
  logic error_return;
  logic normal;
  logic [RANK_W-1:0] declared_rank;

  assign op_nop = (stage1_request.op == OP_NOP);
  assign op_read = (stage1_request.op == OP_READ);
  assign op_write = (stage1_request.op == OP_WRITE);
  assign op_reserved = !(op_nop || op_read || op_write);

  assign unranked = !stage1_desc.valid || (stage1_request.port > stage1_desc.nports_m1);
  assign range_error = (op_read || op_write) && (depth_error || row_error);
  assign error = unranked || op_reserved || range_error;
  assign error_return = error && (op_read || op_reserved);
  assign normal = !error && (op_read || op_write);
  assign declared_rank = stage1_desc.rank[RANK_W*stage1_request.port +: RANK_W];

  head_t head_next;

  assign head_next.step = stage1_request.step;
  assign head_next.mem = stage1_request.mem;
  assign head_next.mport = stage1_request.port;
  assign head_next.rank = unranked ? '0 : declared_rank;
  assign head_next.rank_onehot = RANKS'(1) << head_next.rank;
  assign head_next.ranked = !unranked;
  assign head_next.mode = !unranked && stage1_desc.mode;
  assign head_next.nports_m1 = unranked ? '0 : stage1_desc.nports_m1;
  assign head_next.bank = error ? BANK_W'(CLUSTER) : mapped_bank;
  assign head_next.uses_queue = normal || error_return;
  assign head_next.uses_return = (normal && op_read) || error_return;
  assign head_next.row = error ? '0 : row_sum[ROW_W-1:0];
  assign head_next.wdata = stage1_request.wdata;
  assign head_next.be = stage1_request.be;

  always_comb begin
    if (error_return) begin
      head_next.kind = KIND_ERROR_READ;
    end else if (op_read) begin
      head_next.kind = KIND_READ;
    end else if (stage1_request.be == '1) begin
      head_next.kind = KIND_WRITE;
    end else begin
      head_next.kind = KIND_PARTIAL;
    end
  end

  // ISSUE HEAD
  head_t  head;
  score_t head_score;
  score_t head_score_next;
  score_t head_kept;
  logic   head_enable;
  logic   head_clk;

  assign head_enable = (head_load && stage1_valid) || rst;

  mme_clock_gate u_head_gate (
    .clk (clk),
    .enable (head_enable),
    .scan_en (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= stage1_valid;
    end
  end

  assign head_kept = bypass(head.mem, head_score, update_valid, update_mem, update_value,
                            clear_valid, clear_mem);
  assign head_score_next = head_load ? stage1_kept : head_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_score <= SCORE_CLEAR;
    end else begin
      head_score <= head_score_next;
    end
  end

  assign head_step = head.step;
  assign head_mem = head.mem;
  assign head_mport = head.mport;
  assign head_rank = head.rank;
  assign head_rank_onehot = head.rank_onehot;
  assign head_ranked = head.ranked;
  assign head_mode = head.mode;
  assign head_nports_m1 = head.nports_m1;
  assign head_bank = head.bank;
  assign head_uses_queue = head.uses_queue;
  assign head_uses_return = head.uses_return;
  assign head_kind = head.kind;
  assign head_row = head.row;
  assign head_wdata = head.wdata;
  assign head_be = head.be;
  assign head_count = head_score.count;
  assign head_sb_step = head_score.step;

endmodule
